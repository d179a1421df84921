// DDR output register in the I/O cell.
module ddr_output (
    input  wire clk,
    input  wire rise,
    input  wire fall,
    output wire pad
);

  ODDRX1F out (
      .D0   (rise),
      .D1   (fall),
      .SCLK (clk),
      .RST  (1'b0),
      .Q    (pad)
  );

endmodule

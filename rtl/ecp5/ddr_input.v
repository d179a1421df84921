// DDR input register in the I/O cell, without an input delay.
module ddr_input (
    input  wire pad,
    input  wire clk,
    output wire rise,
    output wire fall
);

  IDDRX1F capture (
      .D    (pad),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (rise),
      .Q1   (fall)
  );

endmodule

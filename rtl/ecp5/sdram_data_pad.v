// SDRAM data ball: write data registered in the I/O cell, read data delayed into the fabric.
module sdram_data_pad (
    input  wire clk,
    input  wire write_bit,
    input  wire drive,
    output wire read_bit,
    inout  wire pad
);

  wire launched, received;

  ODDRX1F out (
      .D0   (write_bit),
      .D1   (write_bit),
      .SCLK (clk),
      .RST  (1'b0),
      .Q    (launched)
  );

  BB buffer (
      .I (launched),
      .T (~drive),
      .O (received),
      .B (pad)
  );

  // The I/O logic cell has one clock, taken by the ODDRX1F, so the read
  // capture register sits in the fabric behind the delay line.
  DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
  ) delay (
      .A         (received),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (read_bit),
      .CFLAG     ()
  );

endmodule

// One ADC lane: input delay and DDR capture in the I/O cell.
module lane_input (
    input  wire pad,
    input  wire clk,
    input  wire delay_load_n,
    input  wire delay_move,
    input  wire delay_down,
    output wire rise,
    output wire fall
);

  wire delayed;

  DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (39)           // the centred tap, START_TAP in capture
  ) delay (
      .A         (pad),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move),
      .DIRECTION (delay_down),
      .Z         (delayed),
      .CFLAG     ()
  );

  IDDRX1F capture (
      .D    (delayed),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (rise),
      .Q1   (fall)
  );

endmodule

// Restoring divider for the normalized early-minus-late discriminator.
module loop_divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        load_difference,   // |pE - pL|
    input  logic        load_sum,          // pE + pL, starts the division
    input  logic [33:0] value,
    output logic        busy,
    output logic [17:0] magnitude          // min(32767, floor(|D| * 2^15 / S)), 0 when S = 0
);

  logic [33:0] remainder;    // below the divisor, or equal to it
  logic [33:0] divisor;
  logic [14:0] quotient;
  logic [3:0]  step;

  logic [34:0] doubled;
  logic [35:0] trial;

  // With |D| <= S every step doubles first. |D| = S gives all ones, which is
  // the clamp value 32767, so no separate saturation is needed.
  assign doubled   = {remainder, 1'b0};
  assign trial     = {1'b0, doubled} - {2'b0, divisor};
  assign magnitude = (divisor == '0) ? 18'd0 : {3'd0, quotient};

  // A kept trial is below the divisor, so its bit 34 is always clear.
  logic unused_trial;
  assign unused_trial = trial[34];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) busy <= 1'b0;
    else if (load_sum) busy <= 1'b1;
    else if (busy && step == 4'd14) busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_difference) remainder <= value[33:0];
    if (load_sum) begin
      divisor  <= value[33:0];
      quotient <= '0;
      step     <= '0;
    end else if (busy) begin
      step     <= step + 4'd1;
      quotient <= {quotient[13:0], !trial[35]};
      if (!trial[35]) remainder <= trial[33:0];
      else            remainder <= doubled[33:0];
    end
  end

endmodule

// Serial multiplier and remainder that form the clock-loss advance of one channel.
module loop_advance (
    input  logic        clk,
    input  logic        rst,
    input  logic        multiply,          // start steps * word
    input  logic        word_signed,
    input  logic        reduce,            // start high mod divisor
    input  logic [31:0] word,
    input  logic [32:0] steps,
    input  logic [14:0] divisor,
    output logic        busy,
    output logic [31:0] low,
    output logic [31:0] high,
    output logic [13:0] remainder
);

  // One bit of the step count per cycle, most significant first, then one
  // bit of the high word per cycle into the remainder.
  logic [63:0] product;
  logic [31:0] multiplicand;
  logic        negative;
  logic [5:0]  bit_index;
  logic        multiplying, reducing;
  logic [14:0] partial;
  logic [15:0] shifted;
  logic [63:0] next_product;

  assign busy      = multiplying || reducing;
  assign low       = product[31:0];
  assign high      = product[63:32];
  assign shifted   = {partial, product[6'd32 + bit_index[4:0]]};
  assign remainder = partial[13:0];

  always_comb begin
    next_product = {product[62:0], 1'b0} + (steps[bit_index] ? {32'd0, multiplicand} : 64'd0);
    if (bit_index == 6'd0 && negative) next_product[63:32] = next_product[63:32] - steps[31:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      multiplying <= 1'b0;
      reducing    <= 1'b0;
      bit_index   <= '0;
    end else if (multiply) begin
      multiplying <= 1'b1;
      bit_index   <= 6'd32;
    end else if (reduce) begin
      reducing  <= 1'b1;
      bit_index <= 6'd31;
    end else if (multiplying) begin
      if (bit_index == 6'd0) multiplying <= 1'b0;
      else                   bit_index   <= bit_index - 6'd1;
    end else if (reducing) begin
      if (bit_index == 6'd0) reducing  <= 1'b0;
      else                   bit_index <= bit_index - 6'd1;
    end
  end

  // A signed word is taken as unsigned, and steps * 2^32 is then taken off
  // the product on the last cycle.
  always_ff @(posedge clk) begin
    if (multiply) begin
      product      <= '0;
      multiplicand <= word;
      negative     <= word_signed && word[31];
    end else if (multiplying) begin
      product <= next_product;
    end

    if (reduce)        partial <= '0;
    else if (reducing) partial <= 15'((shifted >= {1'b0, divisor}) ? shifted - {1'b0, divisor} : shifted);
  end

endmodule

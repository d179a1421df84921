// One search lane: ten hypotheses, each with four 10-bit block sums in distributed RAM.
module search_lane (
    input  logic             clk,
    input  logic             slot_enable,     // a slot is processed this cycle
    input  logic [3:0]       slot_address,    // {parity, slot}
    input  logic [2:0]       tap,             // {valid, block end, chip} of the slot's chip offset
    input  logic [11:0]      level,           // requantized pair per row, q of v = 2q + 1

    output logic             block_end,       // registered with the sums below
    output logic [39:0]      block_sum        // 10 bits per row
);

  // STAGE A: SLOT READ
  logic [39:0] slots [16];
  logic [39:0] read_word;
  logic [39:0] stored;
  logic [3:0]  address_a;
  logic        enable_a, valid_a, end_a, chip_a;
  logic [11:0] level_a;

  assign read_word = slots[slot_address];

  always_ff @(posedge clk) begin
    enable_a  <= slot_enable;
    address_a <= slot_address;
    stored    <= read_word;
    {valid_a, end_a, chip_a} <= tap;
    level_a   <= level;
  end

  // STAGE B: ADD AND WRITE BACK
  // A slot is written with zero after its block end and while it has no
  // chip, so every block starts from zero without a clear pass.
  logic [39:0] sum;
  logic [39:0] write_word;

  for (genvar row = 0; row < 4; row++) begin : rows
    logic signed [4:0] value;
    assign value = {level_a[3 * row + 2], level_a[3 * row +: 3], 1'b1};
    assign sum[10 * row +: 10] = stored[10 * row +: 10] + (chip_a ? 10'(-value) : 10'(value));
    assign write_word[10 * row +: 10] = (valid_a && !end_a) ? sum[10 * row +: 10] : 10'd0;
  end

  always_ff @(posedge clk) begin
    if (enable_a) slots[address_a] <= write_word;
  end

  always_ff @(posedge clk) begin
    block_end <= enable_a && valid_a && end_a;
    block_sum <= sum;
  end

endmodule

// One search lane: ten hypotheses, each with four 10-bit block sums in distributed RAM.
module search_lane (
    input  logic             clk,
    input  logic             slot_enable,     // a slot is processed this cycle
    input  logic [3:0]       slot_address,    // {parity, slot}
    input  logic [3:0]       tap,             // {valid, block start, block end, chip} of the slot's chip offset
    input  logic [11:0]      level,           // requantized pair per row, q of v = 2q + 1

    output logic             ending,          // a block ends in stage B, a cycle before block_end
    output logic             block_end,       // registered with the sums below
    output logic [39:0]      block_sum        // 10 bits per row, zero unless a block ends
);

  // STAGE A: SLOT READ
  logic [39:0] slots [16];
  logic [39:0] read_word;
  logic [39:0] stored;
  logic [3:0]  address_a;
  logic        enable_a, valid_a, end_a, chip_a;
  logic        start_now;
  logic [11:0] level_a;

  assign read_word = slots[slot_address];

  // A block's first chip adds to zero instead of the slot, so a slot needs
  // no clear pass and may hold anything between its blocks. The zero is the
  // register's synchronous reset, which costs no LUT.
  assign start_now = tap[2];

  always_ff @(posedge clk) begin
    enable_a  <= slot_enable;
    address_a <= slot_address;
    {valid_a, end_a, chip_a} <= {tap[3], tap[1:0]};
    level_a   <= level;
  end

  always_ff @(posedge clk) begin
    if (start_now) stored <= '0;
    else           stored <= read_word;
  end

  // STAGE B: ADD AND WRITE BACK
  // The level v = 2q + 1 is odd, so -v is v with every bit but the lowest
  // inverted. The carry cells' own LUTs choose q or its inverse by the chip.
  logic [39:0] sum;

  for (genvar row = 0; row < 4; row++) begin : rows
    logic [2:0] q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       carry;                   // a block sum fits 10 bits
    /* verilator lint_on UNUSEDSIGNAL */

    assign q = level_a[3 * row +: 3];

    choose_adder_10 adder (
        .a     (stored[10 * row +: 10]),
        .b     ({{7{q[2]}}, q[1:0], 1'b0}),
        .c     ({{9{!chip_a}}, 1'b1}),
        .d     ({{9{chip_a}}, 1'b1}),
        .sum   (sum[10 * row +: 10]),
        .carry (carry)
    );
  end

  always_ff @(posedge clk) begin
    if (enable_a) slots[address_a] <= sum;
  end

  assign ending = enable_a && valid_a && end_a;

  always_ff @(posedge clk) begin
    block_end <= ending;
    block_sum <= ending ? sum : '0;
  end

endmodule

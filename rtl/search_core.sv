// Sample-domain search bank: sweep control, 19 lanes of hypotheses, dwell and power sums, detection.
module search_core #(
    parameter int LANES = 19
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_report,           // whole-chip reset only

    input  logic [3:0]  sample_i,
    input  logic [3:0]  sample_q,
    input  logic        sample_valid,
    input  logic [47:0] sample_count,

    // COMMAND
    input  logic        command_valid,
    input  logic [1:0]  command_kind,         // 1 start, 2 stop
    input  logic [3:0]  command_sequence,
    input  logic [47:0] command_arm,
    input  logic [14:0] command_length,
    input  logic [3:0]  command_dwells,       // dwells per round minus 1
    input  logic [3:0]  command_shift,
    input  logic [1:0]  command_code,
    input  logic [5:0]  command_bins,         // bins minus 1
    input  logic [31:0] command_carr_first,
    input  logic [31:0] command_carr_step,
    input  logic [31:0] command_code_first,
    input  logic [31:0] command_code_step,
    input  logic [35:0] command_threshold,

    // CODE MEMORY
    output logic [10:0] code_address,
    input  logic [31:0] code_word,

    // REPORT
    output logic [2:0]  state,
    output logic [3:0]  sweep_sequence,
    output logic [5:0]  bin_now,
    output logic [14:0] sweep_length,
    output logic [14:0] detection_hypothesis,
    output logic [5:0]  detection_bin,
    output logic [35:0] detection_power,
    output logic [47:0] detection_start,
    output logic [47:0] detection_end,
    output logic [31:0] detection_carr_word,
    output logic [31:0] detection_code_word,
    output logic [14:0] peak_hypothesis,
    output logic [5:0]  peak_bin,
    output logic [35:0] peak_power
);

  localparam int HYPOTHESES = 10 * LANES;
  localparam int OFFSETS    = 5 * LANES;         // chip offsets held in the shared register
  localparam int TAIL_LAST  = OFFSETS - 1;

  localparam logic [2:0] IDLE = 3'd0, ARMED = 3'd1, SWEEPING = 3'd2, DETECTED = 3'd3,
                         DONE = 3'd4, MISSED = 3'd5, ERROR = 3'd6;

  localparam logic [31:0] CODE_WORD_MAX = 32'd429496729;

  // SETTINGS
  logic [47:0] arm;
  logic [14:0] length, length_less_one, length_less_block;
  logic [3:0]  dwells_less_one, pair_shift;
  logic [1:0]  code_select;
  logic [5:0]  bins_less_one;
  logic [31:0] carr_step, code_step;
  logic [35:0] threshold;
  logic [15:0] double_length;

  always_ff @(posedge clk) begin
    if (command_valid && command_kind == 2'd1) begin
      arm               <= command_arm;
      length            <= command_length;
      length_less_one   <= command_length - 15'd1;
      length_less_block <= command_length - 15'd32;
      double_length     <= {command_length, 1'b0};
      dwells_less_one   <= command_dwells;
      pair_shift        <= command_shift;
      code_select       <= command_code;
      bins_less_one     <= command_bins;
      carr_step         <= command_carr_step;
      code_step         <= command_code_step;
      threshold         <= command_threshold;
    end
  end

  assign sweep_length = length;

  // STATE
  // A start is checked one cycle after it arrives: the code length and the
  // first bin's code word in range, then the armed count at least 64 samples
  // ahead of the current one.
  logic        checking, starting, begin_sweep, halt;
  logic [41:0] ahead;                     // armed count less the current one, in 64 samples
  logic        settings_bad;
  logic        front_active, front_switched;
  logic        decided, detect, final_round, final_error;
  logic        detection_ready;

  always_ff @(posedge clk) ahead <= 42'((arm - sample_count) >> 6);

  // The samples take one register stage here, so that the compare with the
  // armed count is registered before it restarts the oscillators.
  logic [3:0]  input_i, input_q;
  logic        input_valid;
  logic [47:0] input_count;

  always_ff @(posedge clk) begin
    input_i     <= sample_i;
    input_q     <= sample_q;
    input_count <= sample_count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) input_valid <= 1'b0;
    else     input_valid <= sample_valid;
  end

  // The begin, sweeping and halt flags are registered beside the state from
  // its next value, so the sample path and the decision start from a
  // flip-flop instead of a state decode. The begin flag marks the input
  // stage's sample that carries the armed count while the bank is armed.
  logic [2:0]  state_next;
  logic        sweeping;

  always_comb begin
    state_next = state;
    if (command_valid)
      state_next = IDLE;
    else if (checking && settings_bad)
      state_next = ERROR;
    else if (checking)
      state_next = state;
    else if (starting)
      state_next = (!ahead[41] && |ahead[40:0]) ? ARMED : MISSED;
    else if (begin_sweep)
      state_next = SWEEPING;
    else if (sweeping && detection_ready)
      state_next = DETECTED;
    else if (sweeping && decided && !detect && final_round)
      state_next = final_error ? ERROR : DONE;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      begin_sweep    <= 1'b0;
      sweeping       <= 1'b0;
      halt           <= 1'b1;
      checking       <= 1'b0;
      starting       <= 1'b0;
    end else begin
      state    <= state_next;
      begin_sweep <= state_next == ARMED && sample_valid && sample_count == arm;
      sweeping <= state_next == SWEEPING;
      halt     <= state_next != SWEEPING && state_next != ARMED;
      checking <= command_valid && command_kind == 2'd1;
      starting <= checking && !settings_bad && !command_valid;
    end
  end

  // A lone reset leaves the number alone, so the idle state it reports
  // still names the sweep that the reset ended. The new number is taken
  // with the new sweep's first state, because the idle state in between
  // belongs to the sweep that the start has ended. The command word is held
  // until the handshake completes, long after this.
  always_ff @(posedge clk or posedge rst_report) begin
    if (rst_report)                               sweep_sequence <= '0;
    else if (starting || (checking && settings_bad)) sweep_sequence <= command_sequence;
  end

  logic [31:0] first_carr_word, first_code_word;

  // The bounds are tested bit by bit, because yosys builds a compare with a
  // constant as a carry chain of two LUT sites a bit.
  function automatic logic word_bad(input logic [31:0] word);
    logic above;
    above = 1'b0;
    for (int b = 0; b < 32; b++) begin
      if (word[b] != CODE_WORD_MAX[b]) above = word[b];
    end
    return word[31:24] == '0 || above;
  endfunction

  // The settings are judged as they are taken, so the check reaches the
  // state from a flip-flop.
  always_ff @(posedge clk) begin
    if (command_valid && command_kind == 2'd1) begin
      first_carr_word <= command_carr_first;
      first_code_word <= command_code_first;
      settings_bad    <= command_length[14:6] == '0 || (command_length[14] && |command_length[13:0]) ||
                         word_bad(command_code_first);
    end
  end

  // BINS OF THE FRONT END
  logic [5:0]  front_bin;
  logic [31:0] next_carr_word, next_code_word;
  logic        next_bad, last_bin;
  logic [26:0] final_half;
  logic        switch_armed;

  assign bin_now  = front_bin;

  // Registered, because they reach the oscillators' restart. They settle two
  // cycles after a bin starts, long before the next switch.
  always_ff @(posedge clk) begin
    next_bad <= word_bad(next_code_word);
    last_bin <= front_bin == bins_less_one || next_bad;
  end

  // The next words hold bin 0's until the sweep begins, so the front end
  // takes a new bin's words from one place.
  logic        began;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) began <= 1'b0;
    else     began <= begin_sweep;
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      front_bin      <= '0;
      next_carr_word <= first_carr_word;
      next_code_word <= first_code_word;
    end else begin
      if (front_switched && front_active) front_bin <= front_bin + 6'd1;
      if (began || (front_switched && front_active)) begin
        next_carr_word <= next_carr_word + carr_step;
        next_code_word <= next_code_word + code_step;
      end
    end
  end

  // FRONT END
  logic        pair_valid;
  logic [26:0] pair_half;
  logic [47:0] pair_count;
  logic [11:0] pair_level;
  logic        pair_first;

  search_front front (
      .clk             (clk),
      .rst             (rst),
      .sample_i        (input_i),
      .sample_q        (input_q),
      .sample_valid    (input_valid),
      .sample_count    (input_count),
      .begin_sweep     (begin_sweep),
      .halt            (halt),
      .next_carr_word  (next_carr_word),
      .next_code_word  (next_code_word),
      .final_half      (final_half),
      .switch_armed    (switch_armed),
      .last_bin        (last_bin),
      .pair_shift      (pair_shift),
      .switched        (front_switched),
      .active          (front_active),
      .pair_valid      (pair_valid),
      .pair_half       (pair_half),
      .pair_first      (pair_first),
      .pair_count      (pair_count),
      .pair_level      (pair_level)
  );

  // ENTRY GENERATOR
  // Each even pair shifts the entry of chip index J into the shared
  // register, so tap u holds chip J - u. A round has a body of N*L chips and
  // a tail of OFFSETS invalid entries, after which every hypothesis is done.
  localparam logic [1:0] LEAD = 2'd0, BODY = 2'd1, TAIL = 2'd2;

  logic [1:0]  generate_phase, entry_phase;
  logic [13:0] generate_chip;
  logic [3:0]  generate_dwell;
  logic [7:0]  generate_tail, entry_tail;
  logic [15:0] round_base;                 // 190 * round within the bin
  logic        last_round;
  logic        even, bin_begins;
  logic [6:0]  entry;                      // valid, block start, block end, chip, dwell end, then
                                           // round first and round end at a dwell end or the
                                           // dwell's first block otherwise
  logic [6:0]  shared [OFFSETS];

  assign even       = !pair_half[0];
  assign bin_begins = pair_first;
  // Registered: round_base changes at a round's last entry, at least five
  // cycles before the next pair reads the flag.
  always_ff @(posedge clk) last_round <= round_base + 16'(HYPOTHESES) >= double_length;

  assign code_address = generate_chip[13:3];

  // The code word is read at least ten cycles before it is used, and is
  // held once more in the fabric so that the chip select starts from a
  // flip-flop rather than the block RAM's slow output.
  logic [31:0] code_held;

  always_ff @(posedge clk) code_held <= code_word;

  // The entry's flags and the generator's compares are registered. Their
  // inputs change only at an even pair, ten cycles or more before the next
  // one, and the chip bit follows the code memory's two cycles by one.
  logic        starts_block, ends_block, chip_bit, chip_last, first_flag, dwell_last;

  always_ff @(posedge clk) begin
    starts_block <= generate_chip[4:0] == 5'd0 && 15'(generate_chip) <= length_less_block;
    ends_block   <= (generate_chip[4:0] == 5'd31 && 15'(generate_chip) < length_less_block) ||
                    15'(generate_chip) == length_less_one;
    chip_bit     <= code_held[{generate_chip[2:0], code_select}];
    chip_last    <= 15'(generate_chip) == length_less_one;
    first_flag   <= 15'(generate_chip) == length_less_one ? generate_dwell == 4'd0 : generate_chip == 14'd31;
    dwell_last   <= generate_dwell == dwells_less_one;
  end

  assign entry = (generate_phase == BODY && !bin_begins) ?
                 {1'b1, starts_block, ends_block, chip_bit, chip_last, first_flag, dwell_last} : '0;

  // The tail compares are registered. Their inputs change only at a pair,
  // and the next pair comes at least five cycles later.
  logic        tail_end, arm_switch, round_end;

  always_ff @(posedge clk) begin
    tail_end   <= generate_phase == TAIL && generate_tail == 8'(TAIL_LAST);
    arm_switch <= entry_phase == TAIL && entry_tail == 8'(TAIL_LAST - 2) && last_round;
    round_end  <= entry_phase == TAIL && entry_tail == 8'(TAIL_LAST - 1);
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      generate_phase <= LEAD;
      round_base     <= '0;
      switch_armed   <= 1'b0;
      for (int u = 0; u < OFFSETS; u++) shared[u] <= '0;
    end else if (pair_valid) begin
      if (bin_begins) begin
        round_base   <= '0;
        switch_armed <= 1'b0;
      end

      if (even) begin
        shared[0] <= entry;
        for (int u = 1; u < OFFSETS; u++) shared[u] <= shared[u - 1];
        entry_phase <= bin_begins ? LEAD : generate_phase;
        entry_tail  <= generate_tail;

        if (bin_begins || generate_phase == LEAD) begin
          generate_phase <= BODY;
          generate_chip  <= '0;
          generate_dwell <= '0;
        end else if (generate_phase == BODY) begin
          if (chip_last) begin
            generate_chip  <= '0;
            generate_dwell <= generate_dwell + 4'd1;
            if (dwell_last) begin
              generate_phase <= TAIL;
              generate_tail  <= '0;
            end
          end else begin
            generate_chip <= generate_chip + 14'd1;
          end
        end else if (generate_phase == TAIL) begin
          generate_tail <= generate_tail + 8'd1;
          if (tail_end) begin
            generate_phase <= last_round ? LEAD : BODY;
            generate_chip  <= '0;
            generate_dwell <= '0;
            round_base     <= round_base + 16'(HYPOTHESES);
          end
        end
      end else if (arm_switch) begin
        // pair 2NL+185 of the bin's last round: the next bin starts three
        // half chips later
        final_half   <= pair_half + 27'd2;
        switch_armed <= 1'b1;
      end
    end
  end

  // ROUND END COUNT AND START COUNTS
  // Pair 2NL+187 completes at the round's end count. The pair before a
  // hypothesis's first one completes at the first sample of its dwell, so
  // its count is kept two rounds deep in an EBR.
  logic [47:0] end_count;
  logic [7:0]  start_index;
  logic        start_bank, start_open;
  logic [31:0] start_counts [512];
  logic        start_record;

  assign start_record = pair_valid && (bin_begins ||
                        (even && tail_end && !last_round));

  always_ff @(posedge clk) begin
    if (starting) begin
      start_bank <= 1'b1;
      start_open <= 1'b0;
    end else if (start_record) begin
      start_bank  <= !start_bank;
      start_index <= 8'd1;
      start_open  <= 1'b1;
    end else if (pair_valid && start_open) begin
      start_index <= start_index + 8'd1;
      if (start_index == 8'(HYPOTHESES - 1)) start_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_record) start_counts[{!start_bank, 8'd0}] <= pair_count[31:0];
    else if (pair_valid && start_open) start_counts[{start_bank, start_index}] <= pair_count[31:0];
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !even && round_end) begin
      end_count <= pair_count;
    end
  end

  // LANES
  logic [2:0]  slot;
  logic        slot_active, parity;
  logic [11:0] level;
  logic [LANES-1:0] block_end, ending;
  logic [2:0]  block_flags [LANES];
  logic [39:0] block_sum [LANES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot        <= '0;
    end else if (pair_valid) begin
      slot_active <= 1'b1;
      slot        <= '0;
    end else if (slot_active) begin
      slot        <= slot + 3'd1;
      if (slot == 3'd4) slot_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      level  <= pair_level;
      parity <= pair_half[0];
    end
  end

  // The lanes keep copies of the slot, because one register driving all 133
  // tap selects was the worst clk_smp path. Each copy holds the slot XOR the
  // lane number's low bits, or yosys would merge the copies back into one.
  logic [2:0]  slot_next;

  assign slot_next = pair_valid ? 3'd0 : slot_active ? slot + 3'd1 : slot;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic [6:0] tap;
    logic       end_b;
    logic [2:0] flags_a, flags_b;
    logic [2:0] slot_copy, lane_slot;

    always_ff @(posedge clk) slot_copy <= slot_next ^ 3'(l);

    assign lane_slot = slot_copy ^ 3'(l);

    always_comb begin
      case (lane_slot)
        3'd0:    tap = shared[l];
        3'd1:    tap = shared[l + LANES];
        3'd2:    tap = shared[l + 2 * LANES];
        3'd3:    tap = shared[l + 3 * LANES];
        default: tap = shared[l + 4 * LANES];
      endcase
    end

    search_lane lane (
        .clk          (clk),
        .slot_enable  (slot_active),
        .slot_address ({parity, slot_copy}),   // any fixed numbering of the lane's slots will do
        .tap          (tap[6:3]),
        .level        (level),
        .ending       (ending[l]),
        .block_end    (end_b),
        .block_sum    (block_sum[l])
    );

    always_ff @(posedge clk) begin
      flags_a <= tap[2:0];
      flags_b <= ending[l] ? flags_a : '0;
    end

    assign block_end[l]   = end_b;
    assign block_flags[l] = flags_b;
  end

  // BLOCK-END SELECTION
  // Block ends of neighbouring chip offsets are at least 32 chips apart, so
  // at most one lane ends a block in any cycle. Every other lane holds its
  // sum and flags at zero, and an OR of all lanes selects the one that ends.
  logic [2:0]  slot_a, slot_b;
  logic        parity_a, parity_b;
  logic [4:0]  lane_index;

  always_ff @(posedge clk) begin
    {slot_b, slot_a}     <= {slot_a, slot};
    {parity_b, parity_a} <= {parity_a, parity};
  end

  // The lane number is encoded from the lanes' ending a cycle early and
  // registered with their sums, so the selection below starts from flops.
  // At most one lane ends, so each bit is an OR rather than a priority chain.
  logic [4:0]  ending_index;

  always_comb begin
    ending_index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (ending[l]) ending_index = ending_index | 5'(l);
    end
  end

  always_ff @(posedge clk) lane_index <= ending_index;

  logic        flush_valid;
  logic [7:0]  flush_hypothesis;
  logic [39:0] flush_sum;
  logic [2:0]  flush_flags;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) flush_valid <= 1'b0;
    else     flush_valid <= |block_end;
  end

  logic [39:0] any_sum;
  logic [2:0]  any_flags;

  always_comb begin
    any_sum   = '0;
    any_flags = '0;
    for (int l = 0; l < LANES; l++) begin
      any_sum   = any_sum | block_sum[l];
      any_flags = any_flags | block_flags[l];
    end
  end

  always_ff @(posedge clk) begin
    flush_hypothesis <= 8'({lane_index, 1'b0}) + slot_offset(slot_b) + 8'(parity_b);
    flush_sum        <= any_sum;
    flush_flags      <= any_flags;
  end

  function automatic logic [7:0] slot_offset(input logic [2:0] number);
    case (number)
      3'd0:    return 8'd0;
      3'd1:    return 8'(2 * LANES);
      3'd2:    return 8'(4 * LANES);
      3'd3:    return 8'(6 * LANES);
      default: return 8'(8 * LANES);
    endcase
  endfunction

  // DWELL SUMS
  logic [71:0] dwell_sums [256];
  logic [71:0] dwell_read;
  logic        add_valid;
  logic [7:0]  add_hypothesis;
  logic [39:0] add_sum;
  logic [2:0]  add_flags;
  logic [71:0] dwell_new;

  // The block RAM's output is registered once more in the fabric, so the
  // add starts from a flip-flop. Block ends of one hypothesis are 32 chips
  // apart, so the longer read-to-write window meets no second access. A
  // dwell's first block clears that register through its synchronous reset
  // instead of a gate in front of the adder.
  logic [71:0] dwell_held;
  logic        read_valid;
  logic [7:0]  read_hypothesis;
  logic [39:0] read_sum;
  logic [2:0]  read_flags;

  always_ff @(posedge clk) begin
    dwell_read <= dwell_sums[flush_hypothesis];
    dwell_held <= (!read_flags[2] && read_flags[1]) ? '0 : dwell_read;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) {read_valid, add_valid} <= '0;
    else     {read_valid, add_valid} <= {flush_valid, read_valid};
  end

  always_ff @(posedge clk) begin
    read_hypothesis <= flush_hypothesis;
    read_sum        <= flush_sum;
    read_flags      <= flush_flags;
    add_hypothesis  <= read_hypothesis;
    add_sum         <= read_sum;
    add_flags       <= read_flags;
  end

  for (genvar row = 0; row < 4; row++) begin : dwell_rows
    assign dwell_new[18 * row +: 18] = dwell_held[18 * row +: 18] + 18'(signed'(add_sum[10 * row +: 10]));
  end

  always_ff @(posedge clk) begin
    if (add_valid) dwell_sums[add_hypothesis] <= dwell_new;
  end

  // SQUARES
  logic        square_valid, square_valid_1, square_valid_2, square_valid_3;
  logic [7:0]  square_hypothesis, square_hypothesis_1, square_hypothesis_2, square_hypothesis_3;
  logic [1:0]  square_flags, square_flags_1, square_flags_2, square_flags_3;
  logic [71:0] square_input;
  logic [35:0] square [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) {square_valid, square_valid_1, square_valid_2, square_valid_3} <= '0;
    else     {square_valid, square_valid_1, square_valid_2, square_valid_3} <=
                 {add_valid && add_flags[2], square_valid, square_valid_1, square_valid_2};
  end

  always_ff @(posedge clk) begin
    square_input <= dwell_new;
    {square_hypothesis_3, square_hypothesis_2, square_hypothesis_1, square_hypothesis} <=
        {square_hypothesis_2, square_hypothesis_1, square_hypothesis, add_hypothesis};
    {square_flags_3, square_flags_2, square_flags_1, square_flags} <=
        {square_flags_2, square_flags_1, square_flags, add_flags[1:0]};
  end

  for (genvar row = 0; row < 4; row++) begin : squares
    multiplier square_row (
        .clk     (clk),
        .enable  (1'b1),
        .a       (square_input[18 * row +: 18]),
        .b       (square_input[18 * row +: 18]),
        .product (square[row])
    );
  end

  // POWERS
  logic [35:0] powers [256];
  logic [35:0] power_read, power_held;
  logic        total_valid;
  logic [7:0]  total_hypothesis;
  logic        total_last;               // last dwell of the round
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] square_total;              // the four low bits are shifted away
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] power_new;

  // The four squares are added in two registered steps, because the
  // multipliers' output registers are slow to drive two carry chains.
  logic [36:0] square_pair [2];

  always_ff @(posedge clk) power_read <= powers[square_hypothesis_2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) total_valid <= 1'b0;
    else     total_valid <= square_valid_3;
  end

  always_ff @(posedge clk) begin
    square_pair[0]   <= 37'(square[0]) + 37'(square[1]);
    square_pair[1]   <= 37'(square[2]) + 37'(square[3]);
    square_total     <= 38'(square_pair[0]) + 38'(square_pair[1]);
    power_held       <= square_flags_3[1] ? '0 : power_read;
    total_hypothesis <= square_hypothesis_3;
    total_last       <= square_flags_3[0];
  end

  assign power_new = power_held + 36'(square_total[37:4]);

  always_ff @(posedge clk) begin
    if (total_valid) powers[total_hypothesis] <= power_new;
  end

  // CANDIDATES
  logic        candidate_valid;
  logic [7:0]  candidate_hypothesis;
  logic [35:0] candidate_power;
  logic [15:0] decision_base;            // 190 * round of the round being decided
  logic [5:0]  decision_bin;
  logic        decision_bank;
  logic [31:0] decision_carr_word, decision_code_word;
  logic [14:0] candidate_global;
  logic        best_valid, peak_valid;
  logic [7:0]  best_hypothesis;
  logic [35:0] best_power;
  logic        deciding;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) candidate_valid <= 1'b0;
    else     candidate_valid <= total_valid && total_last;
  end

  logic candidate_inside;

  always_ff @(posedge clk) begin
    candidate_hypothesis <= total_hypothesis;
    candidate_power      <= power_new;
    candidate_global     <= 15'(decision_base + 16'(total_hypothesis));
    candidate_inside     <= decision_base + 16'(total_hypothesis) < double_length;
  end

  // The compares with the best and the peak take a stage of their own before
  // the update. The previous candidate is at least five cycles old, so both
  // are settled.
  logic        update_valid, update_inside, beats_best, beats_peak;
  logic [7:0]  update_hypothesis;
  logic [35:0] update_power;
  logic [14:0] update_global;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) update_valid <= 1'b0;
    else     update_valid <= candidate_valid;
  end

  always_ff @(posedge clk) begin
    update_hypothesis <= candidate_hypothesis;
    update_power      <= candidate_power;
    update_global     <= candidate_global;
    update_inside     <= candidate_inside;
    beats_best        <= candidate_power > best_power;
    beats_peak        <= candidate_power > peak_power;
  end

  // DECISION
  logic        last_decision_round;
  logic [1:0]  report_step;

  // The decision's terms are registered in the cycle between the round's
  // last candidate and the decision, when the best power no longer changes.
  // The final-round flag takes the round compare a cycle later, which is
  // settled because the decision base changes only at a decision.
  always_ff @(posedge clk) begin
    last_decision_round <= decision_base + 16'(HYPOTHESES) >= double_length;
    detect              <= best_valid && best_power > threshold;
    final_round         <= last_decision_round &&
                           (decision_bin == bins_less_one || (decision_bin == front_bin && next_bad));
    final_error         <= decision_bin != bins_less_one;
  end

  logic [31:0] start_read, start_held;

  always_ff @(posedge clk) begin
    start_read <= start_counts[{decision_bank, best_hypothesis}];
    start_held <= start_read;
  end

  always_ff @(posedge clk) begin
    deciding <= 1'b0;
    decided  <= 1'b0;

    if (starting) begin
      best_valid         <= 1'b0;
      peak_valid         <= 1'b0;
      decision_base      <= '0;
      decision_bin       <= '0;
      decision_bank      <= 1'b0;
      decision_carr_word <= first_carr_word;
      decision_code_word <= first_code_word;
      peak_hypothesis    <= '0;
      peak_bin           <= '0;
      peak_power         <= '0;
    end else if (update_valid && sweeping) begin
      if (update_inside) begin
        if (!best_valid || beats_best) begin
          best_valid      <= 1'b1;
          best_power      <= update_power;
          best_hypothesis <= update_hypothesis;
        end
        if (!peak_valid || beats_peak) begin
          peak_valid      <= 1'b1;
          peak_power      <= update_power;
          peak_hypothesis <= update_global;
          peak_bin        <= decision_bin;
        end
      end
      deciding <= update_hypothesis == 8'(HYPOTHESES - 1);
    end else if (deciding) begin
      decided <= 1'b1;
    end else if (decided && !detect) begin
      best_valid    <= 1'b0;
      decision_bank <= !decision_bank;
      if (last_decision_round) begin
        decision_base      <= '0;
        decision_bin       <= decision_bin + 6'd1;
        decision_carr_word <= decision_carr_word + carr_step;
        decision_code_word <= decision_code_word + code_step;
      end else begin
        decision_base <= decision_base + 16'(HYPOTHESES);
      end
    end
  end

  // DETECTION REPORT
  // The start count's upper bits follow from the round's end count, which
  // lies less than 2^32 samples later.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      report_step     <= '0;
      detection_ready <= 1'b0;
    end else begin
      detection_ready <= 1'b0;
      if (starting) begin
        report_step <= '0;
      end else if (decided && detect && sweeping && report_step == 2'd0) begin
        report_step <= 2'd1;
      end else if (report_step == 2'd1) begin
        report_step <= 2'd2;
      end else if (report_step == 2'd2) begin
        report_step     <= 2'd3;
        detection_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      detection_hypothesis <= '0;
      detection_bin        <= '0;
      detection_power      <= '0;
      detection_start      <= '0;
      detection_end        <= '0;
      detection_carr_word  <= '0;
      detection_code_word  <= '0;
    end else if (report_step == 2'd2) begin
      detection_hypothesis <= 15'(decision_base + 16'(best_hypothesis));
      detection_bin        <= decision_bin;
      detection_power      <= best_power;
      detection_start      <= end_count - 48'(end_count[31:0] - start_held);
      detection_end        <= end_count;
      detection_carr_word  <= decision_carr_word;
      detection_code_word  <= decision_code_word;
    end
  end

endmodule

// One tracking channel: oscillators, carrier and subcarrier wipe-off, four code memories and 16 accumulators.
module channel
  import chorus_pkg::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic             clk_smp,
    input  logic             rst_smp,

    // sample leaf of the fan-out tree
    input  logic [3:0]       sample_i,
    input  logic [3:0]       sample_q,
    input  logic             sample_blank,      // adds zero to every accumulator
    input  logic             sample_tic,
    input  logic [31:0]      sample_count,
    input  logic [7:0]       sample_valid,      // copies, one per register group; 0: held, the channel waits

    // message bus from the update crossing, eight words and then the strobe
    input  logic             message_load,      // message_index is valid
    input  logic [2:0]       message_index,
    input  logic [31:0]      message_word,      // one cycle behind its index
    input  logic             message_strobe,
    input  logic [4:0]       message_channel,
    input  logic [2:0]       message_kind,
    input  logic [7:0]       message_target,

    // read-out
    input  logic             read_start,
    input  logic             read_tic,          // 0 dump frame, 1 TIC frame (its header)
    output logic [31:0]      read_word,         // zero while no frame is read
    output logic             dump_event,
    output logic             tic_event,
    output logic             running,           // the sample at stage 0 belongs to a run

    // code memory writes
    input  logic             clk_sys62,
    input  logic             code_write,        // this channel's enable
    input  logic [13:0]      code_address,
    input  logic [3:0]       code_data
);

  // MESSAGE WORDS
  // update:  carrier word, carrier word plus phase step, code word, subcarrier word
  // start:   carrier word, arm count minus 3, code word, subcarrier word,
  //          {epochs - 1, -L, chip}, chip fraction, subcarrier phase, carrier phase
  // stop:    arm count minus 3 in word 1
  // advance: carrier cycles, arm count minus 3, subcarrier cycles, unused,
  //          {chip step - L, chip step}, fraction step, subcarrier step, carrier step
  // The channel keeps no cycle counts, so words 0 and 2 of an advance are for
  // the loop engine only.

  localparam int SPARE_CARRIES = 4 + 16;

  // Carries out of sums that are known not to overflow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPARE_CARRIES-1:0] spare_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage n of the pipeline holds the sample that stage 0 held n advancing
  // cycles earlier. Every register of the sample path is enabled by advance,
  // so a held sample domain freezes the whole pipeline in place. Commands
  // and dump boundaries are decided at stage 0, the oscillators run at stage
  // 1, chips follow at stage 2 and the correlators at 9.
  // The enable reaches some 2,000 registers, so it arrives as eight copies
  // of the leaf register, one per group of registers.
  logic       advance;            // control
  logic       advance_nco, advance_chip, advance_path;
  logic [3:0] advance_acc;        // four accumulators each

  assign advance      = sample_valid[0];
  assign advance_nco  = sample_valid[1];
  assign advance_chip = sample_valid[2];
  assign advance_path = sample_valid[3];
  assign advance_acc  = sample_valid[7:4];

  // CONTROL STATE AT STAGE 0
  logic [7:0]  index;             // dump holding the sample at stage 0
  logic [7:0]  index_next;        // index + 1
  logic        first_dump;        // dump 0 is partial and never latched
  logic        boundary;          // sample at stage 0 is the last of a dump
  logic        overrun;
  logic        start_fire, stop_fire, step_fire, boundary_fire, accept;

  // MESSAGE DECODE
  // A start's words go straight into the oscillator registers, which hold
  // while the channel is stopped. Its first word stops a running channel and
  // disarms the command it replaces, and the strobe arms it. Updates and
  // advances share one slot, whose words are written only when the first
  // word found no advance waiting. Whether the channel runs is judged at the
  // strobe. The header leads the words by a cycle and is decoded into
  // registers first, and the words and strobe into one-hot flags, so that no
  // decision at stage 0 waits on a compare of the channel or the kind.
  logic       header_mine, header_start, header_stop, header_update, header_advance;
  logic       header_missed, header_missed_advance;
  logic [2:0] word_index;
  logic [7:0] target;
  logic       start_words, command_words, slot_words;          // this kind's words are on message_word
  logic       starting, replacing, slot_first, advance_first;  // first words
  logic       take_command, take_start, take_update, take_advance, take_missed, take_missed_advance;
  logic       slot_open, slot_take, slot_refuse, slot_write;
  logic       in_time, update_ok, advance_ok, overrun_set;
  logic       mine_load, first_index, mine_strobe;

  // keep: every channel of a region decodes the same bus bits, and merged
  // registers would send one channel's decode all over the region
  (* keep *)
  always_ff @(posedge clk_smp) begin
    header_mine           <= message_channel == 5'(CHANNEL);
    header_start          <= message_kind == MSG_START;
    header_stop           <= message_kind == MSG_STOP;
    header_update         <= message_kind == MSG_UPDATE;
    header_advance        <= message_kind == MSG_ADVANCE;
    header_missed         <= message_kind == MSG_MISSED;
    header_missed_advance <= message_kind == MSG_MISSED_ADVANCE;
  end

  assign mine_load   = message_load && header_mine;
  assign first_index = message_index == 3'd0;
  assign mine_strobe = message_strobe && header_mine;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      start_words         <= 1'b0;
      command_words       <= 1'b0;
      slot_words          <= 1'b0;
      starting            <= 1'b0;
      replacing           <= 1'b0;
      slot_first          <= 1'b0;
      advance_first       <= 1'b0;
      take_command        <= 1'b0;
      take_start          <= 1'b0;
      take_update         <= 1'b0;
      take_advance        <= 1'b0;
      take_missed         <= 1'b0;
      take_missed_advance <= 1'b0;
    end else begin
      start_words         <= mine_load && header_start;
      command_words       <= mine_load && (header_start || header_stop);
      slot_words          <= mine_load && (header_update || header_advance);
      starting            <= mine_load && first_index && header_start;
      replacing           <= mine_load && first_index && (header_start || header_stop);
      slot_first          <= mine_load && first_index && (header_update || header_advance);
      advance_first       <= mine_load && first_index && header_advance;
      take_command        <= mine_strobe && (header_start || header_stop);
      take_start          <= mine_strobe && header_start;
      take_update         <= mine_strobe && header_update;
      take_advance        <= mine_strobe && header_advance;
      take_missed         <= mine_strobe && header_missed;
      take_missed_advance <= mine_strobe && header_missed_advance;
    end
  end

  (* keep *)
  always_ff @(posedge clk_smp) begin
    target     <= message_target;
    word_index <= message_index;
  end

  // SLOT STATE
  logic        update_valid;      // the slot holds an update
  logic        advance_armed;     // the slot holds an advance waiting for its count
  logic [2:1]  step_pipe;         // the sample whose step is the advance, at stages 1 and 2
  logic        advance_busy;
  logic [7:0]  update_target;
  logic [31:0] slot_word [8];

  assign advance_busy = advance_armed || |step_pipe;
  assign slot_open    = !advance_busy;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      slot_take   <= 1'b0;
      slot_refuse <= 1'b0;
    end else if (slot_first) begin
      slot_take   <= slot_open;
      slot_refuse <= advance_busy;
    end
  end

  assign slot_write = slot_words && (slot_first ? slot_open : slot_take);

  // An update is late once the boundary starting its target dump has been
  // passed, judged on 8 bits: late while (index - target) mod 256 < 128. The
  // judgement is registered a cycle ahead, from the bus target and the index
  // as it will stand after this edge, to keep the subtraction out of the
  // decode.
  function automatic logic ahead(input logic [7:0] position, input logic [7:0] goal);
    return 1'(8'(position - goal) >> 7);
  endfunction

  always_ff @(posedge clk_smp) begin
    if (start_fire)         in_time <= ahead(8'd0, message_target);
    else if (boundary_fire) in_time <= ahead(index_next, message_target);
    else                    in_time <= ahead(index, message_target);
  end

  assign update_ok   = take_update && slot_take && running && in_time;
  assign advance_ok  = take_advance && slot_take && running;
  assign overrun_set = take_missed
                       || (take_missed_advance && running)
                       || (take_update && slot_take && running && !in_time)
                       || ((take_update || take_advance) && slot_refuse)
                       || (advance_first && slot_open && update_valid);

  always_ff @(posedge clk_smp) begin
    if (slot_write) begin
      case (word_index)
        3'd0:    slot_word[0] <= message_word;
        3'd1:    slot_word[1] <= message_word;
        3'd2:    slot_word[2] <= message_word;
        3'd3:    slot_word[3] <= message_word;
        3'd4:    slot_word[4] <= message_word;
        3'd5:    slot_word[5] <= message_word;
        3'd6:    slot_word[6] <= message_word;
        default: slot_word[7] <= message_word;
      endcase
    end
    if (update_ok) update_target <= target;
  end

  // COMMANDS
  logic        armed, armed_start;
  logic [31:0] arm_count;         // arm count minus 3

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      armed       <= 1'b0;
      armed_start <= 1'b0;
    end else if (take_command) begin
      armed       <= 1'b1;
      armed_start <= take_start;
    end else if (replacing || start_fire || stop_fire) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (command_words && word_index == 3'd1) arm_count <= message_word;
  end

  // ARM COMPARE
  // Two register stages: byte matches on the count of sample s, then the
  // action due while sample s+1 is at stage 0, so that it fires while
  // sample s+2 is there. The arm count is given 3 samples early and the
  // action is taken on the sample just before the armed one.
  logic [3:0] arm_match, step_match;
  logic       start_due, stop_due, step_due;

  function automatic logic [3:0] byte_match(input logic [31:0] count, input logic [31:0] armed_count);
    for (int b = 0; b < 4; b++) byte_match[b] = count[8*b +: 8] == armed_count[8*b +: 8];
  endfunction

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      arm_match <= '0;
      start_due <= 1'b0;
      stop_due  <= 1'b0;
    end else if (take_command) begin
      arm_match <= '0;
      start_due <= 1'b0;
      stop_due  <= 1'b0;
    end else if (advance) begin
      arm_match <= byte_match(sample_count, arm_count);
      start_due <= &arm_match && armed && armed_start;
      stop_due  <= &arm_match && armed && !armed_start;
    end
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      step_match <= '0;
      step_due   <= 1'b0;
    end else if (advance_ok) begin
      step_match <= '0;
      step_due   <= 1'b0;
    end else if (advance) begin
      step_match <= byte_match(sample_count, slot_word[1]);
      step_due   <= &step_match && advance_armed;
    end
  end

  // A command whose first word arrives in the cycle its predecessor fires
  // replaces it first.
  assign start_fire = advance && start_due && armed && !replacing;
  assign stop_fire  = advance && stop_due && armed && !replacing;
  assign step_fire  = advance && step_due && advance_armed && running && !stop_fire;

  // BOUNDARY AND LATCH DECISIONS
  // A stop on the boundary sample wins: the dump ending there is dropped and
  // no update is applied.
  logic dump_full, boundary_taken;

  assign boundary_fire  = advance && boundary && running;
  assign boundary_taken = boundary_fire && !stop_fire;
  assign accept         = boundary_taken && !first_dump && !dump_full;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      running    <= 1'b0;
      index      <= '0;
      index_next <= 8'd1;
      first_dump <= 1'b1;
    end else if (start_fire) begin
      running    <= 1'b1;
      index      <= '0;
      index_next <= 8'd1;
      first_dump <= 1'b1;
    end else if (stop_fire || starting) begin
      running    <= 1'b0;
    end else if (boundary_fire) begin
      index      <= index_next;
      index_next <= index_next + 8'd1;
      first_dump <= 1'b0;
    end
  end

  // STAGE FLAGS
  // A start's first word clears the running flags of the samples still in
  // the pipeline, so that none of them steps the registers it writes.
  logic       tic_take;
  logic [4:1] run_pipe;
  logic       boundary_1;         // the last sample of a dump, at stage 1
  logic [9:1] tic_pipe, clear_pipe, latch_pipe;
  logic [3:0] sample_i_1, sample_q_1;
  logic [6:1] blank_pipe;

  assign tic_take = advance && sample_tic && running;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)                     run_pipe <= '0;
    else if (starting)               run_pipe <= '0;
    else if (advance)                run_pipe <= {run_pipe[3:1], running};
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      boundary_1 <= 1'b0;
      tic_pipe   <= '0;
      clear_pipe <= '0;
      latch_pipe <= '0;
    end else if (advance) begin
      boundary_1 <= boundary_taken;
      tic_pipe   <= {tic_pipe[8:1], sample_tic && running};
      clear_pipe <= {clear_pipe[8:1], boundary_fire || start_fire};
      latch_pipe <= {latch_pipe[8:1], accept};
    end
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)                     step_pipe <= '0;
    else if (starting)               step_pipe <= '0;
    else if (advance)                step_pipe <= {step_pipe[1], step_fire};
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)                                                  advance_armed <= 1'b0;
    else if (advance_ok)                                          advance_armed <= 1'b1;
    else if (step_fire || stop_fire || starting)                  advance_armed <= 1'b0;
  end

  always_ff @(posedge clk_smp) begin
    if (advance_path) begin
      sample_i_1 <= sample_i;
      sample_q_1 <= sample_q;
      blank_pipe <= {blank_pipe[5:1], sample_blank};
    end
  end

  // UPDATE
  // The words change on the step of the boundary sample, which stage 1 makes
  // while stage 0 already counts the new dump. An update that arrived with
  // the last sample of the previous dump is therefore in time. Whether the
  // pending update targets the dump at stage 0 is registered a cycle ahead,
  // from the update and index as they will stand after this edge.
  logic       due, apply;
  logic [7:0] index_after;

  assign index_after = boundary_fire ? index_next : index;
  assign apply       = advance && boundary_1 && due;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)        due <= 1'b0;
    else if (update_ok) due <= target == index_after;
    else                due <= update_valid && update_target == index_after && !apply;
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)                                                   update_valid <= 1'b0;
    else if (start_fire || stop_fire || starting)                  update_valid <= 1'b0;
    else if (slot_first && slot_open)                              update_valid <= 1'b0;
    else if (update_ok)                                            update_valid <= 1'b1;
    else if (apply)                                                update_valid <= 1'b0;
  end

  // OSCILLATORS AT STAGE 1
  // The registers step only for running samples, so a stopped channel keeps
  // the state that a start wrote. The advance step takes its amounts from
  // the slot in place of the words.
  logic        nco_step, chip_step;
  logic [31:0] carr_phase, carr_step, carr_word;
  logic [31:0] sub_phase, sub_step;
  logic [31:0] code_phase, code_step;
  logic [31:0] carr_sum, sub_sum;
  logic [32:0] code_sum;

  assign nco_step  = advance_nco && run_pipe[1];
  assign chip_step = advance_chip && run_pipe[2];

  // The carry cells choose between step and advance amount in their own LUTs.
  choose_adder_32 carr_adder (
      .a (carr_phase), .b ({32{step_pipe[1]}}), .c (slot_word[7]), .d (carr_step),
      .sum (carr_sum), .carry (spare_carry[2])
  );

  choose_adder_32 sub_adder (
      .a (sub_phase), .b ({32{step_pipe[1]}}), .c (slot_word[6]), .d (sub_step),
      .sum (sub_sum), .carry (spare_carry[3])
  );

  choose_adder_32 code_adder (
      .a (code_phase), .b ({32{step_pipe[1]}}), .c (slot_word[5]), .d (code_step),
      .sum (code_sum[31:0]), .carry (code_sum[32])
  );

  always_ff @(posedge clk_smp) begin
    if (start_words && word_index == 3'd7) carr_phase <= message_word;
    else if (nco_step)                    carr_phase <= carr_sum;

    if (start_words && word_index == 3'd6) sub_phase <= message_word;
    else if (nco_step)                    sub_phase <= sub_sum;

    if (start_words && word_index == 3'd5) code_phase <= message_word;
    else if (nco_step)                    code_phase <= code_sum[31:0];

    if (start_words && word_index == 3'd0) begin
      carr_step <= message_word;
      carr_word <= message_word;
    end else if (nco_step) begin
      carr_step <= apply ? slot_word[1] : carr_word;
      if (apply) carr_word <= slot_word[0];
    end

    if (start_words && word_index == 3'd2) code_step <= message_word;
    else if (nco_step && apply)           code_step <= slot_word[2];

    if (start_words && word_index == 3'd3) sub_step <= message_word;
    else if (nco_step && apply)           sub_step <= slot_word[3];
  end

  // CHIP AT STAGE 2
  // The chip is reduced modulo L by choosing between n + dn + carry and that
  // sum less L.
  logic        code_carry;
  logic [13:0] chip, limit_chip;
  logic [3:0]  epochs_minus_one;
  // bit 0 of each sum is the spare bit that makes the carry in
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] chip_plus;
  logic [15:0] chip_minus;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        epoch;

  always_ff @(posedge clk_smp) begin
    if (advance_chip) code_carry <= code_sum[32];
  end

  // Each sum has a spare bit below it whose carry out is the carry in.
  choose_adder_15 chip_adder (
      .a ({chip, 1'b1}), .b ({{14{step_pipe[2]}}, 1'b0}), .c ({slot_word[4][13:0], 1'b0}),
      .d ({14'd0, code_carry}), .sum (chip_plus), .carry (spare_carry[0])
  );

  // limit_chip holds -L in 14 bits, so {1, limit_chip} is -L in 15
  choose_adder_16 chip_reducer (
      .a ({1'b0, chip, 1'b1}), .b ({{15{step_pipe[2]}}, 1'b0}), .c ({slot_word[4][28:14], 1'b0}),
      .d ({1'b1, limit_chip, code_carry}), .sum (chip_minus), .carry (spare_carry[1])
  );

  always_ff @(posedge clk_smp) begin
    if (start_words && word_index == 3'd4) begin
      chip             <= message_word[13:0];
      limit_chip       <= message_word[27:14];
      epochs_minus_one <= message_word[31:28];
    end else if (chip_step) begin
      chip <= chip_minus[15] ? chip_plus[14:1] : chip_minus[14:1];
    end
  end

  // The code wraps from L-1 to 0 exactly when n + carry - L is not negative.
  assign epoch = !chip_minus[15] && !step_pipe[2];

  // EPOCHS AND DUMP ENDS AT STAGE 3
  // The boundary falls 5 samples after the sample whose step wrapped the
  // code, so the decision taken here marks stage 0's next sample as the last
  // of the dump.
  logic       epoch_3, counted, dump_end;
  logic [3:0] epochs_left;

  assign counted  = epoch_3 && run_pipe[3];
  assign dump_end = counted && epochs_left == '0;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      epoch_3     <= 1'b0;
      epochs_left <= '0;
      boundary    <= 1'b0;
    end else begin
      if (start_words && word_index == 3'd4) epochs_left <= message_word[31:28];
      else if (advance && counted)          epochs_left <= dump_end ? epochs_minus_one : epochs_left - 4'd1;
      if (advance) begin
        epoch_3  <= epoch;
        boundary <= dump_end;
      end
    end
  end

  // CODE MEMORIES
  logic [3:0] early;

  for (genvar m = 0; m < 4; m++) begin : codes
    code_ram ram (
        .write_clk     (clk_sys62),
        .write_enable  (code_write),
        .write_address (code_address),
        .write_data    (code_data[m]),
        .read_clk      (clk_smp),
        .read_enable   (advance_chip),
        .read_address  (chip),
        .read_data     (early[m])
    );
  end

  // CODE REPLICAS AT STAGE 4
  // The memories sit in fixed rows, so each output is registered on its own
  // before it travels to the delay line. history[k] holds the early chips of
  // the running sample k+1 before.
  localparam int LATE_DELAY = 2 * PROMPT_DELAY;

  logic [3:0] early_4;
  logic [3:0] history [LATE_DELAY];
  logic [7:0] chips_5, chips_6, chips_7, chips_8;   // prompt[3:0], early 1, early 3, late 1, late 3

  always_ff @(posedge clk_smp) begin
    if (advance_chip) early_4 <= early;
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      for (int k = 0; k < LATE_DELAY; k++) history[k] <= '0;
    end else if (advance_chip && run_pipe[4]) begin
      history[0] <= early_4;
      for (int k = 1; k < LATE_DELAY; k++) history[k] <= history[k - 1];
    end
  end

  always_ff @(posedge clk_smp) begin
    if (advance_chip) begin
      chips_5 <= {history[LATE_DELAY - 1][3], history[LATE_DELAY - 1][1], early_4[3], early_4[1],
                  history[PROMPT_DELAY - 1]};
      chips_6 <= chips_5;
      chips_7 <= chips_6;
      chips_8 <= chips_7;
    end
  end

  // CARRIER WIPE-OFF
  // The sample is first turned by the carrier quadrant, which is exact
  // because a level is negated by complementing its code. The products then
  // use the first-quadrant table.
  function automatic logic [4:0] quarter_cos(input logic [3:0] step);
    case (step)
      4'd0:  quarter_cos = 5'd31;
      4'd1:  quarter_cos = 5'd31;
      4'd2:  quarter_cos = 5'd30;
      4'd3:  quarter_cos = 5'd29;
      4'd4:  quarter_cos = 5'd28;
      4'd5:  quarter_cos = 5'd27;
      4'd6:  quarter_cos = 5'd25;
      4'd7:  quarter_cos = 5'd23;
      4'd8:  quarter_cos = 5'd21;
      4'd9:  quarter_cos = 5'd18;
      4'd10: quarter_cos = 5'd16;
      4'd11: quarter_cos = 5'd13;
      4'd12: quarter_cos = 5'd10;
      4'd13: quarter_cos = 5'd8;
      4'd14: quarter_cos = 5'd5;
      default: quarter_cos = 5'd2;
    endcase
  endfunction

  logic [3:0]        turned_i, turned_q;
  logic signed [4:0] level_i, level_q;
  logic [4:0]        cos_value, sin_value;
  logic [2:0]        sub_index_2, sub_index_3, sub_index_4, sub_index_5, sub_index_6,
                     sub_index_7, sub_index_8;

  always_comb begin
    case (carr_phase[31:30])
      2'd0:    begin turned_i = sample_i_1;  turned_q = sample_q_1;  end
      2'd1:    begin turned_i = sample_q_1;  turned_q = ~sample_i_1; end
      2'd2:    begin turned_i = ~sample_i_1; turned_q = ~sample_q_1; end
      default: begin turned_i = ~sample_q_1; turned_q = sample_i_1;  end
    endcase
  end

  assign level_i   = {~turned_i[3], turned_i[2:0], 1'b1};
  assign level_q   = {~turned_q[3], turned_q[2:0], 1'b1};
  assign cos_value = quarter_cos(carr_phase[29:26]);
  assign sin_value = quarter_cos(~carr_phase[29:26]);

  // MULTIPLIERS
  // Two products share one multiplier. The middle field of
  // (I*2^12 + Q)(s*2^12 + c) is I*c + Q*s, that of (Q*2^12 - I)(s*2^12 + c)
  // is Q*c - I*s, and a negative low field borrows one from it (bit 11).
  // The multiplier takes its operands and gives its product through its own
  // registers, stages 3 and 4. The DSP block sits in a fixed row, often far
  // from its channel, so a plain register hop follows it.
  logic signed [4:0]  minus_i;
  logic signed [10:0] packed_level [2];   // bits 17:12 and 4:0, bits 11:5 repeat bit 4
  logic [9:0]         packed_table;       // s, c
  logic [17:0]        table_wide;
  logic [12:0]        product_6 [2];      // bits 23:11

  assign minus_i    = {turned_i[3], ~turned_i[2:0], 1'b1};
  assign table_wide = {1'b0, packed_table[9:5], 7'd0, packed_table[4:0]};

  always_ff @(posedge clk_smp) begin
    if (advance_path) begin
      packed_level[0] <= {6'(level_i) - {5'd0, level_q[4]}, level_q};
      packed_level[1] <= {6'(level_q) - {5'd0, minus_i[4]}, minus_i};
      packed_table    <= {sin_value, cos_value};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : multipliers
    logic [17:0] level_wide;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [12:0] product_5;

    assign level_wide = {packed_level[m][10:5], {7{packed_level[m][4]}}, packed_level[m][4:0]};

    multiplier core (
        .clk     (clk_smp),
        .enable  (advance_path),
        .a       (level_wide),
        .b       (table_wide),
        .product (product)
    );

    always_ff @(posedge clk_smp) begin
      if (advance_path) begin
        product_5    <= product[23:11];
        product_6[m] <= product_5;
      end
    end
  end

  // middle field plus the borrow of the low field plus 4
  function automatic logic signed [11:0] rounded(input logic [12:0] field);
    return 12'(({field[12:1], 1'b1} + {12'd4, field[0]}) >> 1);
  endfunction

  logic signed [7:0]  base_i_7, base_q_7, base_x_8, base_y_8;
  logic signed [10:0] five_x_8, five_y_8;
  logic signed [7:0]  base_x_7, base_y_7;
  logic               swap_7;

  // An odd turn of the subcarrier swaps real and imaginary parts. Swapping
  // BI and BQ here, with the add-or-subtract choices below, gives the
  // swapped pair, so each accumulator reads one fixed pair register.
  assign swap_7   = sub_index_7[0] ^ sub_index_7[1];
  assign base_x_7 = swap_7 ? base_q_7 : base_i_7;
  assign base_y_7 = swap_7 ? base_i_7 : base_q_7;

  always_ff @(posedge clk_smp) begin
    if (advance_path) begin
      sub_index_2 <= sub_phase[31:29];
      sub_index_3 <= sub_index_2;
      sub_index_4 <= sub_index_3;
      sub_index_5 <= sub_index_4;
      sub_index_6 <= sub_index_5;

      base_i_7    <= blank_pipe[6] ? '0 : 8'(rounded(product_6[0]) >>> 3);
      base_q_7    <= blank_pipe[6] ? '0 : 8'(rounded(product_6[1]) >>> 3);
      sub_index_7 <= sub_index_6;

      base_x_8    <= base_x_7;
      base_y_8    <= base_y_7;
      five_x_8    <= (11'(base_x_7) <<< 2) + 11'(base_x_7);
      five_y_8    <= (11'(base_y_7) <<< 2) + 11'(base_y_7);
      sub_index_8 <= sub_index_7;
    end
  end

  // SUBCARRIER
  // The table entry is (5 + 2j) for even and j(5 - 2j) for odd indices, each
  // turned by a further power of j, so ya = j^ra P and yb = j^-ra Q with
  //   P = (5BI - 2BQ, 2BI + 5BQ) even, (5BI + 2BQ, 5BQ - 2BI) odd,
  //   Q = the other one of the two, ra = ((p + 1) >> 1) mod 4.
  // P and Q come from four add-or-subtract stages on the swapped parts X
  // and Y, whose choices follow bit 1 of p (odd xor swap).
  logic [1:0]         turn;
  logic               flip;
  logic signed [10:0] two_x, two_y;
  logic signed [10:0] pair_9 [4];       // ya re, ya im, yb re, yb im before their signs
  logic [3:0]         negate;           // yb im, yb re, ya im, ya re

  assign flip  = sub_index_8[1];
  assign turn  = 2'((sub_index_8 + 3'd1) >> 1);
  assign two_x = 11'(base_x_8) <<< 1;
  assign two_y = 11'(base_y_8) <<< 1;

  // x + (y or -y), with the negation completed by the carry into bit 0
  function automatic logic signed [10:0] add_or_subtract(input logic signed [10:0] x,
                                                         input logic signed [10:0] y,
                                                         input logic subtract);
    return 11'(({x, 1'b1} + {y ^ {11{subtract}}, subtract}) >> 1);
  endfunction

  assign negate = {turn == 2'd1 || turn == 2'd2,      // yb is turned by -ra
                   turn == 2'd2 || turn == 2'd3,
                   turn == 2'd2 || turn == 2'd3,
                   turn == 2'd1 || turn == 2'd2};

  always_ff @(posedge clk_smp) begin
    if (advance_path) begin
      pair_9[0] <= add_or_subtract(five_x_8, two_y, !flip);
      pair_9[1] <= add_or_subtract(five_y_8, two_x, flip);
      pair_9[2] <= add_or_subtract(five_x_8, two_y, flip);
      pair_9[3] <= add_or_subtract(five_y_8, two_x, !flip);
    end
  end

  // CORRELATORS AT STAGE 9
  // accumulator k: component and chip (prompt 0..3, early 1, early 3, late 1, late 3)
  // one hex digit per accumulator, accumulator 0 first
  localparam logic [63:0] COMPONENT = 64'h0101_2323_0101_2323;
  localparam logic [63:0] CHIP_BIT  = 64'h0011_2233_4466_5577;

  logic [15:0]          sign_9;
  logic [ACC_WIDTH-1:0] acc [16];
  logic [ACC_WIDTH:0]   acc_sum [16];
  logic [ACC_WIDTH-1:0] dump_acc [16];
  logic [3:0]           dump_shift;     // one copy per group of four accumulators

  for (genvar k = 0; k < 16; k++) begin : correlators
    localparam int COMPONENT_K = int'(COMPONENT[60 - 4*k +: 4]);
    localparam int CHIP_K      = int'(CHIP_BIT[60 - 4*k +: 4]);

    logic [10:0] operand;

    always_ff @(posedge clk_smp) begin
      if (advance_path) sign_9[k] <= chips_8[CHIP_K] ^ negate[COMPONENT_K];
    end

    // The sign is applied in the carry cells' own LUTs, and the carry out of
    // the spare bit below the accumulator completes the negation.
    assign operand = pair_9[COMPONENT_K];

    signed_adder_29 adder (
        .a ({acc[k], 1'b1}),
        .b ('0),
        .c ({{(ACC_WIDTH - 11){operand[10]}}, operand, 1'b0}),
        .d ({(ACC_WIDTH + 1){sign_9[k]}}),
        .sum (acc_sum[k]),
        .carry (spare_carry[4 + k])
    );

    always_ff @(posedge clk_smp) begin
      if (advance_acc[k / 4]) acc[k] <= clear_pipe[9] ? '0 : acc_sum[k][ACC_WIDTH:1];
    end

    // The latch doubles as a shift register that hands its words to the
    // read-out one by one, which keeps the read-out's wiring local.
    always_ff @(posedge clk_smp) begin
      if (advance_acc[k / 4] && latch_pipe[9]) dump_acc[k] <= acc_sum[k][ACC_WIDTH:1];
      else if (dump_shift[k / 4] && k < 15)    dump_acc[k] <= dump_acc[(k + 1) % 16];
    end
  end

  // DUMP LATCH
  // The applied flag follows the latch by one step, because the update due at
  // the boundary is applied on the step of the boundary sample at stage 1.
  logic        capture_count;
  logic [31:0] dump_count;
  logic [7:0]  dump_index;
  logic        dump_flag, dump_applied, latched_1;
  logic [18:0] dump_select;
  logic        tic_select;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      dump_full     <= 1'b0;
      capture_count <= 1'b0;
      latched_1     <= 1'b0;
      dump_event    <= 1'b0;
      tic_event     <= 1'b0;
    end else begin
      if (accept) dump_full <= 1'b1;
      else if (dump_select[18]) dump_full <= 1'b0;

      if (accept) capture_count <= 1'b1;
      else if (advance) capture_count <= 1'b0;

      if (advance) latched_1 <= accept;

      dump_event <= advance && latch_pipe[9];
      tic_event  <= advance && tic_pipe[9];
    end
  end

  always_ff @(posedge clk_smp) begin
    if (accept) begin
      dump_index   <= index;
      dump_flag    <= overrun && !tic_take;
      dump_applied <= 1'b0;
    end else if (apply && latched_1) begin
      dump_applied <= 1'b1;
    end
    if (capture_count && advance) dump_count <= sample_count;
  end

  // TIC FRAME
  // The loop engine carries the oscillator state, so a TIC sends only the
  // dump index and the overrun flag. The TIC of the last samples before a
  // clock stop is read out only after the release, when later TICs may
  // already have been taken, so the latches form a queue as deep as the
  // read-out's.
  logic [8:0] tic_latch [16];
  logic [3:0] tic_write, tic_read;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      tic_write <= '0;
      tic_read  <= '0;
    end else begin
      if (tic_take)   tic_write <= tic_write + 4'd1;
      if (tic_select) tic_read  <= tic_read + 4'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (tic_take) tic_latch[tic_write] <= {overrun, index};
  end

  // LOST DUMPS
  // A boundary that finds the latch unread loses its dump, and the next
  // latched dump carries the flag.
  logic lost, dump_lost;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)                                          lost <= 1'b0;
    else if (boundary_taken && !first_dump && dump_full) lost <= 1'b1;
    else if (accept)                                      lost <= 1'b0;
  end

  always_ff @(posedge clk_smp) begin
    if (accept) dump_lost <= lost;
  end

  // OVERRUN FLAG
  // A frame carries the flag raised since the previous frame of this channel.
  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp)                 overrun <= 1'b0;
    else if (overrun_set)        overrun <= 1'b1;
    else if (tic_take || accept) overrun <= 1'b0;
  end

  // READ-OUT
  // One-hot word sequencers select the latched words into an AND-OR tree, so
  // the output word is zero whenever this channel is not being read. The
  // accumulators leave the latch at its first word, one per cycle. The
  // read-out adds the count words of a TIC frame.
  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      dump_select <= '0;
      tic_select  <= 1'b0;
    end else begin
      dump_select <= {dump_select[17:0], read_start && !read_tic};
      tic_select  <= read_start && read_tic;
    end
  end

  // The shift enable reaches 420 registers, so it comes from flip-flops, one
  // per group, set a cycle ahead from the word sequencer.
  (* keep *)
  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) dump_shift <= '0;
    else         dump_shift <= {4{|dump_select[16:2]}};
  end

  logic [31:0] word;

  always_comb begin
    word = '0;
    if (dump_select[0]) word |= {16'd0, dump_index, dump_lost, dump_applied, dump_flag, 5'd0};
    if (dump_select[1]) word |= dump_count;
    if (|dump_select[18:3]) word |= 32'(dump_acc[0]);
    if (tic_select) word |= {16'd0, tic_latch[tic_read][7:0], 2'd0, tic_latch[tic_read][8], 5'd0};
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) read_word <= '0;
    else         read_word <= word;
  end

endmodule

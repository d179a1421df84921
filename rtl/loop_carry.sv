// Carries each channel's oscillator state from its anchor to a later sample count.
module loop_carry
  import chorus_pkg::upd_msg_t;
(
    input  logic        clk,
    input  logic        rst,

    // loads from the sequencer, numbered as the channel registers
    input  logic [4:0]  channel,
    input  logic        load,
    input  logic [3:0]  field,
    input  logic [31:0] data,

    // operations
    input  logic        start,
    input  logic [2:0]  operation,
    input  logic        applied,           // boundary: the update due there was applied
    input  logic        half,              // boundary: that update's half-cycle step
    output logic        busy,

    // clock-loss release and the advance message just sent
    input  logic [31:0] frozen,            // V
    input  logic [31:0] jump,              // ADVANCE
    /* verilator lint_off UNUSEDSIGNAL */
    input  upd_msg_t    message,          // its advance fields only
    /* verilator lint_on UNUSEDSIGNAL */

    // state at the count, for the TIC record
    input  logic [2:0]  select,
    output logic [31:0] result
);

  localparam logic [2:0] OP_START = 3'd1, OP_BOUNDARY = 3'd2, OP_RELEASE = 3'd4, OP_ADVANCE = 3'd5;   // 3 is a TIC

  // FIELDS AND ANCHOR WORDS
  localparam logic [3:0] F_COUNT = 4'd1, F_CODE_CFG = 4'd3, F_CARR_BASE = 4'd4, F_CODE_BASE = 4'd5,
                         F_SUB_BASE = 4'd6, F_CHIP = 4'd7, F_CFRAC = 4'd8, F_SUB_PHASE = 4'd9,
                         F_CARR_PHASE = 4'd10, F_NEW_CARR = 4'd11, F_NEW_CODE = 4'd12, F_NEW_SUB = 4'd13;
  localparam logic [3:0] A_COUNT = 4'd0, A_CHIP = 4'd1, A_CFRAC = 4'd2, A_SUB = 4'd3, A_SUB_CYCLES = 4'd4,
                         A_CARR = 4'd5, A_CARR_CYCLES = 4'd6, A_W_CARR = 4'd7, A_W_CODE = 4'd8,
                         A_W_SUB = 4'd9, A_SETUP = 4'd10, A_NEW_CARR = 4'd11, A_NEW_CODE = 4'd12,
                         A_NEW_SUB = 4'd13, A_PENDING = 4'd14;
  // words of the advance waiting for its count, in the upper half of the RAM
  localparam logic [3:0] V_ARM = 4'd0, V_CHIP = 4'd1, V_CFRAC = 4'd2, V_SUB = 4'd3, V_SUB_CYCLES = 4'd4,
                         V_CARR = 4'd5, V_CARR_CYCLES = 4'd6;
  localparam logic [4:0] PRODUCT_FIRST = 5'd5;   // four partial products and the multiplier's two stages

  function automatic logic [3:0] word_of(input logic [3:0] number);
    case (number)
      F_CODE_CFG:   word_of = A_SETUP;
      F_CARR_BASE:  word_of = A_W_CARR;
      F_CODE_BASE:  word_of = A_W_CODE;
      F_SUB_BASE:   word_of = A_W_SUB;
      F_CHIP:       word_of = A_CHIP;
      F_CFRAC:      word_of = A_CFRAC;
      F_SUB_PHASE:  word_of = A_SUB;
      F_CARR_PHASE: word_of = A_CARR;
      F_NEW_CARR:   word_of = A_NEW_CARR;
      F_NEW_CODE:   word_of = A_NEW_CODE;
      F_NEW_SUB:    word_of = A_NEW_SUB;
      default:      word_of = number;
    endcase
  endfunction

  // ANCHOR RAM
  // 16 words per channel, and 7 more for a waiting advance in the upper
  // half. Port A takes the loads, port B serves the unit.
  // Loads and operations wait while the unit is busy, so the ports never
  // meet on one word.
  logic        load_write;
  logic [3:0]  load_word;
  logic [31:0] load_data;
  logic        ram_enable, ram_write;
  logic [3:0]  ram_word;
  logic        ram_bank;           // 1 for the advance words
  logic [31:0] ram_wdata, ram_q;
  logic [4:0]  unit_channel;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] load_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load_write = load && field != F_COUNT && field != 4'd2 && field != 4'd0;
  assign load_word  = word_of(field);
  assign load_data  = (field == F_CODE_CFG) ? {17'd0, data[14:0]} :
                      (field == F_CHIP)     ? {18'd0, data[13:0]} : data;

  loop_ram #(.WIDTH(32), .DEPTH(1024)) anchors (
      .clk       (clk),
      .a_enable  (load_write),
      .a_write   (1'b1),
      .a_address ({1'b0, channel, load_word}),
      .a_wdata   (load_data),
      .a_q       (load_q),
      .b_enable  (ram_enable),
      .b_write   (ram_write),
      .b_address ({ram_bank, unit_channel, ram_word}),
      .b_wdata   (ram_wdata),
      .b_q       (ram_q)
  );

  logic [31:0] count;              // target count, or the start's arm count

  always_ff @(posedge clk) begin
    if (load && field == F_COUNT) count <= data;
  end

  // SEQUENCE
  // The steps of an operation: read the anchor, take D and the carrier's
  // own wrap, then for each oscillator the product D*W from four partial
  // products, the phase and the cycles, with the chip reduced after the code.
  // A boundary then writes the anchor back.
  typedef enum logic [3:0] {IDLE, CLEAR, READ, BIT, MULTIPLY, PHASE, CYCLES, REDUCE, WRITE, ADD} step_t;

  step_t       step;
  logic [2:0]  op;
  logic        op_applied, op_half;
  logic [4:0]  counter;
  logic [1:0]  oscillator;         // 0 code, 1 subcarrier, 2 carrier
  logic        reading;            // ram_q holds the word numbered arriving

  logic [31:0] anchor_count;
  logic [13:0] chip;
  logic [31:0] phase [3];
  logic [31:0] cycles [3];         // subcarrier and carrier, none for the code
  logic [31:0] word [3];
  logic [31:0] new_word [3];
  logic        anchor_half, own_wrap;
  logic [14:0] length;
  logic [20:0] distance;
  logic        stepped;            // D is at least 1

  // A waiting advance whose count the operation reaches is settled first:
  // the state at A - 1 plus the advance becomes the anchor at A.
  logic        pending;            // an advance waits for its count
  logic [31:0] advance_arm;
  logic        settling, settled;
  logic [2:0]  add_carry;          // phase carries into the chip and the cycles
  logic        last_read, arriving_bank;
  logic [3:0]  arriving;
  logic [31:0] target, skipped, released_arm;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] settle_distance;    // its sign only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        settle_now, skip_near, skip_far, keep_pending;

  assign last_read    = ram_bank && ram_word == V_ARM;
  assign target       = (op == OP_RELEASE) ? frozen + 32'd1 : count;
  assign settle_distance = target - ram_q;
  assign settle_now   = pending && !settled && !settle_distance[31];
  assign skipped      = advance_arm - frozen - 32'd1;
  assign skip_near    = skipped <= 32'd2;
  assign skip_far     = !skip_near && {1'b0, skipped} <= {1'b0, jump} + 33'd2;
  assign keep_pending = pending && !settled && !(op == OP_RELEASE && skip_far);
  assign released_arm = (op == OP_RELEASE && skip_near) ? advance_arm + jump : advance_arm;

  assign busy = step != IDLE;

  // The 56-bit accumulator holds D*W (53 bits signed) plus a phase and its step.
  logic signed [55:0] total, addend, total_next, reduced, carries, own, partial_wide, product_base;

  // PRODUCT
  // D and W are split at bit 17 so that each of the four partial products
  // fits one 18 x 18 signed multiplier. The code word is unsigned.
  logic signed [17:0] factor_d, factor_w;
  logic signed [35:0] partial;
  logic        [31:0] product_word;
  logic               high_d, high_w;

  assign product_word = word[oscillator];
  assign high_d       = counter == 5'd5 || counter == 5'd4;
  assign high_w       = counter == 5'd5 || counter == 5'd3;

  always_ff @(posedge clk) begin
    factor_d <= high_d ? {14'd0, distance[20:17]} : {1'b0, distance[16:0]};
    factor_w <= !high_w                ? {1'b0, product_word[16:0]} :
                (oscillator == 2'd0)   ? {3'd0, product_word[31:17]} :
                                         {{3{product_word[31]}}, product_word[31:17]};
    partial  <= factor_d * factor_w;
  end

  // high by high at 3, the two middle products at 2 and 1, low by low at 0
  assign partial_wide = 56'(partial);
  assign product_base = (counter == 5'd3) ? '0 : counter[0] ? total : total <<< 17;

  always_comb begin
    addend = '0;
    case (step)
      PHASE:    addend = 56'(phase[oscillator]) + ((oscillator == 2'd2 && stepped && anchor_half) ? 56'h8000_0000 : '0);
      CYCLES:   addend = (oscillator == 2'd0) ? 56'(chip) : 56'(signed'(cycles[oscillator]));
      default: ;
    endcase
  end

  // Kept apart and signed, so that no unsigned operand turns the shift logical.
  assign carries = total >>> 32;
  assign own     = (oscillator == 2'd2 && own_wrap) ? 56'sd1 : 56'sd0;

  // 256L first, down to L
  assign reduced = total - 56'({length, 8'd0} >> counter);

  always_comb begin
    case (step)
      BIT:      total_next = 56'(phase[2]) + 56'(word[2]);
      MULTIPLY: total_next = product_base + partial_wide;
      PHASE:    total_next = total + addend;
      CYCLES:   total_next = carries + addend - own;
      REDUCE:   total_next = reduced[55] ? total : reduced;
      default:  total_next = '0;
    endcase
  end

  // write-back order: words 0 to 10, then the advance flag and count
  always_comb begin
    if (ram_bank) begin
      case (ram_word)
        V_ARM:         ram_wdata = (op == OP_ADVANCE) ? advance_arm : released_arm;
        V_CHIP:        ram_wdata = {18'd0, chip};
        V_CFRAC:       ram_wdata = phase[0];
        V_SUB:         ram_wdata = phase[1];
        V_SUB_CYCLES:  ram_wdata = cycles[1];
        V_CARR:        ram_wdata = phase[2];
        default:       ram_wdata = cycles[2];
      endcase
    end else case (ram_word)
      A_COUNT:       ram_wdata = (op == OP_RELEASE) ? frozen + 32'd1 + jump : count;
      A_CHIP:        ram_wdata = {18'd0, chip};
      A_CFRAC:       ram_wdata = phase[0];
      A_SUB:         ram_wdata = phase[1];
      A_SUB_CYCLES:  ram_wdata = (op == OP_START) ? '0 : cycles[1];
      A_CARR:        ram_wdata = phase[2];
      A_CARR_CYCLES: ram_wdata = (op == OP_START) ? '0 : cycles[2];
      A_W_CARR:      ram_wdata = op_applied ? new_word[2] : word[2];
      A_W_CODE:      ram_wdata = op_applied ? new_word[0] : word[0];
      A_W_SUB:       ram_wdata = op_applied ? new_word[1] : word[1];
      A_PENDING:     ram_wdata = {31'd0, (op == OP_ADVANCE) || (op != OP_START && keep_pending)};
      // A Δθ stays with an anchor that the release does not move.
      default:       ram_wdata = {16'd0, (op == OP_RELEASE) ? anchor_half && !stepped : op_applied && op_half,
                                  length};
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step       <= IDLE;
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_bank   <= 1'b0;
      reading    <= 1'b0;
      settling   <= 1'b0;
      settled    <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      reading    <= 1'b0;
      case (step)
        IDLE: if (start) begin
          op           <= operation;
          op_applied   <= applied && operation == OP_BOUNDARY;
          op_half      <= half;
          unit_channel <= channel;
          settling     <= 1'b0;
          settled      <= 1'b0;
          ram_enable   <= 1'b1;
          ram_bank     <= 1'b0;
          ram_word     <= A_COUNT;
          if (operation == OP_START) begin
            // count, the two cycle counts and the advance flag
            step      <= WRITE;
            ram_write <= 1'b1;
          end else if (operation == OP_ADVANCE) begin
            step      <= WRITE;
            ram_write <= 1'b1;
            ram_bank  <= 1'b1;
            ram_word  <= V_ARM;
          end else begin
            step <= READ;
          end
        end

        // Words 0 to 14, then the advance's count. Only a boundary needs the
        // last update's words.
        READ: begin
          reading <= 1'b1;
          if (!last_read) begin
            ram_enable <= 1'b1;
            if (ram_word == A_PENDING) begin
              ram_bank <= 1'b1;
              ram_word <= V_ARM;
            end else if (ram_word == A_SETUP && op != OP_BOUNDARY) begin
              ram_word <= A_PENDING;
            end else begin
              ram_word <= ram_word + 4'd1;
            end
          end else if (reading) begin
            step <= CLEAR;
          end
        end

        CLEAR: begin
          step       <= BIT;
          oscillator <= 2'd0;
          if (settle_now) settling <= 1'b1;
        end

        BIT: begin
          step    <= MULTIPLY;
          counter <= PRODUCT_FIRST;
        end

        MULTIPLY: begin
          if (counter == '0) step <= PHASE;
          else               counter <= counter - 5'd1;
        end

        PHASE: step <= CYCLES;

        CYCLES: begin
          if (oscillator == 2'd0) begin
            step    <= REDUCE;
            counter <= 5'd0;
          end else if (oscillator == 2'd1) begin
            step       <= MULTIPLY;
            oscillator <= 2'd2;
            counter    <= PRODUCT_FIRST;
          end else if (settling) begin
            step       <= ADD;
            ram_enable <= 1'b1;
            ram_bank   <= 1'b1;
            ram_word   <= V_CFRAC;
          end else if (op == OP_BOUNDARY || op == OP_RELEASE) begin
            step       <= WRITE;
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            ram_bank   <= 1'b0;
            ram_word   <= A_COUNT;
          end else begin
            step <= IDLE;
          end
        end

        // The advance's amounts, the code's first so that its carry reaches the chip.
        ADD: begin
          reading <= 1'b1;
          if (ram_word != V_CARR_CYCLES) begin
            ram_enable <= 1'b1;
            case (ram_word)
              V_CFRAC: ram_word <= V_CHIP;
              V_CHIP:  ram_word <= V_SUB;
              default: ram_word <= ram_word + 4'd1;
            endcase
          end else if (reading && arriving == V_CARR_CYCLES) begin
            step    <= REDUCE;
            counter <= 5'd0;
          end
        end

        REDUCE: begin
          if (counter == 5'd8 && settling && oscillator == 2'd2) begin
            step     <= CLEAR;
            settling <= 1'b0;
            settled  <= 1'b1;
          end else if (counter == 5'd8) begin
            step       <= MULTIPLY;
            oscillator <= 2'd1;
            counter    <= PRODUCT_FIRST;
          end else begin
            counter <= counter + 5'd1;
          end
        end

        WRITE: begin
          if (op == OP_START) begin
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            case (ram_word)
              A_COUNT:      ram_word <= A_SUB_CYCLES;
              A_SUB_CYCLES: ram_word <= A_CARR_CYCLES;
              A_CARR_CYCLES: ram_word <= A_PENDING;
              default: begin
                step       <= IDLE;
                ram_enable <= 1'b0;
                ram_write  <= 1'b0;
              end
            endcase
          end else if (op == OP_ADVANCE) begin
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            if (ram_bank && ram_word != V_CARR_CYCLES) begin
              ram_word <= ram_word + 4'd1;
            end else if (ram_bank) begin
              ram_bank <= 1'b0;
              ram_word <= A_PENDING;
            end else begin
              step       <= IDLE;
              ram_enable <= 1'b0;
              ram_write  <= 1'b0;
            end
          end else begin
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            if (ram_bank) begin
              step       <= IDLE;
              ram_enable <= 1'b0;
              ram_write  <= 1'b0;
              ram_bank   <= 1'b0;
            end else if (ram_word == A_SETUP) begin
              ram_word <= A_PENDING;
            end else if (ram_word == A_PENDING) begin
              ram_bank <= 1'b1;
              ram_word <= V_ARM;
            end else begin
              ram_word <= ram_word + 4'd1;
            end
          end
        end

        default: step <= IDLE;
      endcase
    end
  end

  // ANCHOR REGISTERS
  // Read data of word w arrives in the cycle after its read.
  always_ff @(posedge clk) begin
    arriving      <= ram_word;
    arriving_bank <= ram_bank;
  end

  logic [32:0] add_sum;
  assign add_sum = {1'b0, (arriving == V_SUB) ? phase[1] : (arriving == V_CARR) ? phase[2] : phase[0]}
                   + {1'b0, ram_q};

  always_ff @(posedge clk) begin
    if (reading && !arriving_bank) begin
      case (arriving)
        A_COUNT:       anchor_count <= ram_q;
        A_CHIP:        chip         <= ram_q[13:0];
        A_CFRAC:       phase[0]     <= ram_q;
        A_SUB:         phase[1]     <= ram_q;
        A_SUB_CYCLES:  cycles[1]    <= ram_q;
        A_CARR:        phase[2]     <= ram_q;
        A_CARR_CYCLES: cycles[2]    <= ram_q;
        A_W_CARR:      word[2]      <= ram_q;
        A_W_CODE:      word[0]      <= ram_q;
        A_W_SUB:       word[1]      <= ram_q;
        A_SETUP:       begin
                         anchor_half <= ram_q[15];
                         length      <= ram_q[14:0];
                       end
        A_NEW_CARR:    new_word[2]  <= ram_q;
        A_NEW_CODE:    new_word[0]  <= ram_q;
        A_NEW_SUB:     new_word[1]  <= ram_q;
        default:       pending      <= ram_q[0];
      endcase
    end

    if (reading && arriving_bank && step == CLEAR) advance_arm <= ram_q;

    if (reading && arriving_bank && step == ADD) begin
      case (arriving)
        V_CFRAC:       {add_carry[0], phase[0]} <= add_sum;
        V_SUB:         {add_carry[1], phase[1]} <= add_sum;
        V_CARR:        {add_carry[2], phase[2]} <= add_sum;
        V_SUB_CYCLES:  cycles[1] <= cycles[1] + ram_q + {31'd0, add_carry[1]};
        V_CARR_CYCLES: cycles[2] <= cycles[2] + ram_q + {31'd0, add_carry[2]};
        default: ;
      endcase
    end

    if (step == CLEAR) begin
      distance <= 21'(settle_now ? ram_q - 32'd1 - anchor_count : target - anchor_count);
      stepped  <= settle_now ? ram_q - 32'd1 != anchor_count : target != anchor_count;
    end

    // The settled anchor is the state at A, with no phase step of its own.
    if (step == REDUCE && counter == 5'd8 && settling && oscillator == 2'd2) begin
      anchor_count <= advance_arm;
      anchor_half  <= 1'b0;
    end

    if (step == BIT) own_wrap <= anchor_half && stepped && total_next[31];

    if (step == ADD && reading && arriving_bank && arriving == V_CHIP)
      total <= 56'(chip) + 56'(ram_q[13:0]) + 56'(add_carry[0]);
    else if (step == CYCLES && oscillator == 2'd0)                 total <= total_next;
    else if (step != IDLE && step != READ && step != CLEAR && step != WRITE && step != ADD)
      total <= total_next;

    // Results land as each oscillator finishes.
    if (step == PHASE) phase[oscillator] <= total_next[31:0];
    if (step == CYCLES && oscillator != 2'd0) cycles[oscillator] <= total_next[31:0];
    if (step == REDUCE && counter == 5'd8) chip <= total_next[13:0];

    // ADVANCE MESSAGE
    // Placed last so that the start, which comes late from the sequencer's
    // stall, selects the final multiplexer stage. No other load of these
    // registers happens while the unit is idle.
    if (step == IDLE && start && operation == OP_ADVANCE) begin
      advance_arm <= message.arm[31:0];
      chip        <= message.chip;
      phase[0]    <= message.cfrac;
      phase[1]    <= message.sub_phase;
      cycles[1]   <= message.sub_cycles;
      phase[2]    <= message.carr_phase;
      cycles[2]   <= message.carr_cycles;
    end
  end

  // RESULT WORDS
  always_comb begin
    case (select)
      3'd2:    result = {2'd0, chip, 16'd0};
      3'd3:    result = phase[0];
      3'd4:    result = phase[1];
      3'd5:    result = cycles[1];
      3'd6:    result = phase[2];
      3'd7:    result = cycles[2];
      default: result = '0;
    endcase
  end

endmodule

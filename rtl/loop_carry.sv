// Carries each channel's oscillator state from its anchor to a later sample count.
module loop_carry (
    input  logic        clk,
    input  logic        rst,

    // loads from the sequencer, numbered as the channel registers
    input  logic [4:0]  channel,
    input  logic        load,
    input  logic [3:0]  field,
    input  logic [31:0] data,

    // operations
    input  logic        start,
    input  logic [1:0]  operation,
    input  logic        applied,           // boundary: the update due there was applied
    input  logic        half,              // boundary: that update's half-cycle step
    output logic        busy,

    // state at the count, for the TIC record
    input  logic [2:0]  select,
    output logic [31:0] result
);

  localparam logic [1:0] OP_START = 2'd1, OP_BOUNDARY = 2'd2;   // 3 is a TIC

  // FIELDS AND ANCHOR WORDS
  localparam logic [3:0] F_COUNT = 4'd1, F_CODE_CFG = 4'd3, F_CARR_BASE = 4'd4, F_CODE_BASE = 4'd5,
                         F_SUB_BASE = 4'd6, F_CHIP = 4'd7, F_CFRAC = 4'd8, F_SUB_PHASE = 4'd9,
                         F_CARR_PHASE = 4'd10, F_NEW_CARR = 4'd11, F_NEW_CODE = 4'd12, F_NEW_SUB = 4'd13;
  localparam logic [3:0] A_COUNT = 4'd0, A_CHIP = 4'd1, A_CFRAC = 4'd2, A_SUB = 4'd3, A_SUB_CYCLES = 4'd4,
                         A_CARR = 4'd5, A_CARR_CYCLES = 4'd6, A_W_CARR = 4'd7, A_W_CODE = 4'd8,
                         A_W_SUB = 4'd9, A_SETUP = 4'd10, A_NEW_CARR = 4'd11, A_NEW_CODE = 4'd12,
                         A_NEW_SUB = 4'd13;
  localparam int D_BITS = 21;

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
  // 16 words per channel. Port A takes the loads, port B serves the unit.
  // Loads and operations wait while the unit is busy, so the ports never
  // meet on one word.
  logic        load_write;
  logic [3:0]  load_word;
  logic [31:0] load_data;
  logic        ram_enable, ram_write;
  logic [3:0]  ram_word;
  logic [31:0] ram_wdata, ram_q;
  logic [4:0]  unit_channel;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] load_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load_write = load && field != F_COUNT && field != 4'd2 && field != 4'd0;
  assign load_word  = word_of(field);
  assign load_data  = (field == F_CODE_CFG) ? {17'd0, data[14:0]} :
                      (field == F_CHIP)     ? {18'd0, data[13:0]} : data;

  loop_ram #(.WIDTH(32), .DEPTH(512)) anchors (
      .clk       (clk),
      .a_enable  (load_write),
      .a_write   (1'b1),
      .a_address ({channel, load_word}),
      .a_wdata   (load_data),
      .a_q       (load_q),
      .b_enable  (ram_enable),
      .b_write   (ram_write),
      .b_address ({unit_channel, ram_word}),
      .b_wdata   (ram_wdata),
      .b_q       (ram_q)
  );

  logic [31:0] count;              // target count, or the start's arm count

  always_ff @(posedge clk) begin
    if (load && field == F_COUNT) count <= data;
  end

  // SEQUENCE
  // The steps of an operation: read the anchor, take D and the carrier's
  // own wrap, then for each oscillator the product D*W one bit of D per
  // cycle, the phase and the cycles, with the chip reduced after the code.
  // A boundary then writes the anchor back.
  typedef enum logic [3:0] {IDLE, CLEAR, READ, BIT, MULTIPLY, PHASE, CYCLES, REDUCE, WRITE} step_t;

  step_t       step;
  logic [1:0]  op;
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
  logic [31:0] distance;
  logic        stepped;            // D is at least 1

  assign busy = step != IDLE;

  // The 56-bit accumulator holds D*W (53 bits signed) plus a phase and its step.
  logic signed [55:0] total, addend, total_next, reduced, carries, own;
  logic               distance_bit;

  assign distance_bit = distance[counter];

  always_comb begin
    addend = '0;
    case (step)
      MULTIPLY: if (distance_bit) addend = (oscillator == 2'd0) ? 56'(word[0]) : 56'(signed'(word[oscillator]));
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
      MULTIPLY: total_next = (total <<< 1) + addend;
      PHASE:    total_next = total + addend;
      CYCLES:   total_next = carries + addend - own;
      REDUCE:   total_next = reduced[55] ? total : reduced;
      default:  total_next = '0;
    endcase
  end

  // write-back order: words 0 to 10
  always_comb begin
    case (ram_word)
      A_COUNT:       ram_wdata = count;
      A_CHIP:        ram_wdata = {18'd0, chip};
      A_CFRAC:       ram_wdata = phase[0];
      A_SUB:         ram_wdata = phase[1];
      A_SUB_CYCLES:  ram_wdata = (op == OP_START) ? '0 : cycles[1];
      A_CARR:        ram_wdata = phase[2];
      A_CARR_CYCLES: ram_wdata = (op == OP_START) ? '0 : cycles[2];
      A_W_CARR:      ram_wdata = op_applied ? new_word[2] : word[2];
      A_W_CODE:      ram_wdata = op_applied ? new_word[0] : word[0];
      A_W_SUB:       ram_wdata = op_applied ? new_word[1] : word[1];
      default:       ram_wdata = {16'd0, op_applied && op_half, length};
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step       <= IDLE;
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      reading    <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      reading    <= 1'b0;
      case (step)
        IDLE: if (start) begin
          op         <= operation;
          op_applied <= applied;
          op_half    <= half;
          unit_channel <= channel;
          if (operation == OP_START) begin
            // count, then the two cycle counts
            step       <= WRITE;
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            ram_word   <= A_COUNT;
          end else begin
            step       <= READ;
            ram_enable <= 1'b1;
            ram_word   <= A_COUNT;
          end
        end

        READ: begin
          reading <= 1'b1;
          if (ram_word != A_NEW_SUB) begin
            ram_enable <= 1'b1;
            ram_word   <= ram_word + 4'd1;
          end else if (reading) begin
            step <= CLEAR;
          end
        end

        CLEAR: begin
          step       <= BIT;
          oscillator <= 2'd0;
        end

        BIT: begin
          step    <= MULTIPLY;
          counter <= 5'(D_BITS - 1);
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
            counter    <= 5'(D_BITS - 1);
          end else if (op == OP_BOUNDARY) begin
            step       <= WRITE;
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            ram_word   <= A_COUNT;
          end else begin
            step <= IDLE;
          end
        end

        REDUCE: begin
          if (counter == 5'd8) begin
            step       <= MULTIPLY;
            oscillator <= 2'd1;
            counter    <= 5'(D_BITS - 1);
          end else begin
            counter <= counter + 5'd1;
          end
        end

        WRITE: begin
          if (op == OP_START) begin
            if (ram_word == A_COUNT) begin
              ram_enable <= 1'b1;
              ram_write  <= 1'b1;
              ram_word   <= A_SUB_CYCLES;
            end else if (ram_word == A_SUB_CYCLES) begin
              ram_enable <= 1'b1;
              ram_write  <= 1'b1;
              ram_word   <= A_CARR_CYCLES;
            end else begin
              step <= IDLE;
            end
          end else if (ram_word != A_SETUP) begin
            ram_enable <= 1'b1;
            ram_write  <= 1'b1;
            ram_word   <= ram_word + 4'd1;
          end else begin
            step <= IDLE;
          end
        end

        default: step <= IDLE;
      endcase
    end
  end

  // ANCHOR REGISTERS
  // Read data of word w arrives in the cycle after its read.
  logic [3:0] arriving;

  always_ff @(posedge clk) begin
    arriving <= ram_word;
  end

  always_ff @(posedge clk) begin
    if (reading) begin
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
        default:       new_word[1]  <= ram_q;
      endcase
    end

    if (step == CLEAR) begin
      distance <= count - anchor_count;
      stepped  <= count != anchor_count;
    end

    if (step == BIT) own_wrap <= anchor_half && stepped && total_next[31];

    if (step == MULTIPLY && counter == 5'(D_BITS - 1)) total <= addend;
    else if (step == CYCLES && oscillator == 2'd0)     total <= total_next;
    else if (step != IDLE && step != READ && step != CLEAR && step != WRITE) total <= total_next;

    // Results land as each oscillator finishes.
    if (step == PHASE) phase[oscillator] <= total_next[31:0];
    if (step == CYCLES && oscillator != 2'd0) cycles[oscillator] <= total_next[31:0];
    if (step == REDUCE && counter == 5'd8) chip <= total_next[13:0];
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

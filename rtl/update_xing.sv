// Crossing of loop-engine messages from clk_sys62 to a word-serial message bus on clk_smp.
module update_xing #(
    parameter int ARM_OFFSET = 3,     // channels compare the count against arm - ARM_OFFSET
    parameter int ARM_MARGIN = 64     // a start or stop this close to its count counts as passed
) (
    input  logic                  clk_sys62,
    input  logic                  rst_sys62,
    input  chorus_pkg::upd_msg_t  upd_msg,
    input  logic                  upd_valid,
    output logic                  upd_ready,

    input  logic                  clk_smp,
    input  logic                  rst_smp,
    input  logic [31:0]           count,          // sample count at the fan-out source

    output logic                  message_load,   // message_index is valid
    output logic [2:0]            message_index,
    output logic [31:0]           message_word,   // one cycle behind its index
    output logic                  message_strobe, // after the last word
    output logic [4:0]            message_channel,
    output logic [2:0]            message_kind,
    output logic [7:0]            message_target
);

  import chorus_pkg::*;

  // RESET HANDSHAKE
  // A reset on either side resets both ends of the handshake together, so
  // the toggles never disagree after a lone reset and no stale message is
  // replayed.
  logic smp_rst_at_sys, sys_rst_at_smp, sys_reset, smp_reset;

  reset_sync smp_reset_sync (.clk(clk_sys62), .reset_in(rst_smp), .reset_out(smp_rst_at_sys));
  reset_sync sys_reset_sync (.clk(clk_smp), .reset_in(rst_sys62), .reset_out(sys_rst_at_smp));

  assign sys_reset = rst_sys62 || smp_rst_at_sys;
  assign smp_reset = rst_smp || sys_rst_at_smp;

  // SYSTEM SIDE
  // The message register is held from the toggle until the acknowledge
  // returns, so the sample side may read it as a static word. It follows the
  // input in every idle cycle, so its wide enable comes straight from a flop.
  upd_msg_t held;
  logic     request, request_next, acknowledge, acknowledge_at_sys, idle;

  sync_bit acknowledge_sync (.clk(clk_sys62), .rst(sys_reset), .d(acknowledge), .q(acknowledge_at_sys));

  assign upd_ready    = !sys_reset && idle;
  assign request_next = request ^ (upd_valid && upd_ready);

  always_ff @(posedge clk_sys62 or posedge sys_reset) begin
    if (sys_reset) begin
      request <= 1'b0;
      idle    <= 1'b0;
    end else begin
      request <= request_next;
      idle    <= request_next == acknowledge_at_sys;
    end
  end

  always_ff @(posedge clk_sys62) begin
    if (idle) held <= upd_msg;
  end

  // SAMPLE SIDE
  // A new message is copied only once the previous one has left, so the copy
  // stays static while its words go out.
  logic     request_at_smp, take, copy_pending;
  upd_msg_t copy;

  sync_bit request_sync (.clk(clk_smp), .rst(smp_reset), .d(request), .q(request_at_smp));

  assign take = request_at_smp != acknowledge && !copy_pending && !message_load;

  always_ff @(posedge clk_smp or posedge smp_reset) begin
    if (smp_reset) begin
      acknowledge  <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= take;
      if (take) acknowledge <= request_at_smp;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (take) copy <= held;
  end

  // MESSAGE HEADER
  // A start, stop or advance whose count is too close is marked missed
  // before its first word goes out, so no channel writes its words.
  logic [31:0] arm_gap;
  logic        passed, command, advance;

  assign arm_gap = copy.arm[31:0] - count;
  assign passed  = arm_gap[31] || arm_gap < 32'(ARM_MARGIN);
  assign command = copy.kind == MSG_START || copy.kind == MSG_STOP;
  assign advance = copy.kind == MSG_ADVANCE;

  always_ff @(posedge clk_smp) begin
    if (copy_pending) begin
      message_channel <= copy.channel;
      if (command && passed)      message_kind <= MSG_MISSED;
      else if (advance && passed) message_kind <= MSG_MISSED_ADVANCE;
      else                        message_kind <= copy.kind;
      message_target  <= copy.target;
    end
  end

  // WORD SEQUENCE
  // Indices 0 to 7 on eight cycles, each word on the cycle after its index,
  // and the strobe with the last word. A message whose first word has gone
  // out is finished even if clk_sys62 resets, because its first word has
  // already disarmed the command it replaces.
  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      message_load   <= 1'b0;
      message_index  <= '0;
      message_strobe <= 1'b0;
    end else begin
      if (copy_pending && copy.kind != 3'd0) message_load <= 1'b1;
      else if (message_index == 3'd7)        message_load <= 1'b0;
      if (message_load) message_index <= message_index + 3'd1;
      message_strobe <= message_load && message_index == 3'd7;
    end
  end

  // The word multiplexer keeps its own copy of the sequence, because the
  // index and load that go to the channels are placed next to the fan-out.
  logic       word_load;
  logic [2:0] word_index;

  (* keep *)
  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      word_load  <= 1'b0;
      word_index <= '0;
    end else begin
      if (copy_pending && copy.kind != 3'd0) word_load <= 1'b1;
      else if (word_index == 3'd7)           word_load <= 1'b0;
      if (word_load) word_index <= word_index + 3'd1;
    end
  end

  // A start carries -L and an advance its chip step less L, so that the
  // channel can reduce the chip modulo L with two adders and no compare.
  always_ff @(posedge clk_smp) begin
    if (word_load) begin
      case (word_index)
        3'd0:    message_word <= advance ? copy.carr_cycles : copy.w_carr;
        3'd1:    message_word <= copy.kind == MSG_UPDATE ? copy.w_carr + copy.dtheta
                                                         : copy.arm[31:0] - 32'(ARM_OFFSET);
        3'd2:    message_word <= advance ? copy.sub_cycles : copy.w_code;
        3'd3:    message_word <= copy.w_sub;
        3'd4:    message_word <= advance ? {3'd0, 15'({1'b0, copy.chip} - copy.code_len), copy.chip}
                                         : {copy.epochs, 14'(15'd0 - copy.code_len), copy.chip};
        3'd5:    message_word <= copy.cfrac;
        3'd6:    message_word <= copy.sub_phase;
        default: message_word <= copy.carr_phase;
      endcase
    end
  end

endmodule

// Pulse blanker and input statistics between the capture and the channels.
module blanker (
    input  logic        clk_smp,
    input  logic        rst_smp,
    input  logic        rst_smp_config,    // whole-chip reset of the settings copy
    input  logic [3:0]  in_i,
    input  logic [3:0]  in_q,
    input  logic        in_tic,
    input  logic [47:0] in_count,
    input  logic        in_valid,          // low for samples marked invalid by the clock-loss hold
    output logic [3:0]  out_i,
    output logic [3:0]  out_q,
    output logic        out_tic,
    output logic [47:0] out_count,
    output logic        out_valid,
    output logic        out_blank,

    input  logic        clk_sys62,
    input  logic        rst_sys62,
    input  logic        bus_sel,
    input  logic        bus_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] bus_addr,          // word address inside 0x0140-0x017F
    input  logic [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        bus_ack,
    output logic [31:0] bus_rdata
);

  localparam int          LOOK_AHEAD     = 16;
  localparam logic [23:0] WINDOW_DEFAULT = 24'd120000;
  localparam logic [23:0] WINDOW_MIN     = 24'd1000;
  localparam int          SETTINGS_WIDTH = 24 + 16 + 5 + 5 + 1 + 1 + 3;
  localparam int          NEWEST_WIDTH   = 1 + 3 + 16;

  // REGISTERS
  localparam logic [5:0] OFFSET_CFG     = 6'h00;
  localparam logic [5:0] OFFSET_POST    = 6'h01;
  localparam logic [5:0] OFFSET_WINDOW  = 6'h02;
  localparam logic [5:0] OFFSET_NEWEST  = 6'h08;
  localparam logic [5:0] OFFSET_LATCH   = 6'h09;
  localparam logic [5:0] OFFSET_END_LO  = 6'h0A;
  localparam logic [5:0] OFFSET_END_HI  = 6'h0B;
  localparam logic [5:0] OFFSET_BLANKED = 6'h0C;

  logic        cfg_enable;
  logic [4:0]  cfg_threshold, cfg_pre;
  logic [15:0] cfg_post;
  logic [23:0] cfg_window;
  logic        held_valid;                 // a window is latched
  logic [2:0]  held_slot;
  logic [15:0] held_seq;
  logic        newest_valid_sys;           // announced from the sample domain
  logic [2:0]  newest_slot_sys;
  logic [15:0] newest_seq_sys;

  logic [5:0]  offset;
  logic        write_strobe, read_strobe, latch_strobe;

  assign offset       = bus_addr[5:0];
  assign write_strobe = bus_sel && bus_we;
  assign read_strobe  = bus_sel && !bus_we;
  assign latch_strobe = read_strobe && offset == OFFSET_LATCH;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      cfg_enable    <= 1'b0;
      cfg_threshold <= '0;
      cfg_pre       <= '0;
      cfg_post      <= '0;
      cfg_window    <= WINDOW_DEFAULT;
      held_valid    <= 1'b0;
      held_slot     <= '0;
      held_seq      <= '0;
    end else begin
      if (write_strobe) begin
        case (offset)
          OFFSET_CFG: begin
            cfg_enable    <= bus_wdata[0];
            cfg_threshold <= bus_wdata[8:4];
            cfg_pre       <= bus_wdata[20:16] > 5'd16 ? 5'd16 : bus_wdata[20:16];
          end
          OFFSET_POST:   cfg_post   <= bus_wdata[15:0];
          OFFSET_WINDOW: cfg_window <= bus_wdata[23:0] < WINDOW_MIN ? WINDOW_MIN : bus_wdata[23:0];
          default: ;
        endcase
      end
      if (latch_strobe && newest_valid_sys) begin
        held_valid <= 1'b1;
        held_slot  <= newest_slot_sys;
        held_seq   <= newest_seq_sys;
      end
    end
  end

  // READ
  // Every read answers two cycles after its request, so the slot words can
  // come straight from the block RAM's registered port.
  logic [8:0]  slot_read_address;
  logic [31:0] slot_read_data;
  logic        slot_word_read;
  logic [5:0]  slot_word;
  logic [31:0] register_value;
  logic        read_pending, word_pending;
  logic [31:0] value_pending;

  always_comb begin
    slot_word_read = 1'b0;
    slot_word      = '0;
    if (offset >= 6'h10 && offset < 6'h30) begin
      slot_word_read = 1'b1;
      slot_word      = offset - 6'h10;
    end else if (offset == OFFSET_BLANKED) begin
      slot_word_read = 1'b1;
      slot_word      = 6'd32;
    end else if (offset == OFFSET_END_LO) begin
      slot_word_read = 1'b1;
      slot_word      = 6'd33;
    end else if (offset == OFFSET_END_HI) begin
      slot_word_read = 1'b1;
      slot_word      = 6'd34;
    end
  end

  assign slot_read_address = {held_slot, slot_word};

  always_comb begin
    register_value = '0;
    case (offset)
      OFFSET_CFG:    register_value = {11'd0, cfg_pre, 7'd0, cfg_threshold, 3'd0, cfg_enable};
      OFFSET_POST:   register_value = {16'd0, cfg_post};
      OFFSET_WINDOW: register_value = {8'd0, cfg_window};
      OFFSET_NEWEST: register_value = {15'd0, newest_valid_sys, newest_seq_sys};
      OFFSET_LATCH:  register_value = newest_valid_sys ? {15'd0, 1'b1, newest_seq_sys}
                                                       : {15'd0, held_valid, held_seq};
      default: ;
    endcase
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      read_pending  <= 1'b0;
      word_pending  <= 1'b0;
      value_pending <= '0;
      bus_ack       <= 1'b0;
      bus_rdata     <= '0;
    end else begin
      read_pending  <= bus_sel;
      word_pending  <= read_strobe && slot_word_read && held_valid;
      value_pending <= read_strobe ? register_value : 32'd0;
      bus_ack       <= read_pending;
      bus_rdata     <= word_pending ? slot_read_data : value_pending;
    end
  end

  // SETTINGS INTO THE SAMPLE DOMAIN
  logic        copy_enable;
  logic [4:0]  copy_threshold, copy_pre;
  logic [15:0] copy_post;
  logic [23:0] copy_window;
  logic        copy_held_valid;
  logic [2:0]  copy_held_slot;

  cfg_xing #(
      .WIDTH       (SETTINGS_WIDTH),
      .RESET_VALUE ({WINDOW_DEFAULT, 16'd0, 5'd0, 5'd0, 1'b0, 1'b0, 3'd0})
  ) settings_xing (
      .source_clk  (clk_sys62),
      .source_rst  (rst_sys62),
      .source_data ({cfg_window, cfg_post, cfg_pre, cfg_threshold, cfg_enable, held_valid, held_slot}),
      .dest_clk    (clk_smp),
      .dest_rst    (rst_smp_config),
      .dest_data   ({copy_window, copy_post, copy_pre, copy_threshold, copy_enable, copy_held_valid,
                     copy_held_slot})
  );

  // INPUT STAGE
  // The capture's registers are this stage. In the first cycle after the
  // reset they still show their reset values, so that cycle is not a sample.
  logic        started, opened;
  logic [23:0] window_left;
  logic        boundary;
  logic        in_enable;
  logic [4:0]  in_threshold;
  logic        pending_enable;
  logic [4:0]  pending_pre;
  logic [15:0] pending_post;

  assign boundary = started && (!opened || window_left == '0);

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      started        <= 1'b0;
      opened         <= 1'b0;
      window_left    <= '0;
      in_enable      <= 1'b0;
      in_threshold   <= '0;
      pending_enable <= 1'b0;
      pending_pre    <= '0;
      pending_post   <= '0;
    end else begin
      started <= 1'b1;
      if (boundary) begin
        opened         <= 1'b1;
        window_left    <= copy_window - 24'd1;
        in_enable      <= copy_enable;
        in_threshold   <= copy_threshold;
        pending_enable <= copy_enable;
        pending_pre    <= copy_pre;
        pending_post   <= copy_post;
      end else if (started) begin
        window_left <= window_left - 24'd1;
      end
    end
  end

  // HIT
  function automatic logic [3:0] magnitude(input logic [3:0] code);
    return code[3] ? {code[2:0], 1'b1} : ~{code[2:0], 1'b0};
  endfunction

  logic       hit_enable, hit;
  logic [4:0] hit_threshold;

  assign hit_enable    = boundary ? copy_enable : in_enable;
  assign hit_threshold = boundary ? copy_threshold : in_threshold;
  assign hit = started && hit_enable &&
               ({1'b0, magnitude(in_i)} >= hit_threshold || {1'b0, magnitude(in_q)} >= hit_threshold);

  // DELAY LINE
  // Each address is read in the cycle it is written again, 16 writes later.
  // The hits stay in flip-flops because the look-ahead needs all 17 at once.
  localparam int LINE_WIDTH = 4 + 4 + 1 + 1 + 48 + 1;

  logic [LINE_WIDTH-1:0] line [LOOK_AHEAD];
  logic [3:0]            line_pointer;
  logic [LINE_WIDTH-1:0] line_read;
  logic [LOOK_AHEAD:0]   hit_line;         // [0] newest, [16] the sample at the output
  logic [4:0]            fill;

  always_ff @(posedge clk_smp) line[line_pointer] <= {in_i, in_q, in_tic, in_valid, in_count, boundary};

  assign line_read = line[line_pointer];

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      line_pointer <= '0;
      hit_line     <= '0;
      fill         <= '0;
    end else begin
      line_pointer <= line_pointer + 4'd1;
      hit_line     <= {hit_line[LOOK_AHEAD-1:0], hit};
      if (fill != 5'd17) fill <= fill + 5'd1;
    end
  end

  // FLAG STAGE
  logic [3:0]  line_i, line_q;
  logic        line_tic, line_sample_valid, line_boundary, line_valid;
  logic [47:0] line_count;

  always_ff @(posedge clk_smp) {line_i, line_q, line_tic, line_sample_valid, line_count, line_boundary} <= line_read;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) line_valid <= 1'b0;
    else         line_valid <= fill == 5'd17;
  end

  logic        out_enable;
  logic [4:0]  out_pre;
  logic [15:0] out_post;
  logic        flag_enable;
  logic [4:0]  flag_pre;
  logic [15:0] flag_post;
  logic [15:0] left;
  logic        ahead, flag;

  assign flag_enable = line_boundary ? pending_enable : out_enable;
  assign flag_pre    = line_boundary ? pending_pre : out_pre;
  assign flag_post   = line_boundary ? pending_post : out_post;

  always_comb begin
    ahead = 1'b0;
    for (int k = 0; k <= LOOK_AHEAD; k++)
      if (5'(k) <= flag_pre && hit_line[LOOK_AHEAD - k]) ahead = 1'b1;
  end

  assign flag = flag_enable && (ahead || left != '0);

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      out_enable <= 1'b0;
      out_pre    <= '0;
      out_post   <= '0;
      left       <= '0;
    end else if (line_valid) begin
      if (line_boundary) begin
        out_enable <= pending_enable;
        out_pre    <= pending_pre;
        out_post   <= pending_post;
      end
      if (hit_line[LOOK_AHEAD]) left <= flag_post;
      else if (left != '0)      left <= left - 16'd1;
    end
  end

  // OUTPUT REGISTERS
  logic out_filled;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      out_i        <= '0;
      out_q        <= '0;
      out_tic      <= 1'b0;
      out_count    <= '0;
      out_blank    <= 1'b0;
      out_valid    <= 1'b1;
      out_filled   <= 1'b0;
    end else if (line_valid) begin
      out_i        <= line_i;
      out_q        <= line_q;
      out_tic      <= line_tic;
      out_count    <= line_count;
      out_blank    <= flag;
      out_valid    <= line_sample_valid;
      out_filled   <= 1'b1;
    end
  end

  // STATISTICS
  // One bank counts while the other holds the last window until it is in a
  // slot. A bin reads as zero until its first sample in the window, which
  // saves clearing the bank.
  logic        stats_open;
  logic        bank;
  logic        line_close, line_bank;
  logic        count_close, count_bank, count_i_seen, count_q_seen;
  logic [15:0] i_seen [2];
  logic [15:0] q_seen [2];

  logic        previous_same_bank, previous_closed;

  assign line_close = line_valid && line_boundary && stats_open;
  assign line_bank  = line_close ? ~bank : bank;

  // Seen bits one stage early, with the sample ahead forwarded. Unless this
  // sample closes a window it stays in the current bank, so the lookups start
  // from the bank register.
  assign previous_same_bank = out_filled && count_bank == bank;
  assign previous_closed    = previous_same_bank && count_close;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      stats_open   <= 1'b0;
      bank         <= 1'b0;
      count_close  <= 1'b0;
      count_bank   <= 1'b0;
      count_i_seen <= 1'b0;
      count_q_seen <= 1'b0;
    end else begin
      if (line_valid && line_boundary) stats_open <= 1'b1;
      bank         <= line_bank;
      count_close  <= line_close;
      count_bank   <= line_bank;
      count_i_seen <= !line_close && ((i_seen[bank][line_i] && !previous_closed) ||
                                      (previous_same_bank && out_i == line_i));
      count_q_seen <= !line_close && ((q_seen[bank][line_q] && !previous_closed) ||
                                      (previous_same_bank && out_q == line_q));
    end
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      i_seen[0] <= '0;
      i_seen[1] <= '0;
      q_seen[0] <= '0;
      q_seen[1] <= '0;
    end else if (out_filled) begin
      if (count_close) begin
        i_seen[count_bank] <= 16'd1 << out_i;
        q_seen[count_bank] <= 16'd1 << out_q;
      end else begin
        i_seen[count_bank][out_i] <= 1'b1;
        q_seen[count_bank][out_q] <= 1'b1;
      end
    end
  end

  // COUNTS
  logic [23:0] i_counts [32];
  logic [23:0] q_counts [32];
  logic [23:0] i_old, q_old;

  assign i_old = count_i_seen ? i_counts[{count_bank, out_i}] : 24'd0;
  assign q_old = count_q_seen ? q_counts[{count_bank, out_q}] : 24'd0;

  always_ff @(posedge clk_smp) begin
    if (out_filled) begin
      i_counts[{count_bank, out_i}] <= i_old + 24'd1;
      q_counts[{count_bank, out_q}] <= q_old + 24'd1;
    end
  end

  logic [23:0] blanked, blanked_done;
  logic [47:0] end_done;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      blanked      <= '0;
      blanked_done <= '0;
      end_done     <= '0;
    end else if (out_filled) begin
      if (count_close) begin
        blanked      <= {23'd0, out_blank};
        blanked_done <= blanked;
        end_done     <= out_count;
      end else begin
        blanked <= blanked + {23'd0, out_blank};
      end
    end
  end

  // SLOT WRITER
  // Words 0-15 hold the I counts, 16-31 the Q counts, 32 the flagged count,
  // 33 and 34 the end count. The slot that the host has latched is skipped.
  localparam logic [5:0] LAST_WORD = 6'd34;

  logic        moving, move_read;
  logic [5:0]  move_word, move_read_word;
  logic [23:0] move_i, move_q;
  logic        move_i_seen, move_q_seen;
  logic [2:0]  move_slot, last_slot;
  logic [15:0] sequence_number;
  logic        newest_valid;
  logic [2:0]  newest_slot;
  logic [15:0] newest_seq;
  logic [2:0]  next_slot;
  logic        slot_write;
  logic [8:0]  slot_write_address;
  logic [31:0] slot_write_data, move_value;
  logic        frozen;

  assign next_slot = (copy_held_valid && last_slot + 3'd1 == copy_held_slot) ? last_slot + 3'd2
                                                                              : last_slot + 3'd1;
  assign frozen    = ~bank;

  // frozen bank, one cycle ahead of the write
  always_ff @(posedge clk_smp) begin
    move_i      <= i_counts[{frozen, move_word[3:0]}];
    move_q      <= q_counts[{frozen, move_word[3:0]}];
    move_i_seen <= i_seen[frozen][move_word[3:0]];
    move_q_seen <= q_seen[frozen][move_word[3:0]];
  end

  always_comb begin
    case (move_read_word)
      6'd32:   move_value = {8'd0, blanked_done};
      6'd33:   move_value = end_done[31:0];
      6'd34:   move_value = {16'd0, end_done[47:32]};
      default: begin
        move_value = '0;
        if (move_read_word[4] && move_q_seen)       move_value = {8'd0, move_q};
        else if (!move_read_word[4] && move_i_seen) move_value = {8'd0, move_i};
      end
    endcase
  end

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      moving             <= 1'b0;
      move_read          <= 1'b0;
      move_word          <= '0;
      move_read_word     <= '0;
      move_slot          <= '0;
      last_slot          <= 3'd7;
      sequence_number    <= '0;
      newest_valid       <= 1'b0;
      newest_slot        <= '0;
      newest_seq         <= '0;
      slot_write         <= 1'b0;
      slot_write_address <= '0;
      slot_write_data    <= '0;
    end else begin
      move_read      <= moving;
      move_read_word <= move_word;
      slot_write     <= move_read;
      if (move_read) begin
        slot_write_address <= {move_slot, move_read_word};
        slot_write_data    <= move_value;
      end

      if (out_filled && count_close) begin
        moving    <= 1'b1;
        move_word <= '0;
        move_slot <= next_slot;
      end else if (moving) begin
        move_word <= move_word + 6'd1;
        if (move_word == LAST_WORD) moving <= 1'b0;
      end

      // announce once the last word is in the RAM
      if (slot_write && slot_write_address[5:0] == LAST_WORD) begin
        newest_valid    <= 1'b1;
        newest_slot     <= slot_write_address[8:6];
        newest_seq      <= sequence_number;
        last_slot       <= slot_write_address[8:6];
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  // SLOT RAM
  // Written on clk_smp, read on clk_sys62. A slot is read only after it is
  // announced, and the writer never enters the latched slot.
  logic [31:0] slots [512];

  always_ff @(posedge clk_smp) if (slot_write) slots[slot_write_address] <= slot_write_data;

  always_ff @(posedge clk_sys62) slot_read_data <= slots[slot_read_address];

  // NEWEST WINDOW INTO clk_sys62
  // The held word has no reset, and it loads one cycle after the decision to
  // send, from a flip-flop that a reset only clears. An asynchronous reset
  // therefore never changes it while the other side may sample it.
  logic                    announce_request, announce_load;
  logic [NEWEST_WIDTH-1:0] announce_held;
  logic [2:0]              announce_ack_sync;
  logic                    announce_ack;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      announce_ack_sync <= '0;
      announce_request  <= 1'b0;
      announce_load     <= 1'b0;
    end else begin
      announce_ack_sync <= {announce_ack_sync[1:0], announce_ack};
      announce_load     <= !announce_load && announce_ack_sync[2] == announce_request;
      if (announce_load) announce_request <= ~announce_request;
    end
  end

  always_ff @(posedge clk_smp) if (announce_load) announce_held <= {newest_valid, newest_slot, newest_seq};

  // Around a clk_sys62 reset one word may be sampled while the other side
  // changes it. A word is therefore taken only when two transfers in a row
  // agree. The word changes once a window at most, so this costs one transfer.
  logic [1:0]              announce_request_sync;
  logic [NEWEST_WIDTH-1:0] announce_sampled;
  logic                    announce_sampled_valid;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      announce_request_sync  <= '0;
      announce_ack           <= 1'b0;
      announce_sampled       <= '0;
      announce_sampled_valid <= 1'b0;
      newest_valid_sys       <= 1'b0;
      newest_slot_sys        <= '0;
      newest_seq_sys         <= '0;
    end else begin
      announce_request_sync <= {announce_request_sync[0], announce_request};
      if (announce_request_sync[1] != announce_ack) begin
        announce_ack           <= announce_request_sync[1];
        announce_sampled       <= announce_held;
        announce_sampled_valid <= 1'b1;
        if (announce_sampled_valid && announce_sampled == announce_held)
          {newest_valid_sys, newest_slot_sys, newest_seq_sys} <= announce_held;
      end
    end
  end

endmodule

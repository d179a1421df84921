`timescale 1ns / 1ps

// The channel array with codes written over the register bus, messages over the clk_sys62 handshake
// and the dump buffer read with random stalls; the stream goes to stream.txt.
module tb_array;

  import chorus_pkg::*;

  localparam int EXTRA   = 40;
  localparam int WATCHED [3] = '{0, 9, 23};

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_sys62 = 1'b0;
  always #4.1667 clk_smp = ~clk_smp;
  always #8.0 clk_sys62 = ~clk_sys62;

  // DEVICE UNDER TEST
  logic        rst_smp = 1'b1, rst_sys62 = 1'b1;
  logic [3:0]  smp_i = '0, smp_q = '0;
  logic        smp_blank = 1'b0, smp_tic = 1'b0, smp_hold = 1'b0;
  logic [47:0] smp_count = '0;
  upd_msg_t    upd_msg;
  logic        upd_valid = 1'b0, upd_ready;
  logic        bus_sel = 1'b0, bus_we = 1'b0, bus_ack;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0, bus_rdata;
  logic [31:0] dbuf_data;
  logic        dbuf_valid, dbuf_ready = 1'b0;
  logic [3:0]  search_i, search_q;      // search leaf, not checked here
  logic        search_valid;
  logic [47:0] search_count;
  logic [NUM_CHANNELS-1:0] channel_running;
  logic [31:0] report_frozen = '0, report_advance = '0;
  logic        release_full;

  channel_array dut (.*);

  // CASE
  string folder;
  int    total, tic_period, hold_first, hold_last;
  longint count_offset;
  int    sys62_reset_at = -1, smp_reset_at = -1;   // slots of lone resets, -1 for none
  logic [7:0] samples [$];

  initial begin
    int file, value;
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=FOLDER");
    file = $fopen({folder, "/config.txt"}, "r");
    void'($fscanf(file, "%d %d %d %d %d", total, tic_period, hold_first, hold_last, count_offset));
    $fclose(file);
    file = $fopen({folder, "/samples.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) samples.push_back(8'(value));
    $fclose(file);
    upd_msg = '0;
    void'($value$plusargs("sys62_reset=%d", sys62_reset_at));
    void'($value$plusargs("smp_reset=%d", smp_reset_at));
  end

  // HOST SIDE: CODES, THEN MESSAGES WHEN THE SAMPLE COUNT PASSES THEIR SEND COUNT
  int  current_slot = -1;
  bit  codes_loaded = 1'b0;

  initial begin
    int file, send, address, fields [14];
    logic [31:0] data;
    repeat (10) @(negedge clk_sys62);
    rst_sys62 = 1'b0;
    repeat (4) @(negedge clk_sys62);

    // every code word is acknowledged 8 cycles after its select
    file = $fopen({folder, "/code_writes.txt"}, "r");
    while ($fscanf(file, "%h %h", address, data) == 2) begin
      int waited;
      @(negedge clk_sys62);
      bus_sel   = 1'b1;
      bus_we    = 1'b1;
      bus_addr  = 24'(address);
      bus_wdata = data;
      @(negedge clk_sys62);
      bus_sel = 1'b0;
      waited  = 1;
      while (!bus_ack) begin
        @(negedge clk_sys62);
        waited = waited + 1;
      end
      if (waited > 8) $error("code write acknowledged after %0d cycles", waited);
    end
    $fclose(file);

    // a read of the code range acknowledges with zero
    @(negedge clk_sys62);
    bus_sel = 1'b1;
    bus_we  = 1'b0;
    @(negedge clk_sys62);
    bus_sel = 1'b0;
    if (!bus_ack || bus_rdata != 0) $error("code range read not acknowledged with zero");
    codes_loaded = 1'b1;

    file = $fopen({folder, "/messages.txt"}, "r");
    while ($fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", send, fields[0], fields[1],
                   fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8],
                   fields[9], fields[10], fields[11], fields[12], fields[13]) == 15) begin
      while (current_slot < send) @(negedge clk_sys62);
      @(negedge clk_sys62);
      upd_msg.kind       = 3'(fields[0]);
      upd_msg.channel    = 5'(fields[1]);
      upd_msg.target     = 8'(fields[2]);
      upd_msg.arm        = 48'(fields[3]);
      upd_msg.chip       = 14'(fields[4]);
      upd_msg.cfrac      = fields[5];
      upd_msg.sub_phase  = fields[6];
      upd_msg.carr_phase = fields[7];
      upd_msg.w_carr     = fields[8];
      upd_msg.w_code     = fields[9];
      upd_msg.w_sub      = fields[10];
      upd_msg.code_len   = 15'(fields[11]);
      upd_msg.epochs     = 4'(fields[12]);
      upd_msg.dtheta     = fields[13];
      upd_valid = 1'b1;
      while (!upd_ready) @(negedge clk_sys62);
      if (smp_resetting) $error("update accepted while the sample domain is in reset");
      @(negedge clk_sys62);
      upd_valid = 1'b0;
    end
    $fclose(file);
  end

  // SAMPLE SIDE
  // A lone sample-domain reset lasts 16 cycles; the count then restarts at 0
  // and the run goes on to the end of the case.
  int next_slot = 0;
  int phase = 0;
  int drain = 0;
  int smp_reset_left = 0;
  bit smp_resetting = 1'b0;
  bit smp_reset_done = 1'b0;

  always @(negedge clk_smp) begin
    logic [7:0] sample;
    logic       was_held;
    if (!codes_loaded) begin
      rst_smp <= 1'b1;
    end else if (smp_reset_left > 0) begin
      smp_reset_left = smp_reset_left - 1;
      if (smp_reset_left == 0) begin
        rst_smp <= 1'b0;
        smp_resetting = 1'b0;
        next_slot = 0;
      end
    end else if (rst_smp) begin
      rst_smp <= 1'b0;
    end else if (!smp_reset_done && smp_reset_at >= 0 && next_slot == smp_reset_at) begin
      rst_smp <= 1'b1;
      smp_resetting = 1'b1;
      smp_reset_done = 1'b1;
      smp_reset_left = 16;
      $fwrite(commit_file_handle(), "reset smp %0d\n", next_slot);
    end else if (next_slot < total + EXTRA) begin
      phase = phase + 1;
      sample    = next_slot < samples.size() ? samples[next_slot] : 8'h00;
      smp_i     = sample[3:0];
      smp_q     = sample[7:4];
      smp_count = 48'(count_offset + longint'(next_slot));
      smp_tic   = (count_offset + longint'(next_slot)) % longint'(tic_period) == 0;
      // A hold ends only while the read-out takes another release report,
      // as in the hold unit. The report names the last valid sample as V;
      // the counts do not jump, so ADVANCE is 0.
      was_held  = smp_hold;
      smp_hold  = (next_slot >= hold_first && next_slot < hold_last && phase % 3 == 0) ||
                  (was_held && release_full);
      if (!smp_hold) begin
        if (was_held) report_frozen = 32'(count_offset + longint'(current_slot));
        current_slot = next_slot;
        next_slot = next_slot + 1;
      end
    end else begin
      smp_hold = 1'b1;
    end
  end

  // COMMIT LOG
  // The slot is the last sample processed before the message took effect.
  int commit_file = 0;

  function automatic int commit_file_handle();
    if (commit_file == 0) commit_file = $fopen({folder, "/commits.txt"}, "w");
    return commit_file;
  endfunction

  // LONE CLK_SYS62 RESET
  bit sys62_reset_done = 1'b0;

  always @(negedge clk_sys62) begin
    if (!sys62_reset_done && sys62_reset_at >= 0 && current_slot >= sys62_reset_at) begin
      sys62_reset_done = 1'b1;
      $fwrite(commit_file_handle(), "reset sys62 %0d\n", current_slot);
      // the loop engine reading the buffer is reset as well
      $fwrite(stream_file, "reset\n");
      rst_sys62 = 1'b1;
      repeat (16) @(negedge clk_sys62);
      rst_sys62 = 1'b0;
    end
  end

  // The carrier word identifies the message; a stop carries none.
  function automatic logic [31:0] carrier_word(logic [2:0] kind, logic [31:0] start_word,
                                               logic [31:0] update_word);
    case (kind)
      MSG_START:  return start_word;
      MSG_UPDATE: return update_word;
      default:    return '0;
    endcase
  endfunction

  // the kind of the message whose strobe the channel registered, 0 for none or a passed one
  function automatic logic [2:0] taken_kind(logic start, logic command, logic update, logic advance);
    if (start)        return MSG_START;
    else if (command) return MSG_STOP;
    else if (update)  return MSG_UPDATE;
    else if (advance) return MSG_ADVANCE;
    else              return MSG_MISSED;
  endfunction

  for (genvar w = 0; w < 3; w++) begin : watch
    logic [2:0] kind;

    assign kind = taken_kind(dut.channels[WATCHED[w]].tracker.take_start,
                             dut.channels[WATCHED[w]].tracker.take_command,
                             dut.channels[WATCHED[w]].tracker.take_update,
                             dut.channels[WATCHED[w]].tracker.take_advance);

    always @(posedge clk_smp) begin
      if (dut.channels[WATCHED[w]].tracker.take_command || dut.channels[WATCHED[w]].tracker.take_update
          || dut.channels[WATCHED[w]].tracker.take_advance || dut.channels[WATCHED[w]].tracker.take_missed
          || dut.channels[WATCHED[w]].tracker.take_missed_advance) begin
        $fwrite(commit_file_handle(), "%0d %08x %0d %08x\n", WATCHED[w],
                dut.channels[WATCHED[w]].tracker.sample_valid
                    ? dut.channels[WATCHED[w]].tracker.sample_count
                    : dut.channels[WATCHED[w]].tracker.sample_count - 32'd1,
                kind,
                carrier_word(kind, dut.channels[WATCHED[w]].tracker.carr_word,
                             dut.channels[WATCHED[w]].tracker.slot_word[0]));
      end
    end
  end

  // RUNNING FLAGS
  // Each flag on clk_sys62 must follow its own channel's flag once that has
  // held for three clk_sys62 edges, outside the clk_sys62 reset.
  logic [NUM_CHANNELS-1:0] own_running;
  logic [NUM_CHANNELS-1:0] own_delayed [3];
  logic [2:0]              reset_delayed = '1;
  int                      running_edges = 0, running_errors = 0;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : own_flags
    assign own_running[c] = dut.channels[c].tracker.running;
  end

  always @(posedge clk_sys62) begin
    logic [NUM_CHANNELS-1:0] previous;
    previous         = own_delayed[0];
    own_delayed[0]  <= own_running;
    own_delayed[1]  <= own_delayed[0];
    own_delayed[2]  <= own_delayed[1];
    reset_delayed   <= {reset_delayed[1:0], rst_sys62};
    running_edges   <= running_edges + $countones(own_running ^ previous);
    if (!rst_sys62 && reset_delayed == '0 && own_delayed[0] == own_delayed[1] && own_delayed[1] == own_delayed[2]
        && channel_running != own_delayed[2] && running_errors < 10) begin
      $display("Error: running flags %06x on clk_sys62, channels' own flags %06x", channel_running,
               own_delayed[2]);
      running_errors <= running_errors + 1;
    end
  end

  final $display("running flags: %0d edges of the channels' own flags", running_edges);

  // DUMP BUFFER READER
  int stream_file;
  int random_state = 7;
  int quiet = 0;

  initial stream_file = 0;

  always @(negedge clk_sys62) begin
    if (stream_file == 0) stream_file = $fopen({folder, "/stream.txt"}, "w");
    random_state = random_state * 1103515245 + 12345;
    dbuf_ready = ((random_state >>> 16) & 7) < 5;
    // the reader pauses ahead of a lone reset, so the buffer is loaded when it
    // hits, and takes no word on the edge that starts a clk_sys62 reset, which
    // the buffer never hands over
    if ((sys62_reset_at >= 0 && !sys62_reset_done && current_slot > sys62_reset_at - 25000)
        || (smp_reset_at >= 0 && !smp_reset_done && current_slot > smp_reset_at - 25000) || rst_sys62)
      dbuf_ready = 1'b0;
    if (dbuf_valid && dbuf_ready) begin
      $fwrite(stream_file, "%08x\n", dbuf_data);
      quiet = 0;
    end else begin
      quiet = quiet + 1;
    end
    if (next_slot >= total + EXTRA && quiet > 4000) begin
      $fclose(stream_file);
      if (commit_file != 0) $fclose(commit_file);
      $finish;
    end
  end

endmodule

`timescale 1ns / 1ps

// Dump read-out with stub channels through random holds, releases and buffer stalls.
module tb_release;
  import chorus_pkg::*;

  localparam int CHANNELS = 24;
  localparam int STAGES   = 9;
  localparam int RELEASE_LATENCY = 20;     // cycles from the report to the release sample
  localparam int ROOM     = 64;            // free buffer words the read-out needs to start a frame
  localparam int TIC_LATCHES = 16;         // TIC latches of a channel, as deep as the read-out's TIC queue

  int     seed = 1;
  int     period = 500;                    // samples between TICs
  int     cycles = 2_000_000;
  int     hold_rate = 2000;                // mean valid samples between holds
  int     hold_min = 34;                   // fewest held cycles
  int     short_gap = 30;                  // percent of holds that follow a release closely
  int     stall_rate = 60000;              // mean cycles between buffer stalls
  int     drain_divider = 3;
  int     dump_min = 20, dump_span = 400;
  int     max_advance = 3000;
  longint start_count = 0;
  int     window = 0;                      // every hold in the window after a TIC, see the generator
  int     chain = 0;                       // percent of window holds in the window of the hold before
  int     burst = 0;                       // runs of 1 to 3 valid samples, each with a TIC, after a window hold
  int     gap_min = 1;                     // valid samples of the shortest run after a release
  int     run_toggle = 0;                  // mean valid samples between a channel's starts and stops
  int     no_loss = 0;                     // a TIC lost at the source is a failure

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4.167 clk = ~clk;

  // RANDOM
  longint unsigned lcg;

  function automatic int unsigned random_below(input int unsigned n);
    lcg = lcg * 64'd6364136223846793005 + 64'd1442695040888963407;
    return n == 0 ? 0 : int'((lcg >> 33) % 64'(n));
  endfunction

  // SAMPLE STREAM AT THE BLANKER OUTPUT
  logic        smp_valid = 1'b1;
  logic [47:0] smp_count = '0;
  logic        smp_tic = 1'b0;
  logic        tics_on = 1'b1;
  longint      smp_index = 0;              // valid samples so far
  longint      tic_index = -100;           // valid samples up to the last TIC sample
  longint      count_of [longint];         // count of each valid sample

  typedef struct { longint v; longint advance; } release_t;
  release_t releases [$];
  int       holds = 0;
  int       window_holds = 0;              // V at most 8 valid samples after a TIC, next TIC at most 40 after R

  logic [31:0] report_frozen = '0, report_advance = '0;
  logic        release_full;

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 30) $display("FAIL %s", what);
  endtask

  // SOURCE STAGE, WITH THE CHANNEL ARRAY'S TIC GATE
  logic        tic_open, tic_open_released, source_tic, tic_lost, source_release, source_valid;
  logic        tic_passes;
  logic [47:0] source_count;
  longint      source_index;
  longint      source_tics [$];            // TIC samples that reached the source

  always_ff @(posedge clk) begin
    source_count <= smp_count;
    source_valid <= smp_valid;
    source_index <= smp_index;
  end

  tic_gate gate (
      .clk               (clk),
      .rst               (rst),
      .smp_tic           (smp_tic),
      .smp_valid         (smp_valid),
      .tic_open          (tic_open),
      .tic_open_released (tic_open_released),
      .tic_passes        (tic_passes),
      .source_tic        (source_tic),
      .tic_lost          (tic_lost),
      .source_release    (source_release)
  );

  // FAN-OUT TO THE LEAVES
  logic   regional_valid, regional_tic, leaf_valid, leaf_tic;
  longint regional_index, leaf_index;
  logic   valid_regional, leaf_release;

  always_ff @(posedge clk) begin
    regional_valid <= source_valid;
    regional_tic   <= source_tic;
    regional_index <= source_index;
    leaf_valid     <= regional_valid;
    leaf_tic       <= regional_tic;
    leaf_index     <= regional_index;
  end

  // The mark goes on the last valid sample before a hold.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_regional <= 1'b1;
      leaf_release   <= 1'b0;
    end else begin
      valid_regional <= source_valid;
      leaf_release   <= valid_regional && !source_valid;
    end
  end

  // STUB CHANNELS
  // Each channel ends a dump every few hundred valid samples and latches it
  // if its latch is free. Word 2 of a dump frame is the boundary count. A
  // running channel takes each TIC into a queue of TIC_LATCHES latches, as
  // the channel does, and the first word of its TIC frame carries bits 15:0
  // of the count of the TIC at the head of that queue.
  logic [CHANNELS-1:0] read_start, read_tic, dump_event, tic_event;
  logic [31:0]         read_word [CHANNELS];
  int                  dump_period [CHANNELS];
  int                  dump_offset [CHANNELS];
  int                  lost_dumps = 0;
  logic [CHANNELS-1:0] tic_takers [longint];   // channels that took each TIC
  int                  most_latched = 0;        // most TIC latches of one channel in use

  for (genvar c = 0; c < CHANNELS; c++) begin : stubs
    logic        pipe_tic [STAGES+1];
    logic        pipe_last [STAGES+1];
    longint      pipe_index [STAGES+1];
    logic        dump_full, reading_tic;
    int          step;
    logic [31:0] latch_count;
    int          dump_number;
    logic        running;
    logic [15:0] tic_latch [TIC_LATCHES];
    logic [15:0] tic_word;
    int          tic_write, tic_read, latched;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        for (int k = 1; k <= STAGES; k++) begin
          pipe_tic[k]  <= 1'b0;
          pipe_last[k] <= 1'b0;
        end
        dump_event[c] <= 1'b0;
        tic_event[c]  <= 1'b0;
        dump_full     <= 1'b0;
        step          <= 0;
        read_word[c]  <= '0;
        dump_number   <= 0;
        running       <= 1'b1;
        tic_write     <= 0;
        tic_read      <= 0;
        latched       = 0;
      end else begin
        if (leaf_valid && run_toggle > 0 && random_below(run_toggle) == 0) running <= !running;

        // TIC latch queue
        if (leaf_valid && leaf_tic && running) begin
          if (latched == TIC_LATCHES)
            fail($sformatf("channel %0d takes TIC %0d with all %0d TIC latches unread", c, count_of[leaf_index],
                           TIC_LATCHES));
          tic_latch[tic_write] <= 16'(count_of[leaf_index]);
          tic_write            <= (tic_write + 1) % TIC_LATCHES;
          latched++;
          if (latched > most_latched) most_latched = latched;
          tic_takers[count_of[leaf_index]] = tic_takers[count_of[leaf_index]] | (CHANNELS'(1) << c);
        end
        if (read_start[c] && read_tic[c]) begin
          if (latched == 0) fail($sformatf("channel %0d reads a TIC latch with none taken", c));
          tic_word <= tic_latch[tic_read];
          tic_read <= (tic_read + 1) % TIC_LATCHES;
          latched--;
        end

        if (leaf_valid) begin
          pipe_tic[1]   <= leaf_tic && running;
          pipe_last[1]  <= ((leaf_index + 1 - longint'(dump_offset[c])) % longint'(dump_period[c])) == 0;
          pipe_index[1] <= leaf_index;
          for (int k = 2; k <= STAGES; k++) begin
            pipe_tic[k]   <= pipe_tic[k-1];
            pipe_last[k]  <= pipe_last[k-1];
            pipe_index[k] <= pipe_index[k-1];
          end
        end

        tic_event[c]  <= leaf_valid && pipe_tic[STAGES];
        dump_event[c] <= 1'b0;
        if (leaf_valid && pipe_last[STAGES]) begin
          if (!dump_full) begin
            dump_event[c] <= 1'b1;
            dump_full     <= 1'b1;
            latch_count   <= 32'(count_of[pipe_index[STAGES] + 1]);
            dump_number   <= dump_number + 1;
          end else begin
            lost_dumps++;
          end
        end

        if (read_start[c]) begin
          step        <= 1;
          reading_tic <= read_tic[c];
        end else if (step != 0) begin
          step <= step == (reading_tic ? TIC_FRAME_WORDS : DUMP_WORDS) ? 0 : step + 1;
          if (!reading_tic && step == DUMP_WORDS) dump_full <= 1'b0;
        end

        if (step == 0)                      read_word[c] <= '0;
        else if (step == 1 && reading_tic)  read_word[c] <= {16'd0, tic_word};
        else if (step == 1)                 read_word[c] <= {16'd0, 8'(dump_number), 8'(c)};
        else if (step == 2 && !reading_tic) read_word[c] <= latch_count;
        else                                read_word[c] <= {4'd0, 8'(c), 20'(step)};
      end
    end
  end

  // READ-OUT
  logic        fifo_write, fifo_last;
  logic [31:0] fifo_data;
  logic [11:0] fifo_free;

  dump_readout #(.CHANNELS(CHANNELS), .REGIONS(5), .ROOM(ROOM), .STAGES(STAGES)) dut (
      .clk            (clk),
      .rst            (rst),
      .source_tic     (source_tic),
      .tic_lost       (tic_lost),
      .source_count   (source_count),
      .tic_open       (tic_open),
      .tic_open_released (tic_open_released),
      .leaf_tic       (leaf_tic),
      .leaf_valid     (leaf_valid),
      .source_release (source_release),
      .leaf_release   (leaf_release),
      .report_frozen  (report_frozen),
      .report_advance (report_advance),
      .release_full   (release_full),
      .read_start     (read_start),
      .read_tic       (read_tic),
      .read_word      (read_word),
      .dump_event     (dump_event),
      .tic_event      (tic_event),
      .fifo_write     (fifo_write),
      .fifo_last      (fifo_last),
      .fifo_data      (fifo_data),
      .fifo_free      (fifo_free)
  );

  // BUFFER AND ITS READER
  // The reader takes one word every drain_divider cycles and now and then
  // stalls for up to 150,000 cycles, so frames back up into the channels.
  int     occupancy = 0;
  int     stall_left = 0;
  longint cycle = 0;
  int     max_reports = 0;

  assign fifo_free = 12'(2048 - occupancy);

  // FRAMES AS WRITTEN
  typedef struct { int kind; int channel; longint count; longint v; longint advance; int words; int latched; } frame_t;
  frame_t      frames [$];
  logic [31:0] words [$];

  // TICS OWED
  // A TIC is owed from the cycle it passes the source until its last TIC
  // frame is written, and for DONE_SLACK cycles more, because the gate
  // reopens a cycle or two after that frame. A TIC may be lost only while
  // the read-out is behind: a TIC is owed, and since the oldest owed TIC
  // passed the buffer has lacked room or a channel has lost a dump. A TIC
  // that meets a TIC owed from before the last release is in the window
  // that the gate must let through. A TIC that no channel took is done
  // with its marker.
  localparam int DONE_SLACK = 3;

  typedef struct { longint count; longint cycle; int lost_dumps; } owed_t;
  owed_t  owed [$];
  owed_t  last_done = '{-1, -1, 0};
  longint done_cycle = -100;
  longint short_cycle = -1;                // last cycle with fewer than ROOM words free
  longint open_marker = -1;                // marker whose TIC frames are being written
  int     open_tics = 0;                   // TIC frames of the open marker still to come
  int     lost_behind = 0;
  int     lost_tics = 0;
  int     window_reached = 0, window_passed = 0;
  longint window_tics [$];
  int     three_owed = 0, most_owed = 0;   // times three TICs became owed, most owed at once

  task automatic tic_frames_done(input longint count);
    if (owed.size() == 0 || owed[0].count != count)
      fail($sformatf("TIC frames of %0d done, oldest TIC owed %0d", count, owed.size() > 0 ? owed[0].count : -1));
    else begin
      last_done  = owed.pop_front();
      done_cycle = cycle;
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      cycle++;
      if (int'(dut.report_count) > max_reports) max_reports = int'(dut.report_count);
      if (fifo_free < 12'(ROOM)) short_cycle = cycle;

      // outcome at the gate of the sample presented a cycle ago
      if (source_tic) begin
        owed.push_back('{longint'(source_count), cycle, lost_dumps});
        if (window_tics.size() > 0 && window_tics[$] == longint'(source_count)) window_passed++;
        if (owed.size() == 3) three_owed++;
        if (owed.size() > most_owed) most_owed = owed.size();
      end
      if (tic_lost) begin
        owed_t oldest;
        oldest = owed.size() > 0 ? owed[0] : last_done;
        if (owed.size() == 0 && cycle - done_cycle > DONE_SLACK)
          fail($sformatf("TIC %0d lost with no TIC owed", source_count));
        else if (short_cycle < oldest.cycle && lost_dumps == oldest.lost_dumps)
          fail($sformatf("TIC %0d lost with %0d TIC(s) owed from %0d, no short buffer or lost dump since (last R %0d)",
                         source_count, owed.size(), oldest.count,
                         releases.size() > 0 ? releases[$].v + releases[$].advance + 1 : -1));
        else
          lost_behind++;
      end

      // sample at the source now
      if (smp_tic && smp_valid && !tic_passes) begin
        lost_tics++;
        if (no_loss != 0)
          fail($sformatf("TIC %0d lost at the source with %0d TICs owed and %0d words in the buffer", smp_count,
                         owed.size(), occupancy));
      end
      if (smp_tic && smp_valid) begin
        source_tics.push_back(longint'(smp_count));
        if (owed.size() > 0 && releases.size() > 0 && owed[$].count <= releases[$].v) begin
          window_reached++;
          window_tics.push_back(longint'(smp_count));
        end
      end

      if (fifo_write) begin
        words.push_back(fifo_data);
        if (fifo_last) begin
          frame_t f;
          f.kind    = int'(words[0][31:28]);
          f.channel = int'(words[0][27:23]);
          f.words   = words.size();
          f.latched = int'(words[0][15:0]);
          f.count   = longint'({words[2][15:0], words[1]});
          f.v       = longint'(words[1]);
          f.advance = longint'(words[2]);
          frames.push_back(f);
          words = {};

          if (f.kind == int'(REC_MARKER)) begin
            open_marker = f.count;
            open_tics   = tic_takers.exists(f.count) ? $countones(tic_takers[f.count]) : 0;
            if (open_tics == 0) tic_frames_done(f.count);
          end
          if (f.kind == int'(REC_TIC) && f.count == open_marker && open_tics > 0) begin
            open_tics--;
            if (open_tics == 0) tic_frames_done(f.count);
          end
        end
      end

      if (stall_left > 0) stall_left--;
      else if (stall_rate > 0 && random_below(stall_rate) == 0) stall_left = 2000 + random_below(150000);
      occupancy = occupancy + (fifo_write ? 1 : 0);
      if (stall_left == 0 && occupancy > 0 && cycle % longint'(drain_divider) == 0) occupancy--;
      if (occupancy > 2048) begin
        $display("FAIL buffer overflow");
        $finish;
      end
    end
  end

  // STREAM GENERATOR
  task automatic next_sample(inout longint next_count);
    smp_valid = 1'b1;
    smp_count = 48'(next_count);
    smp_tic   = tics_on && next_count % longint'(period) == 0;
    smp_index = smp_index + 1;
    if (smp_tic) tic_index = smp_index;
    count_of[smp_index] = next_count;
    next_count++;
  endtask

  initial begin
    longint next_count, v;
    int     gap;
    int     burst_left, short_run;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("hold_rate=%d", hold_rate));
    void'($value$plusargs("hold_min=%d", hold_min));
    void'($value$plusargs("short_gap=%d", short_gap));
    void'($value$plusargs("stall_rate=%d", stall_rate));
    void'($value$plusargs("drain_divider=%d", drain_divider));
    void'($value$plusargs("max_advance=%d", max_advance));
    void'($value$plusargs("start=%d", start_count));
    void'($value$plusargs("dump_min=%d", dump_min));
    void'($value$plusargs("dump_span=%d", dump_span));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("chain=%d", chain));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("gap_min=%d", gap_min));
    void'($value$plusargs("run_toggle=%d", run_toggle));
    void'($value$plusargs("no_loss=%d", no_loss));
    lcg = 64'(seed) * 64'd2654435761 + 64'd12345;
    for (int c = 0; c < CHANNELS; c++) begin
      dump_period[c] = dump_min + int'(random_below(dump_span));
      dump_offset[c] = int'(random_below(dump_period[c]));
    end

    next_count = start_count;
    burst_left = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    gap = 200 + int'(random_below(2 * hold_rate));
    if (window != 0) gap = int'((next_count / period + 2) * period - next_count) + int'(random_below(9)) + 1;
    while (cycle < longint'(cycles)) begin
      @(negedge clk);
      if (gap == 0) begin
        int     held, advance, waited;
        longint after_tic, next_tic;

        // hold, then wait as the hold unit does while the report queue is full
        holds++;
        smp_valid = 1'b0;
        smp_tic   = 1'b0;
        held = hold_min + int'(random_below(random_below(4) == 0 ? 3000 : 200));
        repeat (held) @(negedge clk);
        waited = 0;
        while (release_full) begin
          @(negedge clk);
          waited++;
          if (waited > 3_000_000) begin
            $display("FAIL hold never released: release_full stuck, %0d reports, phase %0d",
                     dut.report_count, dut.phase);
            $finish;
          end
        end

        // ADVANCE puts R on a TIC in about one release of four. In a
        // window run it puts the first TIC after R 0 to 40 samples on. A
        // window hold is followed by burst short runs, each with R up to two
        // samples before a TIC so that the run holds it.
        short_run = 0;
        if (window != 0 && burst_left > 0) begin
          longint r;
          short_run = 1 + int'(random_below(3));
          r = (v / period + 1) * period - longint'(random_below(short_run));
          if (r <= v) r += period;
          advance = int'(r - v - 1);
          burst_left--;
        end else if (window != 0) begin
          longint r;
          r = (v / period + 1 + longint'(random_below(3))) * period - longint'(random_below(41));
          if (r <= v) r += period;
          advance = int'(r - v - 1);
          burst_left = burst;
        end else begin
          case (random_below(4))
            0: advance = 0;
            1: begin
              longint r;
              r = ((v + 1 + longint'(random_below(max_advance))) / period + 1) * period;
              advance = int'(r - v - 1);
            end
            default: advance = int'(random_below(max_advance));
          endcase
        end
        after_tic = smp_index - tic_index;
        next_tic  = (v + 1 + longint'(advance) + period - 1) / period * period;
        if (after_tic <= 8 && next_tic - (v + 1 + longint'(advance)) <= 40) window_holds++;
        report_frozen  = 32'(v);
        report_advance = 32'(advance);
        releases.push_back('{v, longint'(advance)});
        repeat (RELEASE_LATENCY) @(negedge clk);

        next_count = v + 1 + longint'(advance);
        if (short_run > 0) begin
          gap = short_run;
        end else if (window != 0) begin
          // The next hold comes 0 to 8 valid samples after a later TIC, or
          // after the first TIC from R on, while the TIC before this hold
          // may still be owed.
          if (random_below(100) >= chain) next_tic += period * longint'(1 + random_below(3));
          gap = int'(next_tic - next_count) + int'(random_below(9)) + 1;
        end else begin
          if (random_below(100) < short_gap) gap = gap_min + int'(random_below(random_below(2) == 0 ? 3 : 40));
          else                               gap = 50 + int'(random_below(2 * hold_rate));

          // Ending the next run on a TIC sample puts the TIC on V, the
          // case where its frames wait through the hold.
          if (random_below(5) == 0) begin
            longint t;
            t = ((next_count + 1) / period + 1) * period;
            if (t - next_count + 1 < 4 * hold_rate) gap = int'(t - next_count + 1);
          end
        end
      end
      v = next_count;
      next_sample(next_count);
      gap--;
    end

    // drain with no holds and no stalls, and no TICs at the end
    stall_rate = 0;
    stall_left = 0;
    repeat (300000) begin
      @(negedge clk);
      if (cycle >= longint'(cycles) + 250_000) tics_on = 1'b0;
      next_sample(next_count);
    end
    check_all();
    $finish;
  end

  // CHECKS
  // Every frame of a count up to V comes before that release's frame and
  // every frame from R on after it. A marker is followed by one TIC frame
  // from each channel that took the TIC, all with the marker's count and
  // latch, before any other frame.
  // A window run keeps the buffer from filling, so every TIC at the source
  // must have its marker.

  task automatic check_all();
    int     releases_seen = 0;
    longint low = -1;                      // R of the last release frame
    longint last_marker = -1;
    logic [CHANNELS-1:0] tic_channels = '0;
    logic [CHANNELS-1:0] takers = '0;
    longint last_dump [CHANNELS];
    int     dump_frames = 0, tic_frames = 0, marker_frames = 0;

    for (int c = 0; c < CHANNELS; c++) last_dump[c] = -1;
    for (int i = 0; i < frames.size(); i++) begin
      frame_t f;
      longint high;

      f = frames[i];
      high = releases_seen < releases.size() ? releases[releases_seen].v : 64'h7fff_ffff_ffff;
      case (f.kind)
        int'(REC_RELEASE): begin
          if (releases_seen >= releases.size()) begin
            fail($sformatf("frame %0d: release frame with no release", i));
          end else if (f.v != (releases[releases_seen].v & 64'hffff_ffff) ||
                       f.advance != releases[releases_seen].advance) begin
            fail($sformatf("frame %0d: release frame V %0d ADVANCE %0d, expected V %0d ADVANCE %0d", i, f.v,
                           f.advance, releases[releases_seen].v, releases[releases_seen].advance));
          end else begin
            low = releases[releases_seen].v + releases[releases_seen].advance + 1;
          end
          if (f.words != RELEASE_WORDS) fail($sformatf("frame %0d: release frame of %0d words", i, f.words));
          if (last_marker >= 0 && tic_channels != takers)
            fail($sformatf("frame %0d: release frame inside the TIC frames of %0d", i, last_marker));
          releases_seen++;
        end

        int'(REC_DUMP): begin
          dump_frames++;
          if (f.count < low || f.count > high)
            fail($sformatf("frame %0d: dump of channel %0d, boundary %0d outside [%0d, %0d] (release %0d)", i,
                           f.channel, f.count, low, high, releases_seen));
          if (f.count <= last_dump[f.channel])
            fail($sformatf("frame %0d: dump of channel %0d out of order", i, f.channel));
          last_dump[f.channel] = f.count;
          if (last_marker >= 0 && tic_channels != takers)
            fail($sformatf("frame %0d: dump inside the TIC frames of %0d", i, last_marker));
          if (last_marker >= 0 && f.count <= last_marker)
            fail($sformatf("frame %0d: dump of channel %0d, boundary %0d after the marker of %0d", i, f.channel,
                           f.count, last_marker));
          for (int j = i + 1; j < frames.size(); j++) begin
            if (frames[j].kind == int'(REC_MARKER)) begin
              if (frames[j].count < f.count)
                fail($sformatf("frame %0d: dump of channel %0d, boundary %0d before the marker of %0d", i,
                               f.channel, f.count, frames[j].count));
              break;
            end
          end
        end

        int'(REC_MARKER): begin
          int between;

          marker_frames++;
          between = 0;
          foreach (source_tics[k])
            if (source_tics[k] > last_marker && source_tics[k] < f.count) between++;
          if (last_marker >= 0 && between != int'(f.advance[31:16]))
            fail($sformatf("frame %0d: marker %0d reports %0d lost, %0d TICs since %0d", i, f.count,
                           f.advance[31:16], between, last_marker));
          if (f.count < low || f.count > high)
            fail($sformatf("frame %0d: marker %0d outside [%0d, %0d]", i, f.count, low, high));
          if (last_marker >= 0 && tic_channels != takers)
            fail($sformatf("frame %0d: marker inside the TIC frames of %0d", i, last_marker));
          last_marker = f.count;
          tic_channels = '0;
          takers = tic_takers.exists(f.count) ? tic_takers[f.count] : '0;
        end

        int'(REC_TIC): begin
          tic_frames++;
          if (f.count != last_marker)
            fail($sformatf("frame %0d: TIC frame of channel %0d has count %0d under marker %0d", i, f.channel,
                           f.count, last_marker));
          if (f.channel >= CHANNELS || tic_channels[f.channel])
            fail($sformatf("frame %0d: second TIC frame of channel %0d under marker %0d", i, f.channel,
                           last_marker));
          else
            tic_channels[f.channel] = 1'b1;
          if (f.channel < CHANNELS && !takers[f.channel])
            fail($sformatf("frame %0d: TIC frame of channel %0d, which did not take TIC %0d", i, f.channel,
                           last_marker));
          if (f.latched != int'(last_marker[15:0]))
            fail($sformatf("frame %0d: TIC frame of channel %0d reads the latch of TIC ...%0d under marker %0d", i,
                           f.channel, f.latched, last_marker));
          if (f.count < low || f.count > high)
            fail($sformatf("frame %0d: TIC %0d outside [%0d, %0d]", i, f.count, low, high));
        end

        default: fail($sformatf("frame %0d: type %0d", i, f.kind));
      endcase
    end

    if (releases_seen != releases.size())
      fail($sformatf("%0d release frames for %0d releases", releases_seen, releases.size()));
    if (dut.report_count != 0) fail($sformatf("%0d reports left", dut.report_count));
    if (marker_frames == 0 || releases_seen == 0) fail("no marker or no release frame in the run");
    if (owed.size() != 0) fail($sformatf("TIC %0d passed the source and its frames never came", owed[0].count));
    if (window_reached == 0) fail("no TIC met a TIC owed from before a release");
    if (window != 0 && short_cycle >= 0) fail($sformatf("window run: the buffer was short at cycle %0d", short_cycle));
    if (window != 0 && lost_dumps != 0) fail($sformatf("window run: %0d dumps lost in the channels", lost_dumps));
    if (window != 0 && marker_frames != source_tics.size())
      fail($sformatf("window run: %0d markers for %0d TICs at the source", marker_frames, source_tics.size()));
    if (burst != 0 && three_owed == 0) fail("burst run: three TICs never owed at once");
    $display("seed %0d: %0d holds, %0d release frames, %0d dumps (%0d lost), %0d markers, %0d TIC frames, %0d TICs lost, max reports %0d",
             seed, holds, releases_seen, dump_frames, lost_dumps, marker_frames, tic_frames, lost_tics, max_reports);
    $display("seed %0d: %0d holds in the window, %0d TICs met an owed TIC from before a release and %0d passed, %0d TICs lost behind",
             seed, window_holds, window_reached, window_passed, lost_behind);
    $display("seed %0d: three TICs owed %0d times, at most %0d owed, at most %0d TIC latches of a channel in use",
             seed, three_owed, most_owed, most_latched);
    $display("%0d failures", failures);
  endtask

endmodule

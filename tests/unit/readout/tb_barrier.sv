`timescale 1ns / 1ps

// Read-out barrier scheduler with stub channels that start and stop, keep TIC latch queues and see resets.
module tb_barrier;
  import chorus_pkg::*;

  localparam int CHANNELS = 24;
  localparam int STAGES   = 9;
  localparam int RELEASE_LATENCY = 20;
  localparam int ROOM     = 64;

  int     seed = 1;
  int     period = 1000;
  int     cycles = 1_000_000;
  int     hold_min = 512;
  int     stall_rate = 0;
  int     stall_max = 150000;
  int     drain_divider = 1;
  int     dump_min = 2000, dump_span = 2000;
  int     toggle_rate = 4000;                // mean valid samples between start/stop of one channel
  int     all_stop = 0;                      // percent of TICs with every channel stopped
  int     chain = 50;                        // percent of holds whose next run holds a TIC and ends just after it
  int     chain_length = 3;                  // most valid samples in a chained run
  int     ignore_full = 0;                   // release holds while release_full, to reach 16 owed TICs
  int     release_cap = 15;                  // with ignore_full, most reports waiting
  int     reset_rate = 0;                    // mean valid samples between clk_smp resets, 0 none
  int     long_gap = 3;                      // periods between unchained holds, at most
  int     tic_on_r = 0;                      // chained holds put the TIC on R and end the run there

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4.167 clk = ~clk;

  longint unsigned lcg;

  function automatic int unsigned random_below(input int unsigned n);
    lcg = lcg * 64'd6364136223846793005 + 64'd1442695040888963407;
    return n == 0 ? 0 : int'((lcg >> 33) % 64'(n));
  endfunction

  // SAMPLE STREAM
  logic                smp_valid = 1'b1;
  logic [47:0]         smp_count = '0;
  logic                smp_tic = 1'b0;
  logic [CHANNELS-1:0] smp_running = '1;
  logic                tics_on = 1'b1;
  longint              smp_index = 0;
  longint              count_of [longint];
  logic [CHANNELS-1:0] set_of [longint];   // channels running at each TIC count
  int                  segment = 0;

  typedef struct { longint v; longint advance; int segment; } release_t;
  release_t releases [$];
  int       holds = 0, chained = 0, reset_count = 0;

  logic [31:0] report_frozen = '0, report_advance = '0;
  logic        release_full;

  // SOURCE STAGE, WITH THE CHANNEL ARRAY'S TIC GATE
  logic        tic_open, tic_open_released, source_tic, tic_lost, source_release, source_valid;
  logic        tic_passes;
  logic [47:0] source_count;
  longint      source_index;
  logic [CHANNELS-1:0] source_running;
  longint      source_tics [$];
  int          source_tic_segment [$];

  always_ff @(posedge clk) begin
    source_count   <= smp_count;
    source_valid   <= smp_valid;
    source_index   <= smp_index;
    source_running <= smp_running;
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

  // FAN-OUT
  logic   regional_valid, regional_tic, leaf_valid, leaf_tic;
  longint regional_index, leaf_index;
  logic [CHANNELS-1:0] regional_running, leaf_running;
  logic   valid_regional, leaf_release;

  always_ff @(posedge clk) begin
    regional_valid   <= source_valid;
    regional_tic     <= source_tic;
    regional_index   <= source_index;
    regional_running <= source_running;
    leaf_valid       <= regional_valid;
    leaf_tic         <= regional_tic;
    leaf_index       <= regional_index;
    leaf_running     <= regional_running;
  end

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
  // Stage 0 decides as rtl/channel.sv does: a TIC is taken and a dump is
  // latched only while the channel runs, a dump only with its latch free.
  // TIC latches are a queue of 16 holding the low count bits of the TIC.
  logic [CHANNELS-1:0] read_start, read_tic, dump_event, tic_event;
  logic [31:0]         read_word [CHANNELS];
  int                  dump_period [CHANNELS];
  int                  dump_offset [CHANNELS];
  int                  lost_dumps = 0;
  int                  queue_errors = 0;

  for (genvar c = 0; c < CHANNELS; c++) begin : stubs
    logic        pipe_tic [STAGES+1];
    logic        pipe_accept [STAGES+1];
    longint      pipe_index [STAGES+1];
    logic        dump_full, reading_tic;
    int          step;
    logic [31:0] latch_count;
    longint      latch_index;
    logic [15:0] tic_queue [16];
    logic [3:0]  tic_write, tic_read;
    int          tic_level;
    logic [15:0] tic_word;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        for (int k = 1; k <= STAGES; k++) begin
          pipe_tic[k]    <= 1'b0;
          pipe_accept[k] <= 1'b0;
        end
        dump_event[c] <= 1'b0;
        tic_event[c]  <= 1'b0;
        dump_full     <= 1'b0;
        step          <= 0;
        read_word[c]  <= '0;
        tic_write     <= '0;
        tic_read      <= '0;
        tic_level     = 0;
      end else begin
        if (leaf_valid) begin
          logic last, take;
          last = leaf_running[c] && leaf_index > 0 &&
                 ((leaf_index + 1 - longint'(dump_offset[c])) % longint'(dump_period[c])) == 0;
          take = leaf_tic && leaf_running[c];
          if (last && dump_full) lost_dumps++;
          if (last && !dump_full) dump_full <= 1'b1;
          if (take) begin
            if (tic_level == 16) begin
              queue_errors++;
              $display("FAIL channel %0d takes a TIC with 16 latched", c);
            end
            tic_queue[tic_write] <= 16'(count_of[leaf_index]);
            tic_write <= tic_write + 4'd1;
            tic_level++;
          end
          pipe_tic[1]    <= take;
          pipe_accept[1] <= last && !dump_full;
          pipe_index[1]  <= leaf_index;
          for (int k = 2; k <= STAGES; k++) begin
            pipe_tic[k]    <= pipe_tic[k-1];
            pipe_accept[k] <= pipe_accept[k-1];
            pipe_index[k]  <= pipe_index[k-1];
          end
        end

        tic_event[c]  <= leaf_valid && pipe_tic[STAGES];
        dump_event[c] <= leaf_valid && pipe_accept[STAGES];
        if (leaf_valid && pipe_accept[STAGES]) begin
          latch_count <= 32'(count_of[pipe_index[STAGES] + 1]);
          latch_index <= pipe_index[STAGES];
        end

        if (read_start[c]) begin
          step        <= 1;
          reading_tic <= read_tic[c];
          if (read_tic[c]) begin
            if (tic_level == 0) begin
              queue_errors++;
              $display("FAIL channel %0d reads a TIC frame with no TIC latched", c);
            end
            tic_word  <= tic_queue[tic_read];
            tic_read  <= tic_read + 4'd1;
            tic_level--;
          end
        end else if (step != 0) begin
          step <= step == (reading_tic ? TIC_FRAME_WORDS : DUMP_WORDS) ? 0 : step + 1;
          if (!reading_tic && step == DUMP_WORDS) dump_full <= 1'b0;
        end

        if (step == 0)                      read_word[c] <= '0;
        else if (step == 1 && reading_tic)  read_word[c] <= {16'd0, tic_word};
        else if (step == 1)                 read_word[c] <= {16'd0, 8'd0, 8'(c)};
        else if (step == 2 && !reading_tic) read_word[c] <= latch_count;
        else if (step == 4 && !reading_tic) read_word[c] <= {4'd0, 28'(latch_index)};
        else if (!reading_tic)              read_word[c] <= {4'd0, 8'(c), 20'(step)};
        else                                read_word[c] <= '0;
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

  // BUFFER
  int     occupancy = 0;
  int     stall_left = 0;
  longint cycle = 0;
  int     max_reports = 0, max_owed = 0, max_barriers = 0;
  int     passed_at_15 = 0, lost_at_16 = 0;
  longint pass_cycles [$];
  longint short_cycle = -1, last_pass = -1, last_release = -1;
  int     lost_claim = 0, lost_total = 0, lost_dumps_at_pass [$];

  assign fifo_free = 12'(2048 - occupancy);

  typedef struct { int kind; int channel; longint count; longint v; longint advance; int words; longint index;
                   logic [15:0] header; int segment; } frame_t;
  frame_t      frames [$];
  logic [31:0] words [$];

  always @(posedge clk) begin
    if (rst) begin
      words = {};
      pass_cycles = {};
      lost_dumps_at_pass = {};
    end else begin
      cycle++;
      if (int'(dut.report_count) > max_reports) max_reports = int'(dut.report_count);
      if (int'($countones(dut.owed)) > max_owed) max_owed = int'($countones(dut.owed));
      if (int'(6'(dut.barriers_in - dut.barriers_out)) > max_barriers)
        max_barriers = int'(6'(dut.barriers_in - dut.barriers_out));
      if ($countones(dut.owed) > 16) begin
        $display("FAIL %0d TICs owed", $countones(dut.owed));
        queue_errors++;
      end
      if (source_tic && $countones(dut.owed) == 15) passed_at_15++;
      if (fifo_free < 12'(ROOM)) short_cycle = cycle;
      if (tic_lost) begin
        lost_total++;
        // with no release since the last TIC that passed, a loss needs a short buffer
        if (last_release < last_pass && pass_cycles.size() > 0 && short_cycle < pass_cycles[0] &&
            lost_dumps == lost_dumps_at_pass[0]) begin
          lost_claim++;
          if (lost_claim < 10)
            $display("FAIL TIC %0d lost at cycle %0d with %0d owed, no release since the TIC passed at %0d, buffer never short since %0d",
                     source_count, cycle, $countones(dut.owed), last_pass, pass_cycles[0]);
        end
      end
      if (source_tic) begin
        pass_cycles.push_back(cycle);
        lost_dumps_at_pass.push_back(lost_dumps);
        last_pass = cycle;
      end
      if (source_release) last_release = cycle;
      if (dut.tic_done) begin
        void'(pass_cycles.pop_front());
        void'(lost_dumps_at_pass.pop_front());
      end
      if (tic_lost && $countones(dut.owed) == 16) lost_at_16++;

      if (fifo_write) begin
        words.push_back(fifo_data);
        if (fifo_last) begin
          frame_t f;
          f.kind    = int'(words[0][31:28]);
          f.channel = int'(words[0][27:23]);
          f.words   = words.size();
          f.count   = longint'({words[2][15:0], words[1]});
          f.v       = longint'(words[1]);
          f.advance = longint'(words[2]);
          f.header  = words[0][15:0];
          f.index   = words.size() > 3 ? longint'(words[3][27:0]) : -1;
          f.segment = segment;
          frames.push_back(f);
          words = {};
        end
      end

      if (stall_left > 0) stall_left--;
      else if (stall_rate > 0 && random_below(stall_rate) == 0) stall_left = 2000 + random_below(stall_max);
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
    for (int c = 0; c < CHANNELS; c++)
      if (toggle_rate > 0 && random_below(toggle_rate) == 0) smp_running[c] = !smp_running[c];
    if (smp_tic) begin
      if (random_below(100) < all_stop) smp_running = '0;
      set_of[next_count] = smp_running;
      source_tics.push_back(next_count);
      source_tic_segment.push_back(segment);
    end
    smp_index = smp_index + 1;
    count_of[smp_index] = next_count;
    next_count++;
  endtask

  task automatic clock_reset();
    // a lone clk_smp reset between two valid samples
    @(negedge clk);
    rst = 1'b1;
    segment++;
    reset_count++;
    occupancy = 0;
    stall_left = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    longint next_count, v;
    int     gap;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("hold_min=%d", hold_min));
    void'($value$plusargs("stall_rate=%d", stall_rate));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("drain_divider=%d", drain_divider));
    void'($value$plusargs("dump_min=%d", dump_min));
    void'($value$plusargs("dump_span=%d", dump_span));
    void'($value$plusargs("toggle_rate=%d", toggle_rate));
    void'($value$plusargs("all_stop=%d", all_stop));
    void'($value$plusargs("chain=%d", chain));
    void'($value$plusargs("chain_length=%d", chain_length));
    void'($value$plusargs("ignore_full=%d", ignore_full));
    void'($value$plusargs("release_cap=%d", release_cap));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    void'($value$plusargs("long_gap=%d", long_gap));
    void'($value$plusargs("tic_on_r=%d", tic_on_r));
    lcg = 64'(seed) * 64'd2654435761 + 64'd12345;
    for (int c = 0; c < CHANNELS; c++) begin
      dump_period[c] = dump_min + int'(random_below(dump_span));
      dump_offset[c] = int'(random_below(dump_period[c]));
    end

    next_count = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    gap = period + int'(random_below(9)) + 1;
    while (cycle < longint'(cycles)) begin
      @(negedge clk);
      if (reset_rate > 0 && random_below(reset_rate) == 0) begin
        clock_reset();
        @(negedge clk);
      end
      if (gap == 0) begin
        int     held, advance, waited;
        longint r, first_tic;

        holds++;
        smp_valid = 1'b0;
        smp_tic   = 1'b0;
        held = hold_min + int'(random_below(random_below(4) == 0 ? 3000 : 200));
        repeat (held) @(negedge clk);
        if (reset_rate > 0 && random_below(8) == 0) begin
          // a clk_smp reset ends the hold with no report and no release
          clock_reset();
          gap = 1 + int'(random_below(3 * period));
          v = next_count;
          next_sample(next_count);
          gap--;
          continue;
        end
        waited = 0;
        while (ignore_full == 0 ? release_full : int'(dut.report_count) >= release_cap) begin
          @(negedge clk);
          waited++;
          if (waited > 5_000_000) begin
            $display("FAIL hold never released: %0d reports, phase %0d, owed %0d, barriers %0d/%0d",
                     dut.report_count, dut.phase, $countones(dut.owed), dut.barriers_in, dut.barriers_out);
            $finish;
          end
        end

        // R puts the first TIC after it 0 to 2 samples on in a chained hold,
        // else 0 to 40 samples on
        if (random_below(100) < chain) begin
          r = (v / period + 1) * period - (tic_on_r != 0 ? 0 : longint'(random_below(3)));
          if (r <= v) r += period;
          first_tic = (r + period - 1) / period * period;
          gap = int'(first_tic - r) + 1 + (tic_on_r != 0 ? 0 : int'(random_below(chain_length)));
          chained++;
        end else begin
          r = (v / period + 1 + longint'(random_below(3))) * period - longint'(random_below(41));
          if (r <= v) r += period;
          first_tic = (r + period - 1) / period * period;
          gap = int'(first_tic - r) + int'(random_below(9)) + 1 + period * int'(random_below(long_gap));
        end
        advance = int'(r - v - 1);
        report_frozen  = 32'(v);
        report_advance = 32'(advance);
        releases.push_back('{v, longint'(advance), segment});
        repeat (RELEASE_LATENCY) @(negedge clk);
        next_count = v + 1 + longint'(advance);
      end
      v = next_count;
      next_sample(next_count);
      gap--;
    end

    stall_rate = 0;
    stall_left = 0;
    repeat (400000) begin
      @(negedge clk);
      if (cycle >= longint'(cycles) + 300_000) begin
        tics_on = 1'b0;
        toggle_rate = 0;
        smp_running = '0;
      end
      next_sample(next_count);
    end
    check_all();
    $finish;
  end

  // CHECKS
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 40) $display("FAIL %s", what);
  endtask

  task automatic check_all();
    int     release_next = 0;
    longint low = -1;
    longint last_marker = -1;
    int     tics_after_marker = 0, tics_expected = 0;
    logic [CHANNELS-1:0] tic_channels = '0, marker_set = '0;
    longint last_dump [CHANNELS];
    int     dump_frames = 0, tic_frames = 0, marker_frames = 0, empty_sets = 0;
    int     current = 0;
    int     markers_by_segment [int];
    int     tics_by_segment [int];

    for (int c = 0; c < CHANNELS; c++) last_dump[c] = -1;
    for (int i = 0; i < frames.size(); i++) begin
      frame_t f;
      longint high;

      f = frames[i];
      if (f.segment != current) begin
        // releases of earlier segments that never got their frame are gone
        current = f.segment;
        while (release_next < releases.size() && releases[release_next].segment < current) release_next++;
        low = -1;
        last_marker = -1;
        tics_after_marker = 0;
        tics_expected = 0;
        for (int c = 0; c < CHANNELS; c++) last_dump[c] = -1;
      end
      while (release_next < releases.size() && releases[release_next].segment < current) release_next++;
      high = release_next < releases.size() ? releases[release_next].v : 64'h7fff_ffff_ffff;

      case (f.kind)
        int'(REC_RELEASE): begin
          if (release_next >= releases.size()) begin
            fail($sformatf("frame %0d: release frame with no release", i));
          end else if (f.v != (releases[release_next].v & 64'hffff_ffff) ||
                       f.advance != releases[release_next].advance) begin
            fail($sformatf("frame %0d: release frame V %0d ADVANCE %0d, expected V %0d ADVANCE %0d", i, f.v,
                           f.advance, releases[release_next].v, releases[release_next].advance));
          end else begin
            low = releases[release_next].v + releases[release_next].advance + 1;
          end
          if (last_marker >= 0 && tics_after_marker != tics_expected)
            fail($sformatf("frame %0d: release frame inside the TIC frames of %0d", i, last_marker));
          release_next++;
        end

        int'(REC_DUMP): begin
          dump_frames++;
          if (f.count < low || f.count > high)
            fail($sformatf("frame %0d: dump of channel %0d, boundary %0d outside [%0d, %0d]", i,
                           f.channel, f.count, low, high));
          if (f.count <= last_dump[f.channel])
            fail($sformatf("frame %0d: dump of channel %0d out of order", i, f.channel));
          last_dump[f.channel] = f.count;
          if (last_marker >= 0 && tics_after_marker != tics_expected)
            fail($sformatf("frame %0d: dump inside the TIC frames of %0d", i, last_marker));
          if (last_marker >= 0 && count_of[f.index] < last_marker)
            fail($sformatf("frame %0d: dump of channel %0d, last sample %0d after the marker of %0d", i, f.channel,
                           count_of[f.index], last_marker));
          for (int j = i + 1; j < frames.size() && frames[j].segment == current; j++) begin
            if (frames[j].kind == int'(REC_MARKER)) begin
              if (frames[j].count <= count_of[f.index])
                fail($sformatf("frame %0d: dump of channel %0d, last sample %0d before the marker of %0d", i,
                               f.channel, count_of[f.index], frames[j].count));
              break;
            end
          end
        end

        int'(REC_MARKER): begin
          int between;

          marker_frames++;
          if (markers_by_segment.exists(current)) markers_by_segment[current]++;
          else markers_by_segment[current] = 1;
          between = 0;
          foreach (source_tics[k])
            if (source_tic_segment[k] == current && source_tics[k] > last_marker && source_tics[k] < f.count)
              between++;
          if (last_marker >= 0 && between != int'(f.advance[31:16]))
            fail($sformatf("frame %0d: marker %0d reports %0d lost, %0d TICs since %0d", i, f.count,
                           f.advance[31:16], between, last_marker));
          if (f.count < low || f.count > high)
            fail($sformatf("frame %0d: marker %0d outside [%0d, %0d]", i, f.count, low, high));
          if (last_marker >= 0 && tics_after_marker != tics_expected)
            fail($sformatf("frame %0d: marker inside the TIC frames of %0d (%0d of %0d)", i, last_marker,
                           tics_after_marker, tics_expected));
          last_marker = f.count;
          tics_after_marker = 0;
          tic_channels = '0;
          marker_set = set_of.exists(f.count) ? set_of[f.count] : '0;
          tics_expected = $countones(marker_set);
          if (marker_set == '0) empty_sets++;
        end

        int'(REC_TIC): begin
          tic_frames++;
          if (f.count != last_marker)
            fail($sformatf("frame %0d: TIC frame of channel %0d has count %0d under marker %0d", i, f.channel,
                           f.count, last_marker));
          if (f.header != 16'(f.count))
            fail($sformatf("frame %0d: TIC frame of channel %0d latched %0d, TIC %0d", i, f.channel,
                           f.header, 16'(f.count)));
          if (f.channel >= CHANNELS || tic_channels[f.channel] || !marker_set[f.channel])
            fail($sformatf("frame %0d: TIC frame of channel %0d under marker %0d, set %h", i, f.channel,
                           last_marker, marker_set));
          else
            tic_channels[f.channel] = 1'b1;
          tics_after_marker++;
          if (f.count < low || f.count > high)
            fail($sformatf("frame %0d: TIC %0d outside [%0d, %0d]", i, f.count, low, high));
        end

        default: fail($sformatf("frame %0d: type %0d", i, f.kind));
      endcase
    end

    if (release_next != releases.size())
      fail($sformatf("%0d release frames for %0d releases", release_next, releases.size()));
    if (dut.report_count != 0) fail($sformatf("%0d reports left", dut.report_count));
    if ($countones(dut.owed) != 0) fail($sformatf("%0d TICs owed at the end", $countones(dut.owed)));
    if (dut.barriers_in != dut.barriers_out) fail("barriers left at the end");
    if (dut.dump_pending != '0) fail($sformatf("dumps left at the end: %h", dut.dump_pending));
    if (queue_errors != 0) fail($sformatf("%0d TIC latch queue errors", queue_errors));
    if (lost_claim != 0) fail($sformatf("%0d TICs lost with no release since the last TIC and no short buffer", lost_claim));
    $display("seed %0d: %0d holds (%0d chained), %0d resets, %0d release frames, %0d dumps (%0d lost), %0d markers (%0d empty), %0d TIC frames",
             seed, holds, chained, reset_count, release_next, dump_frames, lost_dumps, marker_frames, empty_sets,
             tic_frames);
    $display("seed %0d: max reports %0d, max owed %0d, max barriers %0d, %0d TICs passed at 15 owed, %0d lost at 16 owed, %0d TICs at the source",
             seed, max_reports, max_owed, max_barriers, passed_at_15, lost_at_16, source_tics.size());
    $display("seed %0d: %0d TICs lost, %0d against the claim", seed, lost_total, lost_claim);
    $display("%0d failures", failures);
  endtask

endmodule

`timescale 1ns / 1ps

// Dump read-out with stub channels, its buffer held full over several TICs so that TICs are lost.
module tb_readout;

  localparam int CHANNELS = 24;
  localparam int STAGES   = 9;
  localparam int PERIOD   = 700;      // samples between TICs
  localparam int SAMPLES  = 40_000;
  localparam int STALL_FIRST = 9_000, STALL_LAST = 13_500;      // a long and a short stall
  localparam int SHORT_FIRST = 25_000, SHORT_LAST = 26_200;
  localparam int DUMP_WORDS = 19, TIC_WORDS = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4.167 clk = ~clk;

  // SAMPLE SOURCE AND TIC GATE, AS IN THE CHANNEL ARRAY
  logic [47:0] count = '0;
  logic        smp_tic, source_tic, tic_lost, tic_open;
  logic [47:0] source_count;
  logic [2:1]  fanout;
  logic        leaf_tic;

  assign smp_tic = count % PERIOD == 0;

  always_ff @(posedge clk) begin
    if (!rst) count <= count + 48'd1;
    source_count <= count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source_tic <= 1'b0;
      tic_lost   <= 1'b0;
      fanout     <= '0;
    end else begin
      source_tic <= smp_tic && tic_open;
      tic_lost   <= smp_tic && !tic_open;
      fanout     <= {fanout[1], source_tic};
    end
  end
  assign leaf_tic = fanout[2];

  // STUB CHANNELS
  // Each channel latches a dump every few hundred samples while its latch is
  // free, and every channel latches the TIC as the read-out's replica does.
  logic [CHANNELS-1:0] read_start, read_tic, dump_event, tic_event;
  logic [31:0]         read_word [CHANNELS];
  logic [STAGES:1]     tic_delay;
  logic [CHANNELS-1:0] dump_full;
  int                  step [CHANNELS];
  logic                reading_tic [CHANNELS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tic_delay <= '0;
    else     tic_delay <= {tic_delay[STAGES-1:1], leaf_tic};
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : stubs
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        dump_event[c] <= 1'b0;
        tic_event[c]  <= 1'b0;
        dump_full[c]  <= 1'b0;
        step[c]       <= 0;
        read_word[c]  <= '0;
      end else begin
        tic_event[c]  <= tic_delay[STAGES];
        dump_event[c] <= 1'b0;
        if (count % (300 + 17 * c) == 5 && !dump_full[c]) begin
          dump_event[c] <= 1'b1;
          dump_full[c]  <= 1'b1;
        end

        if (read_start[c]) begin
          step[c]        <= 1;
          reading_tic[c] <= read_tic[c];
        end else if (step[c] != 0) begin
          step[c] <= step[c] == (reading_tic[c] ? TIC_WORDS : DUMP_WORDS) ? 0 : step[c] + 1;
          if (!reading_tic[c] && step[c] == DUMP_WORDS) dump_full[c] <= 1'b0;
        end
        read_word[c] <= step[c] == 0 ? 32'd0 : {8'(c), 8'(reading_tic[c]), 16'(step[c])};
      end
    end
  end

  // DUT AND BUFFER
  logic        fifo_write, fifo_last;
  logic [31:0] fifo_data;
  logic [11:0] fifo_free;

  assign fifo_free = (count >= STALL_FIRST && count < STALL_LAST) ||
                     (count >= SHORT_FIRST && count < SHORT_LAST) ? 12'd0 : 12'd2048;

  dump_readout #(.CHANNELS(CHANNELS), .REGIONS(5), .STAGES(STAGES)) dut (
      .clk          (clk),
      .rst          (rst),
      .source_tic   (source_tic),
      .tic_lost     (tic_lost),
      .source_count (source_count),
      .tic_open     (tic_open),
      .leaf_tic     (leaf_tic),
      .leaf_valid   (1'b1),
      .source_release (1'b0),
      .leaf_release (1'b0),
      .report_frozen  (32'd0),
      .report_advance (32'd0),
      .release_full (),
      .read_start   (read_start),
      .read_tic     (read_tic),
      .read_word    (read_word),
      .dump_event   (dump_event),
      .tic_event    (tic_event),
      .fifo_write   (fifo_write),
      .fifo_last    (fifo_last),
      .fifo_data    (fifo_data),
      .fifo_free    (fifo_free)
  );

  // CHECKS
  int          passed = 0, failed = 0;
  int          offered = 0, markers = 0, lost_total = 0, tic_frames = 0, lost_markers = 0;
  longint      previous_marker = -1, marker_count = -1;
  logic [31:0] frame [$];

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at count %0d: %s", count, what);
    end
  endtask

  always @(posedge clk) if (!rst && smp_tic) offered++;

  always @(posedge clk) begin
    if (!rst && fifo_write) begin
      frame.push_back(fifo_data);
      if (fifo_last) begin
        case (frame[0][31:28])
          4'd3: begin
            longint here;
            int     lost;
            here = {frame[2][15:0], frame[1]};
            lost = int'(frame[2][31:16]);
            markers++;
            lost_total += lost;
            if (lost != 0) lost_markers++;
            if (previous_marker >= 0)
              check(lost == int'((here - previous_marker) / PERIOD) - 1,
                    $sformatf("marker at %0d reports %0d lost TICs after the one at %0d", here, lost,
                              previous_marker));
            check(here % PERIOD == 0, $sformatf("marker count %0d on a TIC", here));
            previous_marker = here;
            marker_count    = here;
          end
          4'd2: begin
            tic_frames++;
            check({frame[2][15:0], frame[1]} == marker_count,
                  $sformatf("TIC frame count %0d under the marker of %0d", {frame[2][15:0], frame[1]},
                            marker_count));
          end
          default: ;
        endcase
        frame = {};
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (count == SAMPLES);
    repeat (2000) @(negedge clk);
    check(lost_markers >= 2, $sformatf("%0d markers report lost TICs", lost_markers));
    check(markers + lost_total + int'(dut.tics_lost) == offered,
          $sformatf("%0d markers, %0d TICs reported lost, %0d still counted, %0d offered", markers,
                    lost_total, dut.tics_lost, offered));
    check(tic_frames == CHANNELS * markers, $sformatf("%0d TIC frames for %0d markers", tic_frames, markers));
    $display("%0d TICs offered, %0d markers, %0d TICs lost", offered, markers, lost_total);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

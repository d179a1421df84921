// The 24 tracking channels with their sample fan-out, update crossing, code writer and dump read-out.
module channel_array
  import chorus_pkg::*;
(
    input  logic        clk_smp,
    input  logic        rst_smp,
    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,
    input  logic        smp_blank,
    input  logic        smp_tic,
    input  logic [47:0] smp_count,
    input  logic        smp_hold,
    input  logic [31:0] report_frozen,     // clock-loss report of the last release
    input  logic [31:0] report_advance,
    output logic        release_full,

    input  logic        clk_sys62,
    input  logic        rst_sys62,

    input  upd_msg_t    upd_msg,
    input  logic        upd_valid,
    output logic        upd_ready,

    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    output logic [31:0] dbuf_data,
    output logic        dbuf_valid,
    input  logic        dbuf_ready,

    output logic [NUM_CHANNELS-1:0] channel_running,   // on clk_sys62

    // sample leaf of the search bank, at the channels' depth
    output logic [3:0]  search_i,
    output logic [3:0]  search_q,
    output logic        search_valid,
    output logic [47:0] search_count
);

  localparam int REGIONS  = 5;
  localparam int ARM_OFFSET = 3;

  // SAMPLE SOURCE
  // A held sample domain passes its samples as invalid, and every channel
  // waits on them. The TIC is gated here while the read-out still owes the
  // previous TIC's frames, unless a release came after that TIC. The first
  // valid sample after invalid ones is the release sample, at which the
  // read-out takes the hold's report.
  logic        tic_open, tic_open_released;
  logic [3:0]  source_i, source_q;
  logic        source_blank, source_tic, source_valid, tic_lost;
  logic        source_release;
  logic [47:0] source_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tic_passes;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_smp) begin
    source_i     <= smp_i;
    source_q     <= smp_q;
    source_blank <= smp_blank;
    source_count <= smp_count;
    source_valid <= !smp_hold;
  end

  tic_gate gate (
      .clk               (clk_smp),
      .rst               (rst_smp),
      .smp_tic           (smp_tic),
      .smp_valid         (!smp_hold),
      .tic_open          (tic_open),
      .tic_open_released (tic_open_released),
      .tic_passes        (tic_passes),
      .source_tic        (source_tic),
      .tic_lost          (tic_lost),
      .source_release    (source_release)
  );

  // SAMPLE FAN-OUT
  // One leaf per channel, two register stages from the source. The valid bit
  // has eight leaves per channel because it enables every register of the
  // channel. The read-out's TIC replica takes its own leaf at the same depth.
  // The count goes to the channels from its regional copies, which a delay
  // at the source brings to the same depth. It only feeds the arm compare
  // and the dump latch, and 24 leaves of 32 bits would cost 768 registers.
  localparam int SAMPLE_WIDTH = 4 + 4 + 1 + 1;
  localparam int VALID_COPIES = 8;

  logic [SAMPLE_WIDTH-1:0] sample_leaf [NUM_CHANNELS];
  logic [31:0]             count_delayed;
  logic [31:0]             count_leaf [NUM_CHANNELS];
  logic                    valid_leaf [NUM_CHANNELS * VALID_COPIES];
  logic [1:0]              replica_leaf [1];
  logic                    valid_regional, leaf_release;

  fanout #(
      .WIDTH   (1),
      .LEAVES  (NUM_CHANNELS * VALID_COPIES),
      .REGIONS (REGIONS)
  ) valid_tree (
      .clk    (clk_smp),
      .source (source_valid),
      .leaf   (valid_leaf)
  );

  fanout #(
      .WIDTH   (2),
      .LEAVES  (1),
      .REGIONS (1)
  ) replica_tree (
      .clk    (clk_smp),
      .source ({source_valid, source_tic}),
      .leaf   (replica_leaf)
  );

  // The read-out places a release frame after the last valid sample before a
  // hold, V, whose dump latches hold samples up to V even when their
  // boundary is the release sample. That sample is known once the next one
  // at the source is invalid, so the mark joins at the replica's leaf stage.
  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      valid_regional <= 1'b1;
      leaf_release   <= 1'b0;
    end else begin
      valid_regional <= source_valid;
      leaf_release   <= valid_regional && !source_valid;
    end
  end

  fanout #(
      .WIDTH   (SAMPLE_WIDTH),
      .LEAVES  (NUM_CHANNELS),
      .REGIONS (REGIONS)
  ) sample_tree (
      .clk    (clk_smp),
      .source ({source_blank, source_tic, source_q, source_i}),
      .leaf   (sample_leaf)
  );

  always_ff @(posedge clk_smp) count_delayed <= source_count[31:0];

  fanout #(
      .WIDTH      (32),
      .LEAVES     (NUM_CHANNELS),
      .REGIONS    (REGIONS),
      .LEAF_STAGE (1'b0)
  ) count_tree (
      .clk    (clk_smp),
      .source (count_delayed),
      .leaf   (count_leaf)
  );

  // SEARCH BANK LEAF
  // Two stages from the source, like every channel's sample and count, so
  // the bank tags each sample with the channels' count.
  localparam int SEARCH_WIDTH = 4 + 4 + 1;

  logic [SEARCH_WIDTH-1:0] search_leaf [1];
  logic [47:0]             search_count_regional;

  fanout #(
      .WIDTH   (SEARCH_WIDTH),
      .LEAVES  (1),
      .REGIONS (1)
  ) search_tree (
      .clk    (clk_smp),
      .source ({source_valid, source_q, source_i}),
      .leaf   (search_leaf)
  );

  always_ff @(posedge clk_smp) begin
    search_count_regional <= source_count;
    search_count          <= search_count_regional;
  end

  assign {search_valid, search_q, search_i} = search_leaf[0];

  // UPDATE CROSSING AND MESSAGE FAN-OUT
  localparam int MESSAGE_WIDTH = 1 + 3 + 32 + 1 + 5 + 3 + 8;

  logic        message_load, message_strobe;
  logic [2:0]  message_index;
  logic [31:0] message_word;
  logic [4:0]  message_channel;
  logic [2:0]  message_kind;
  logic [7:0]  message_target;
  logic [MESSAGE_WIDTH-1:0] message_leaf [NUM_CHANNELS];

  update_xing #(.ARM_OFFSET(ARM_OFFSET)) crossing (
      .clk_sys62       (clk_sys62),
      .rst_sys62       (rst_sys62),
      .upd_msg         (upd_msg),
      .upd_valid       (upd_valid),
      .upd_ready       (upd_ready),
      .clk_smp         (clk_smp),
      .rst_smp         (rst_smp),
      .count           (source_count[31:0]),
      .message_load    (message_load),
      .message_index   (message_index),
      .message_word    (message_word),
      .message_strobe  (message_strobe),
      .message_channel (message_channel),
      .message_kind    (message_kind),
      .message_target  (message_target)
  );

  fanout #(
      .WIDTH      (MESSAGE_WIDTH),
      .LEAVES     (NUM_CHANNELS),
      .REGIONS    (REGIONS),
      .LEAF_STAGE (1'b1)
  ) message_tree (
      .clk    (clk_smp),
      .source ({message_load, message_index, message_word, message_strobe, message_channel,
                message_kind, message_target}),
      .leaf   (message_leaf)
  );

  // CODE WRITER AND ITS FAN-OUT
  logic [NUM_CHANNELS-1:0] code_write;
  logic [13:0]             code_address;
  logic [3:0]              code_data;
  logic [NUM_CHANNELS+17:0] code_leaf [NUM_CHANNELS];

  // The top decodes the code-memory range from the upper address bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] range_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  assign range_bits = bus_addr[23:16];

  code_writer writer (
      .clk          (clk_sys62),
      .rst          (rst_sys62),
      .bus_sel      (bus_sel),
      .bus_we       (bus_we),
      .bus_addr     (bus_addr[15:0]),
      .bus_wdata    (bus_wdata),
      .bus_ack      (bus_ack),
      .bus_rdata    (bus_rdata),
      .code_write   (code_write),
      .code_address (code_address),
      .code_data    (code_data)
  );

  fanout #(
      .WIDTH      (NUM_CHANNELS + 18),
      .LEAVES     (NUM_CHANNELS),
      .REGIONS    (REGIONS),
      .LEAF_STAGE (1'b0)
  ) code_tree (
      .clk    (clk_sys62),
      .source ({code_write, code_address, code_data}),
      .leaf   (code_leaf)
  );

  // CHANNELS
  logic [NUM_CHANNELS-1:0] read_start, read_tic, dump_event, tic_event, running;
  logic [31:0]             read_word [NUM_CHANNELS];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : channels
    logic [3:0]       leaf_i, leaf_q;
    logic             leaf_blank, leaf_tic;
    logic [VALID_COPIES-1:0] leaf_valid;
    logic [31:0]      leaf_count;
    logic             leaf_load, leaf_strobe;
    logic [2:0]       leaf_index;
    logic [31:0]      leaf_word;
    logic [4:0]       leaf_channel;
    logic [2:0]       leaf_kind;
    logic [7:0]       leaf_target;

    assign {leaf_blank, leaf_tic, leaf_q, leaf_i} = sample_leaf[c];
    assign leaf_count = count_leaf[c];
    for (genvar k = 0; k < VALID_COPIES; k++) begin : valid_copies
      assign leaf_valid[k] = valid_leaf[c * VALID_COPIES + k];
    end
    assign {leaf_load, leaf_index, leaf_word, leaf_strobe, leaf_channel, leaf_kind, leaf_target} =
        message_leaf[c];

    channel #(.CHANNEL(c)) tracker (
        .clk_smp         (clk_smp),
        .rst_smp         (rst_smp),
        .sample_i        (leaf_i),
        .sample_q        (leaf_q),
        .sample_blank    (leaf_blank),
        .sample_tic      (leaf_tic),
        .sample_count    (leaf_count),
        .sample_valid    (leaf_valid),
        .message_load    (leaf_load),
        .message_index   (leaf_index),
        .message_word    (leaf_word),
        .message_strobe  (leaf_strobe),
        .message_channel (leaf_channel),
        .message_kind    (leaf_kind),
        .message_target  (leaf_target),
        .read_start      (read_start[c]),
        .read_tic        (read_tic[c]),
        .read_word       (read_word[c]),
        .dump_event      (dump_event[c]),
        .tic_event       (tic_event[c]),
        .running         (running[c]),
        .clk_sys62       (clk_sys62),
        .code_write      (code_leaf[c][18 + c]),
        .code_address    (code_leaf[c][17:4]),
        .code_data       (code_leaf[c][3:0])
    );
  end

  // RUNNING FLAGS TO clk_sys62
  // Each flag is a level that STATE shows on its own, so the bits need not
  // cross together.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : running_sync
    sync_bit stage (
        .clk (clk_sys62),
        .rst (rst_sys62),
        .d   (running[c]),
        .q   (channel_running[c])
    );
  end

  // DUMP READ-OUT
  logic        fifo_write, fifo_last;
  logic [31:0] fifo_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;             // the buffer drops a frame that meets it full
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] fifo_free;

  // A channel registers its TIC and dump events nine stages after its leaf.
  dump_readout #(
      .CHANNELS (NUM_CHANNELS),
      .REGIONS  (REGIONS),
      .STAGES   (9)
  ) readout (
      .clk          (clk_smp),
      .rst          (rst_smp),
      .source_tic   (source_tic),
      .tic_lost     (tic_lost),
      .source_count (source_count),
      .tic_open     (tic_open),
      .tic_open_released (tic_open_released),
      .leaf_tic     (replica_leaf[0][0]),
      .leaf_valid   (replica_leaf[0][1]),
      .source_release (source_release),
      .leaf_release (leaf_release),
      .report_frozen  (report_frozen),
      .report_advance (report_advance),
      .release_full (release_full),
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

  // DUMP BUFFER
  // A millisecond brings 24 dumps of 19 words, 24 TIC frames of 8 and a
  // marker, 651 words. A dump period a little under 1 ms can put a second dump
  // of every channel into the same millisecond, 1,107 words. The loop engine
  // may stall for about 1 ms, so the buffer takes 2,048 words (four DP16KD),
  // leaving 941 words, another 1.4 ms at the normal rate, to spare.
  async_fifo #(
      .WIDTH      (32),
      .ADDR_WIDTH (11)
  ) buffer (
      .wr_clk   (clk_smp),
      .wr_rst   (rst_smp),
      .wr_en    (fifo_write),
      .wr_last  (fifo_last),
      .wr_data  (fifo_data),
      .wr_full  (fifo_full),
      .wr_free  (fifo_free),
      .rd_clk   (clk_sys62),
      .rd_rst   (rst_sys62),
      .rd_data  (dbuf_data),
      .rd_valid (dbuf_valid),
      .rd_ready (dbuf_ready)
  );

endmodule

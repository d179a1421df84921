// Top level of the wideband AltBOC tracking engine.
module chorus_top
  import chorus_pkg::*;
(
    // ADC
    input  logic        adc_clk,
    input  logic [3:0]  adc_lane,
    // reference and host
    input  logic        ref_clk,
    input  logic        qspi_sclk,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output logic        irq_n,
    output logic        pps_out,
    input  logic [1:0]  event_in,
    // front end
    output logic        fe_spi_sclk,
    output logic        fe_spi_cs_n,
    output logic        fe_spi_mosi,
    input  logic        fe_spi_miso,
    output logic [1:0]  fe_gain,
    input  logic        fe_lock,
    input  logic        reset_n,
    output logic [1:0]  led,
    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    inout  wire  [15:0] sdram_dq
);

  // CLOCKS
  logic clk_smp, clk_sys125, clk_sys62, clk_sdram_rd, pll_lock;

  assign clk_smp = adc_clk;

  sys_pll pll (
      .ref_clk      (ref_clk),
      .clk_sys125   (clk_sys125),
      .clk_sys62    (clk_sys62),
      .clk_sdram_rd (clk_sdram_rd),
      .locked       (pll_lock)
  );

  // RESETS
  logic [3:0] ctrl_reset_pulse;
  logic [3:0] ctrl_reset_hold;
  logic [4:0] ctrl_reset_count [4];
  logic       board_reset, system_reset;
  logic       rst_smp, rst_sys125, rst_sys62, rst_qspi;
  logic       smp_clock_good, smp_clock_lost;
  // The sample-domain and clk_sys62 resets reach thousands of flip-flops, so
  // they travel on global networks instead of the general routing.
  logic       rst_smp_local, rst_sys62_local;

  reset_sync board_sync (
      .clk       (clk_sys125),
      .reset_in  (~reset_n | ~pll_lock),
      .reset_out (board_reset)
  );

  assign system_reset = board_reset;

  // Host-requested lone resets last 16 cycles of clk_sys62 and then release.
  for (genvar domain = 0; domain < 4; domain++) begin : g_ctrl_reset
    always_ff @(posedge clk_sys62 or posedge system_reset) begin
      if (system_reset) begin
        ctrl_reset_count[domain] <= '0;
        ctrl_reset_hold[domain]  <= 1'b0;
      end else if (ctrl_reset_pulse[domain]) begin
        ctrl_reset_count[domain] <= 5'd16;
        ctrl_reset_hold[domain]  <= 1'b1;
      end else if (ctrl_reset_count[domain] != '0) begin
        ctrl_reset_count[domain] <= ctrl_reset_count[domain] - 5'd1;
      end else begin
        ctrl_reset_hold[domain]  <= 1'b0;
      end
    end
  end

  reset_sync sys125_sync (
      .clk       (clk_sys125),
      .reset_in  (system_reset | ctrl_reset_hold[1]),
      .reset_out (rst_sys125)
  );

  reset_sync sys62_sync (
      .clk       (clk_sys62),
      .reset_in  (system_reset | ctrl_reset_hold[2]),
      .reset_out (rst_sys62_local)
  );

  global_buffer sys62_reset_buffer (
      .in  (rst_sys62_local),
      .out (rst_sys62)
  );

  // Search numbering and report, kept through a lone clk_sys62 reset
  logic rst_sys62_config;

  reset_sync sys62_config_sync (
      .clk       (clk_sys62),
      .reset_in  (system_reset),
      .reset_out (rst_sys62_config)
  );

  // The mirror survives a lone sample-domain reset, so the first TIC interval
  // after it already has the programmed period.
  logic rst_smp_config;

  reset_sync smp_config_sync (
      .clk       (clk_smp),
      .reset_in  (system_reset),
      .reset_out (rst_smp_config)
  );

  // SAMPLE COUNT IN CLK_SYS125
  // The crossing takes the count at the capture, ahead of the blanker's delay.
  logic [47:0] capture_count;
  logic [47:0] smp_count_sys125;
  logic        smp_count_changed;

  count_xing count_sync (
      .clk_smp    (clk_smp),
      .rst_smp    (rst_smp),
      .smp_count  (capture_count),
      .clk_sys125 (clk_sys125),
      .rst_sys125 (rst_sys125),
      .count      (smp_count_sys125),
      .changed    (smp_count_changed)
  );

  // CLOCK MONITOR
  // The sample domain waits for its clock, so the host can set up the front end first.
  logic        smp_clock_seen;
  logic        hold_request;
  logic [31:0] elapsed_gray;
  logic [47:0] held_base;
  logic [15:0] loss_count;
  logic [31:0] loss_gap;
  logic [23:0] sample_ratio;

  clock_monitor monitor (
      .clk_smp          (clk_smp),
      .rst_smp          (rst_smp_config),
      .smp_domain_reset (rst_smp),
      .clk_sys125       (clk_sys125),
      .rst_sys125       (rst_sys125),
      .count            (smp_count_sys125),
      .count_changed    (smp_count_changed),
      .clock_seen       (smp_clock_seen),
      .clock_good       (smp_clock_good),
      .clock_lost       (smp_clock_lost),
      .hold_request     (hold_request),
      .elapsed_gray     (elapsed_gray),
      .held_base        (held_base),
      .loss_count       (loss_count),
      .loss_gap         (loss_gap),
      .ratio            (sample_ratio)
  );

  // Once the clock has been seen in range the sample domain stays out of
  // reset, so a lone clk_sys125 reset of the monitor does not reach it.
  always_ff @(posedge clk_sys125 or posedge system_reset) begin
    if (system_reset)        smp_clock_seen <= 1'b0;
    else if (smp_clock_good) smp_clock_seen <= 1'b1;
  end

  reset_sync smp_sync (
      .clk       (clk_smp),
      .reset_in  (system_reset | ~smp_clock_seen | ctrl_reset_hold[0]),
      .reset_out (rst_smp_local)
  );

  global_buffer smp_reset_buffer (
      .in  (rst_smp_local),
      .out (rst_smp)
  );

  // The quad-SPI reset is released only while CS_N is high. A frame that
  // starts while it is still asserted is held in reset to its end, so no
  // frame is ever parsed from a clock in its middle.
  logic [1:0] cs_sync;
  logic       qspi_reset_request, qspi_frame_reset;

  always_ff @(posedge clk_sys62 or posedge system_reset) begin
    if (system_reset) cs_sync <= '0;
    else              cs_sync <= {cs_sync[0], qspi_cs_n};
  end

  always_ff @(posedge clk_sys62 or posedge system_reset) begin
    if (system_reset)            qspi_reset_request <= 1'b1;
    else if (ctrl_reset_hold[3]) qspi_reset_request <= 1'b1;
    else if (cs_sync[1])         qspi_reset_request <= 1'b0;
  end

  always_ff @(negedge qspi_cs_n or posedge qspi_reset_request) begin
    if (qspi_reset_request) qspi_frame_reset <= 1'b1;
    else                    qspi_frame_reset <= 1'b0;
  end

  assign rst_qspi = qspi_frame_reset;

  // SAMPLE CAPTURE
  // Lanes start at tap 39, the centre of the capture budget.
  localparam logic [9:0] LANE_DELAY_RESET = 10'd39;

  logic [39:0] lane_delay_sys62, lane_delay_smp;
  logic [23:0] tic_period_sys62, tic_period_smp;
  logic [3:0]  capture_i, capture_q;
  logic        capture_tic, capture_valid;
  logic [47:0] hold_target;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] capture_next_count;       // the report keeps 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic        smp_held, smp_frozen, hold_catch_up, hold_step_exact;
  logic        release_full;             // the read-out holds as many release reports as it takes

  cfg_xing #(.WIDTH(64), .RESET_VALUE({24'd120000, {4{LANE_DELAY_RESET}}})) capture_cfg (
      .source_clk  (clk_sys62),
      .source_rst  (rst_sys62),
      .source_data ({tic_period_sys62, lane_delay_sys62}),
      .dest_clk    (clk_smp),
      .dest_rst    (rst_smp_config),
      .dest_data   ({tic_period_smp, lane_delay_smp})
  );

  capture sample_capture (
      .clk_smp    (clk_smp),
      .rst_smp    (rst_smp),
      .lane_pad   (adc_lane),
      .lane_delay (lane_delay_smp),
      .tic_period   (tic_period_smp),
      .smp_hold     (smp_held),
      .catch_up     (hold_catch_up),
      .catch_target (hold_target),
      .smp_i        (capture_i),
      .smp_q        (capture_q),
      .smp_tic      (capture_tic),
      .smp_valid    (capture_valid),
      .smp_count    (capture_count),
      .next_count   (capture_next_count),
      .frozen       (smp_frozen),
      .step_exact   (hold_step_exact)
  );

  // CLOCK-LOSS HOLD
  logic [31:0] hold_frozen, hold_advance;
  logic [23:0] hold_held;
  logic [7:0]  hold_sequence;

  sample_hold hold (
      .clk_smp         (clk_smp),
      .rst_smp         (rst_smp),
      .rst_report      (rst_smp_config),
      .hold_request    (hold_request),
      .elapsed_gray    (elapsed_gray),
      .held_base       (held_base),
      .frozen          (smp_frozen),
      .step_exact      (hold_step_exact),
      .release_full    (release_full),
      .smp_count       (capture_count[31:0]),
      .next_count      (capture_next_count[31:0]),
      .held            (smp_held),
      .catch_up        (hold_catch_up),
      .target          (hold_target),
      .report_frozen   (hold_frozen),
      .report_advance  (hold_advance),
      .report_held     (hold_held),
      .report_sequence (hold_sequence)
  );

  // CLOCK-LOSS REPORTS TO THE REGISTERS
  logic [15:0] loss_count_sys62;
  logic [31:0] loss_gap_sys62;
  logic [23:0] sample_ratio_sys62;
  logic [31:0] loss_frozen_sys62, loss_advance_sys62;
  logic [31:0] loss_held_sys62;

  cfg_xing #(.WIDTH(72), .RESET_VALUE({16'd0, 32'd0, 24'd16106127})) monitor_report (
      .source_clk  (clk_sys125),
      .source_rst  (rst_sys125),
      .source_data ({loss_count, loss_gap, sample_ratio}),
      .dest_clk    (clk_sys62),
      .dest_rst    (rst_sys62),
      .dest_data   ({loss_count_sys62, loss_gap_sys62, sample_ratio_sys62})
  );

  cfg_xing #(.WIDTH(96)) loss_report (
      .source_clk  (clk_smp),
      .source_rst  (rst_smp_config),
      .source_data ({hold_frozen, hold_advance, hold_sequence, hold_held}),
      .dest_clk    (clk_sys62),
      .dest_rst    (rst_sys62),
      .dest_data   ({loss_frozen_sys62, loss_advance_sys62, loss_held_sys62})
  );

  // REGISTER BUS
  logic        bus_req, bus_we;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        bus_ack;
  logic        loop_sel, code_sel, none_sel;
  logic        loop_ack, code_ack, none_ack;
  logic [31:0] loop_rdata, code_rdata;
  logic        time_sel, fe_sel, blank_sel, snap_sel, search_sel;
  logic        time_ack, fe_ack, blank_ack, snap_ack, search_ack;
  logic [31:0] time_rdata, fe_rdata, blank_rdata, snap_rdata, search_rdata;

  // global registers 0x0000-0x00FF are answered inside the host port
  assign time_sel   = bus_req && bus_addr >= 24'h000100 && bus_addr < 24'h000120;
  assign fe_sel     = bus_req && bus_addr >= 24'h000120 && bus_addr < 24'h000140;
  assign blank_sel  = bus_req && bus_addr >= 24'h000140 && bus_addr < 24'h000180;
  assign snap_sel   = bus_req && bus_addr >= 24'h000180 && bus_addr < 24'h000200;
  assign search_sel = bus_req && ((bus_addr >= 24'h000200 && bus_addr < 24'h000300) ||
                                  (bus_addr >= 24'h01c000 && bus_addr < 24'h01c800));
  assign loop_sel   = bus_req && bus_addr >= 24'h001000 && bus_addr < 24'h001600;
  assign code_sel   = bus_req && bus_addr >= 24'h010000 && bus_addr < 24'h01c000;
  assign none_sel   = bus_req && !(time_sel || fe_sel || blank_sel || snap_sel || search_sel || loop_sel || code_sel);

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) none_ack <= 1'b0;
    else           none_ack <= none_sel;
  end

  assign bus_ack   = loop_ack | code_ack | none_ack | time_ack | fe_ack | blank_ack | snap_ack | search_ack;
  assign bus_rdata = (loop_ack   ? loop_rdata   : 32'd0) | (code_ack  ? code_rdata  : 32'd0) |
                     (time_ack   ? time_rdata   : 32'd0) | (fe_ack    ? fe_rdata    : 32'd0) |
                     (blank_ack  ? blank_rdata  : 32'd0) | (snap_ack  ? snap_rdata  : 32'd0) |
                     (search_ack ? search_rdata : 32'd0);

  // PULSE BLANKER AND INPUT STATISTICS
  logic [3:0]  smp_i, smp_q;
  logic        smp_tic, smp_blank, smp_valid;
  logic [47:0] smp_count;

  blanker blanking (
      .clk_smp        (clk_smp),
      .rst_smp        (rst_smp),
      .rst_smp_config (rst_smp_config),
      .in_i           (capture_i),
      .in_q           (capture_q),
      .in_tic         (capture_tic),
      .in_count       (capture_count),
      .in_valid       (capture_valid),
      .out_i          (smp_i),
      .out_q          (smp_q),
      .out_tic        (smp_tic),
      .out_count      (smp_count),
      .out_valid      (smp_valid),
      .out_blank      (smp_blank),
      .clk_sys62      (clk_sys62),
      .rst_sys62      (rst_sys62),
      .bus_sel        (blank_sel),
      .bus_we         (bus_we),
      .bus_addr       (bus_addr),
      .bus_wdata      (bus_wdata),
      .bus_ack        (blank_ack),
      .bus_rdata      (blank_rdata)
  );

  // CHANNEL ARRAY
  upd_msg_t    upd_msg;
  logic        upd_valid, upd_ready;
  logic [31:0] dbuf_data;
  logic        dbuf_valid, dbuf_ready;
  logic [NUM_CHANNELS-1:0] channel_running;
  logic [3:0]  search_i, search_q;
  logic        search_valid;
  logic [47:0] search_count;

  channel_array channels (
      .clk_smp    (clk_smp),
      .rst_smp    (rst_smp),
      .smp_i      (smp_i),
      .smp_q      (smp_q),
      .smp_blank  (smp_blank),
      .smp_tic    (smp_tic),
      .smp_count  (smp_count),
      .smp_hold   (!smp_valid),
      .report_frozen  (hold_frozen),
      .report_advance (hold_advance),
      .release_full   (release_full),
      .clk_sys62  (clk_sys62),
      .rst_sys62  (rst_sys62),
      .upd_msg    (upd_msg),
      .upd_valid  (upd_valid),
      .upd_ready  (upd_ready),
      .bus_sel    (code_sel),
      .bus_we     (bus_we),
      .bus_addr   (bus_addr),
      .bus_wdata  (bus_wdata),
      .bus_ack    (code_ack),
      .bus_rdata  (code_rdata),
      .dbuf_data  (dbuf_data),
      .dbuf_valid (dbuf_valid),
      .dbuf_ready (dbuf_ready),
      .channel_running (channel_running),
      .search_i     (search_i),
      .search_q     (search_q),
      .search_valid (search_valid),
      .search_count (search_count)
  );

  // SEARCH BANK
  // Its hand-off writes a channel's start registers through the loop
  // engine's register port, in cycles the host leaves free.
  logic        engine_sel, engine_we, engine_ack;
  logic [23:0] engine_addr;
  logic [31:0] engine_wdata;

  search_bank search (
      .clk_smp      (clk_smp),
      .rst_smp      (rst_smp),
      .rst_report   (rst_smp_config),
      .sample_i     (search_i),
      .sample_q     (search_q),
      .sample_valid (search_valid),
      .sample_count (search_count),
      .clk_sys62    (clk_sys62),
      .rst_sys62    (rst_sys62),
      .rst_sys62_config (rst_sys62_config),
      .bus_sel      (search_sel),
      .bus_we       (bus_we),
      .bus_addr     (bus_addr),
      .bus_wdata    (bus_wdata),
      .bus_ack      (search_ack),
      .bus_rdata    (search_rdata),
      .loop_sel     (loop_sel),
      .loop_ack     (loop_ack),
      .engine_sel   (engine_sel),
      .engine_we    (engine_we),
      .engine_addr  (engine_addr),
      .engine_wdata (engine_wdata),
      .engine_ack   (engine_ack)
  );

  // LOOP ENGINE
  logic [31:0] q_data;
  logic        q_valid, q_last, q_ready;
  logic [15:0] overruns, refused;
  logic        busy_backlog;

  loop_engine loops (
      .clk_sys62    (clk_sys62),
      .rst_sys62    (rst_sys62),
      .dbuf_data    (dbuf_data),
      .dbuf_valid   (dbuf_valid),
      .dbuf_ready   (dbuf_ready),
      .channel_running (channel_running),
      .upd_msg      (upd_msg),
      .upd_valid    (upd_valid),
      .upd_ready    (upd_ready),
      .bus_sel      (engine_sel),
      .bus_we       (engine_we),
      .bus_addr     (engine_addr),
      .bus_wdata    (engine_wdata),
      .bus_ack      (engine_ack),
      .bus_rdata    (loop_rdata),
      .q_data       (q_data),
      .q_valid      (q_valid),
      .q_last       (q_last),
      .q_ready      (q_ready),
      .overruns     (overruns),
      .refused      (refused),
      .busy_backlog (busy_backlog)
  );

  // HOST PORT
  logic [3:0]  qspi_io_out, qspi_io_oe;
  logic [1:0]  led_value;
  logic        snap_check, snap_load, snap_in_flight, snap_advance;
  logic        snap_ok, snap_word_valid;
  logic [22:0] snap_address;
  logic [31:0] snap_word;

  host_port host (
      .qspi_sclk        (qspi_sclk),
      .qspi_cs_n        (qspi_cs_n),
      .qspi_io_in       (qspi_io),
      .qspi_io_out      (qspi_io_out),
      .qspi_io_oe       (qspi_io_oe),
      .clk_sys62        (clk_sys62),
      .rst_sys62        (rst_sys62),
      .rst_qspi         (rst_qspi),
      .bus_req          (bus_req),
      .bus_we           (bus_we),
      .bus_addr         (bus_addr),
      .bus_wdata        (bus_wdata),
      .bus_ack          (bus_ack),
      .bus_rdata        (bus_rdata),
      .q_data           (q_data),
      .q_valid          (q_valid),
      .q_last           (q_last),
      .q_ready          (q_ready),
      .ctrl_reset_pulse (ctrl_reset_pulse),
      .tic_period       (tic_period_sys62),
      .fe_gain          (fe_gain),
      .led              (led_value),
      .lane_delay       (lane_delay_sys62),
      .irq_n            (irq_n),
      .pll_lock         (pll_lock),
      .smp_running      (~rst_smp),
      .smp_hold         (smp_held),
      .smp_in_reset     (rst_smp),
      .overruns         (overruns),
      .refused          (refused),
      .busy_backlog     (busy_backlog),
      .snap_check       (snap_check),
      .snap_address     (snap_address),
      .snap_load        (snap_load),
      .snap_in_flight   (snap_in_flight),
      .snap_advance     (snap_advance),
      .snap_ok          (snap_ok),
      .snap_word        (snap_word),
      .snap_word_valid  (snap_word_valid),
      .loss_count       (loss_count_sys62),
      .loss_gap         (loss_gap_sys62),
      .sample_ratio     (sample_ratio_sys62),
      .loss_frozen      (loss_frozen_sys62),
      .loss_advance     (loss_advance_sys62),
      .loss_held        (loss_held_sys62)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_qspi_io
    assign qspi_io[bit_index] = qspi_io_oe[bit_index] ? qspi_io_out[bit_index] : 1'bz;
  end

  assign led = led_value;

  // TIME BASE, 1PPS AND EVENT CAPTURE
  logic [1:0] event_rise, event_fall;
  logic       pps_rise, pps_fall;
  logic       pps_tick;
  logic [1:0] event_tick;

  for (genvar input_index = 0; input_index < 2; input_index++) begin : g_event
    ddr_input event_cell (
        .pad  (event_in[input_index]),
        .clk  (clk_sys125),
        .rise (event_rise[input_index]),
        .fall (event_fall[input_index])
    );
  end

  timebase time_base (
      .clk_sys125 (clk_sys125),
      .rst_sys125 (rst_sys125),
      .clk_sys62  (clk_sys62),
      .rst_sys62  (rst_sys62),
      .smp_count  (smp_count_sys125),
      .event_rise (event_rise),
      .event_fall (event_fall),
      .pps_rise   (pps_rise),
      .pps_fall   (pps_fall),
      .bus_sel    (time_sel),
      .bus_we     (bus_we),
      .bus_addr   (bus_addr[4:0]),
      .bus_wdata  (bus_wdata),
      .bus_ack    (time_ack),
      .bus_rdata  (time_rdata),
      .pps_tick   (pps_tick),
      .event_tick (event_tick)
  );

  ddr_output pps_cell (
      .clk  (clk_sys125),
      .rise (pps_rise),
      .fall (pps_fall),
      .pad  (pps_out)
  );

  // FRONT-END SPI MASTER
  fe_spi front_end_spi (
      .clk_sys62 (clk_sys62),
      .rst_sys62 (rst_sys62),
      .bus_sel   (fe_sel),
      .bus_we    (bus_we),
      .bus_addr  (bus_addr[4:0]),
      .bus_wdata (bus_wdata),
      .bus_ack   (fe_ack),
      .bus_rdata (fe_rdata),
      .spi_sclk  (fe_spi_sclk),
      .spi_cs_n  (fe_spi_cs_n),
      .spi_mosi  (fe_spi_mosi),
      .spi_miso  (fe_spi_miso),
      .fe_lock   (fe_lock)
  );

  // SNAPSHOT
  logic        sdram_pin_cke, sdram_pin_cs_n, sdram_pin_mask, sdram_pin_drive;
  logic [2:0]  sdram_pin_command;
  logic [1:0]  sdram_pin_bank;
  logic [12:0] sdram_pin_address;
  logic [15:0] sdram_pin_data, sdram_pin_data_in;

  snapshot snap (
      .clk_smp         (clk_smp),
      .rst_smp         (rst_smp),
      .smp_i           (smp_i),
      .smp_q           (smp_q),
      .smp_count       (smp_count),
      .clk_sys125      (clk_sys125),
      .rst_sys125      (rst_sys125),
      .rst_power       (system_reset),
      .clk_sdram_rd    (clk_sdram_rd),
      .pps_tick        (pps_tick),
      .event_tick      (event_tick),
      .clk_sys62       (clk_sys62),
      .rst_sys62       (rst_sys62),
      .bus_sel         (snap_sel),
      .bus_we          (bus_we),
      .bus_offset      (bus_addr[6:0]),
      .bus_wdata       (bus_wdata[20:0]),
      .bus_ack         (snap_ack),
      .bus_rdata       (snap_rdata),
      .qspi_sclk       (qspi_sclk),
      .rst_qspi        (rst_qspi),
      .frame_reset     (rst_qspi | qspi_cs_n),
      .read_check      (snap_check),
      .read_address    (snap_address),
      .read_load       (snap_load),
      .read_in_flight  (snap_in_flight),
      .read_advance    (snap_advance),
      .read_ok         (snap_ok),
      .read_word       (snap_word),
      .read_word_valid (snap_word_valid),
      .pin_cke         (sdram_pin_cke),
      .pin_cs_n        (sdram_pin_cs_n),
      .pin_command     (sdram_pin_command),
      .pin_bank        (sdram_pin_bank),
      .pin_address     (sdram_pin_address),
      .pin_mask        (sdram_pin_mask),
      .pin_data        (sdram_pin_data),
      .pin_drive       (sdram_pin_drive),
      .pin_data_in     (sdram_pin_data_in)
  );

  sdram_pins sdram_cells (
      .clk_sys125  (clk_sys125),
      .pin_cke     (sdram_pin_cke),
      .pin_cs_n    (sdram_pin_cs_n),
      .pin_command (sdram_pin_command),
      .pin_bank    (sdram_pin_bank),
      .pin_address (sdram_pin_address),
      .pin_mask    (sdram_pin_mask),
      .pin_data    (sdram_pin_data),
      .pin_drive   (sdram_pin_drive),
      .pin_data_in (sdram_pin_data_in),
      .sdram_clk   (sdram_clk),
      .sdram_cke   (sdram_cke),
      .sdram_cs_n  (sdram_cs_n),
      .sdram_ras_n (sdram_ras_n),
      .sdram_cas_n (sdram_cas_n),
      .sdram_we_n  (sdram_we_n),
      .sdram_ba    (sdram_ba),
      .sdram_a     (sdram_a),
      .sdram_dqm   (sdram_dqm),
      .sdram_dq    (sdram_dq)
  );

  // CLOCK-LOSS HOLD NOT BUILT
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{smp_clock_lost, smp_count_changed};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

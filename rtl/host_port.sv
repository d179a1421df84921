// Host port: quad-SPI target, register bus master, global registers and measurement queue.
module host_port (
    // QUAD-SPI
    input  logic        qspi_sclk,
    input  logic        qspi_cs_n,
    input  logic [3:0]  qspi_io_in,
    output logic [3:0]  qspi_io_out,
    output logic [3:0]  qspi_io_oe,

    // CLOCKS AND RESETS
    input  logic        clk_sys62,
    input  logic        rst_sys62,
    input  logic        rst_qspi,          // released only while qspi_cs_n is high

    // REGISTER BUS
    output logic        bus_req,
    output logic        bus_we,
    output logic [23:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic [31:0] bus_rdata,

    // MEASUREMENT QUEUE WRITE SIDE
    input  logic [31:0] q_data,
    input  logic        q_valid,
    input  logic        q_last,
    output logic        q_ready,

    // CONTROLS
    output logic [3:0]  ctrl_reset_pulse,
    output logic [23:0] tic_period,
    output logic [1:0]  fe_gain,
    output logic [1:0]  led,
    output logic [39:0] lane_delay,
    output logic        irq_n,

    // STATUS
    input  logic        pll_lock,
    input  logic        smp_running,
    input  logic        smp_hold,
    input  logic        smp_in_reset,
    input  logic [15:0] overruns,          // clk_sys62
    input  logic [15:0] refused,           // clk_sys62
    input  logic        busy_backlog,      // clk_sys62

    // SNAPSHOT READ-BACK, QSPI_SCLK
    output logic        snap_check,
    output logic [22:0] snap_address,
    output logic        snap_load,
    output logic        snap_in_flight,
    output logic        snap_advance,
    input  logic        snap_ok,
    input  logic [31:0] snap_word,
    input  logic        snap_word_valid,

    // CLOCK-LOSS REPORT, CLK_SYS62
    input  logic [15:0] loss_count,
    input  logic [31:0] loss_gap,
    input  logic [23:0] sample_ratio,
    input  logic [31:0] loss_frozen,
    input  logic [31:0] loss_advance,
    input  logic [31:0] loss_held
);

  localparam logic [3:0] TIMEOUT = 4'd15;  // slaves ack within 8 cycles

  // RESETS
  // rst_link is the quad-SPI reset held into clk_sys62. It resets the
  // clk_sys62 ends of the crossings, so both ends always reset together.
  logic rst_link, bus_ready;

  sync_bit #(.RESET_VALUE(1'b1)) link_reset (.clk(clk_sys62), .rst(rst_qspi), .d(1'b0), .q(rst_link));
  sync_bit ready_stage (.clk(clk_sys62), .rst(rst_link), .d(!rst_sys62), .q(bus_ready));

  // QUAD-SPI TARGET
  logic        request_valid, request_write, request_taken, request_done, request_failed;
  logic [23:0] request_address;
  logic [31:0] request_data, request_rdata;
  logic [31:0] queue_word;
  logic        queue_word_valid, queue_not_empty, queue_in_flight, queue_advance, queue_streaming;
  logic [6:0]  queue_length;
  logic        queue_overflow;

  qspi_target target (
      .qspi_sclk        (qspi_sclk),
      .qspi_cs_n        (qspi_cs_n),
      .qspi_io_in       (qspi_io_in),
      .qspi_io_out      (qspi_io_out),
      .qspi_io_oe       (qspi_io_oe),
      .rst_qspi         (rst_qspi),
      .smp_hold         (smp_hold),
      .smp_running      (smp_running),
      .queue_overflow   (queue_overflow),
      .queue_word       (queue_word),
      .queue_word_valid (queue_word_valid),
      .queue_not_empty  (queue_not_empty),
      .queue_in_flight  (queue_in_flight),
      .queue_length     (queue_length),
      .queue_advance    (queue_advance),
      .queue_streaming  (queue_streaming),
      .snap_check       (snap_check),
      .snap_address     (snap_address),
      .snap_load        (snap_load),
      .snap_in_flight   (snap_in_flight),
      .snap_advance     (snap_advance),
      .snap_ok          (snap_ok),
      .snap_word        (snap_word),
      .snap_word_valid  (snap_word_valid),
      .clk_sys62        (clk_sys62),
      .rst_link         (rst_link),
      .bus_ready        (bus_ready),
      .request_valid    (request_valid),
      .request_write    (request_write),
      .request_address  (request_address),
      .request_data     (request_data),
      .request_taken    (request_taken),
      .request_done     (request_done),
      .request_failed   (request_failed),
      .request_rdata    (request_rdata)
  );

  // BUS MASTER
  // Global addresses are answered here and never appear on bus_req.
  logic        live, busy, local_access, local_select, local_ack;
  logic [3:0]  wait_count;
  logic [31:0] local_rdata;
  logic        ack_in;

  assign request_taken  = live && !busy && request_valid;
  assign ack_in         = local_access ? local_ack : bus_ack;
  assign request_done   = busy && (ack_in || wait_count == TIMEOUT);
  assign request_failed = !ack_in;
  assign request_rdata  = local_access ? local_rdata : bus_rdata;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      live         <= 1'b0;
      busy         <= 1'b0;
      local_access <= 1'b0;
      local_select <= 1'b0;
      wait_count   <= '0;
      bus_req      <= 1'b0;
      bus_we       <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
    end else begin
      live         <= 1'b1;
      bus_req      <= 1'b0;
      local_select <= 1'b0;
      if (request_taken) begin
        busy         <= 1'b1;
        wait_count   <= '0;
        bus_we       <= request_write;
        bus_addr     <= request_address;
        bus_wdata    <= request_data;
        local_access <= request_address[23:8] == 16'd0;
        if (request_address[23:8] == 16'd0) local_select <= 1'b1;
        else                                 bus_req      <= 1'b1;
      end else if (busy) begin
        wait_count <= wait_count + 4'd1;
        if (request_done) busy <= 1'b0;
      end
    end
  end

  // GLOBAL REGISTERS
  logic [10:0] queue_level;
  logic        epoch_dropped;
  logic [15:0] queue_dropped;

  global_regs registers (
      .clk_sys62        (clk_sys62),
      .rst_sys62        (rst_sys62),
      .select           (local_select),
      .write            (bus_we),
      .address          (bus_addr[11:0]),
      .wdata            (bus_wdata[23:0]),
      .ack              (local_ack),
      .rdata            (local_rdata),
      .pll_lock         (pll_lock),
      .smp_running      (smp_running),
      .smp_hold         (smp_hold),
      .smp_in_reset     (smp_in_reset),
      .overruns         (overruns),
      .refused          (refused),
      .busy_backlog     (busy_backlog),
      .loss_count       (loss_count),
      .loss_gap         (loss_gap),
      .sample_ratio     (sample_ratio),
      .loss_frozen      (loss_frozen),
      .loss_advance     (loss_advance),
      .loss_held        (loss_held),
      .queue_level      (queue_level),
      .epoch_dropped    (epoch_dropped),
      .queue_dropped    (queue_dropped),
      .queue_overflow   (queue_overflow),
      .ctrl_reset_pulse (ctrl_reset_pulse),
      .tic_period       (tic_period),
      .fe_gain          (fe_gain),
      .led              (led),
      .lane_delay       (lane_delay),
      .irq_n            (irq_n)
  );

  // MEASUREMENT QUEUE
  meas_queue queue (
      .clk_sys62       (clk_sys62),
      .rst_sys62       (rst_sys62),
      .rst_link        (rst_link),
      .q_data          (q_data),
      .q_valid         (q_valid),
      .q_last          (q_last),
      .q_ready         (q_ready),
      .level           (queue_level),
      .epoch_dropped   (epoch_dropped),
      .dropped         (queue_dropped),
      .qspi_sclk       (qspi_sclk),
      .rst_qspi        (rst_qspi),
      .read_in_flight  (queue_in_flight),
      .read_length     (queue_length),
      .read_advance    (queue_advance),
      .read_streaming  (queue_streaming),
      .read_word       (queue_word),
      .read_word_valid (queue_word_valid),
      .read_not_empty  (queue_not_empty)
  );

endmodule

// Unit testbench of the snapshot unit behind the host port, with an SDRAM model.
`timescale 1ns / 1ps

module tb_snapshot #(
    parameter int POWER_UP = 25000
);

  // CLOCKS
  logic clk_smp = 1'b0, clk_sys125 = 1'b0, clk_sys62 = 1'b0, clk_sdram_rd = 1'b0;
  real  smp_half = 4.1667;

  initial begin
    #3.3;
    forever #(smp_half) clk_smp = ~clk_smp;
  end

  initial forever #4.0 clk_sys125 = ~clk_sys125;

  initial begin
    #2.0;
    forever #4.0 clk_sdram_rd = ~clk_sdram_rd;
  end

  always @(posedge clk_sys125) clk_sys62 <= ~clk_sys62;

  // RESETS
  logic rst_power = 1'b0, hold_smp = 1'b0, hold_sys125 = 1'b0, hold_sys62 = 1'b0, hold_qspi = 1'b0;
  logic rst_smp, rst_sys125, rst_sys62, rst_qspi_request = 1'b0, rst_qspi;
  logic qspi_sclk = 1'b0, qspi_cs_n = 1'b1;

  reset_sync smp_sync    (.clk(clk_smp),    .reset_in(rst_power | hold_smp),    .reset_out(rst_smp));
  reset_sync sys125_sync (.clk(clk_sys125), .reset_in(rst_power | hold_sys125), .reset_out(rst_sys125));
  reset_sync sys62_sync  (.clk(clk_sys62),  .reset_in(rst_power | hold_sys62),  .reset_out(rst_sys62));

  // as in the top level: the quad-SPI reset is released at the next frame's start
  always @(posedge clk_sys62) begin
    if (rst_power || hold_qspi) rst_qspi_request <= 1'b1;
    else if (qspi_cs_n)         rst_qspi_request <= 1'b0;
  end

  always @(negedge qspi_cs_n or posedge rst_qspi_request) begin
    if (rst_qspi_request) rst_qspi <= 1'b1;
    else                  rst_qspi <= 1'b0;
  end

  // SAMPLES
  // Every sample is a function of its count, so any stretch of the memory
  // can be checked from the first count alone.
  logic [47:0] smp_count = '0;
  logic [3:0]  smp_i, smp_q;

  function automatic logic [7:0] sample_of(input logic [47:0] count);
    logic [47:0] mixed;
    mixed = count * 48'd2654435761;
    return mixed[23:16] ^ count[7:0];
  endfunction

  always @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) smp_count <= '0;
    else         smp_count <= smp_count + 48'd1;
  end

  assign {smp_i, smp_q} = sample_of(smp_count);

  // DEVICE UNDER TEST
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  logic [3:0]  io_bus, qspi_io_out, qspi_io_oe;
  logic        bus_req, bus_we, bus_ack, snap_ack, other_ack;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata, snap_rdata;
  logic        snap_sel;
  logic        q_ready, irq_n;
  logic [3:0]  ctrl_reset_pulse;
  logic [23:0] tic_period;
  logic [1:0]  fe_gain, led;
  logic [39:0] lane_delay;
  logic        snap_check, snap_load, snap_in_flight, snap_advance, snap_ok, snap_word_valid;
  logic [22:0] snap_address;
  logic [31:0] snap_word;
  logic        pps_tick = 1'b0;
  logic [1:0]  event_tick = 2'b00;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]   sdram_ba, sdram_dqm;
  wire [12:0]  sdram_a;
  wire [15:0]  sdram_dq;
  logic        pin_cke, pin_cs_n, pin_mask, pin_drive;
  logic [2:0]  pin_command;
  logic [1:0]  pin_bank;
  logic [12:0] pin_address;
  logic [15:0] pin_data, pin_data_in;

  for (genvar i = 0; i < 4; i++) begin : g_io
    assign io_bus[i] = host_oe ? host_io[i] : (qspi_io_oe[i] ? qspi_io_out[i] : 1'bz);
  end

  host_port host (
      .qspi_sclk        (qspi_sclk),
      .qspi_cs_n        (qspi_cs_n),
      .qspi_io_in       (io_bus),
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
      .q_data           (32'd0),
      .q_valid          (1'b0),
      .q_last           (1'b0),
      .q_ready          (q_ready),
      .ctrl_reset_pulse (ctrl_reset_pulse),
      .tic_period       (tic_period),
      .fe_gain          (fe_gain),
      .led              (led),
      .lane_delay       (lane_delay),
      .irq_n            (irq_n),
      .pll_lock         (1'b1),
      .smp_running      (!rst_smp),
      .smp_hold         (1'b0),
      .smp_in_reset     (rst_smp),
      .overruns         (16'd0),
      .busy_backlog     (1'b0),
      .snap_check       (snap_check),
      .snap_address     (snap_address),
      .snap_load        (snap_load),
      .snap_in_flight   (snap_in_flight),
      .snap_advance     (snap_advance),
      .snap_ok          (snap_ok),
      .snap_word        (snap_word),
      .snap_word_valid  (snap_word_valid)
  );

  assign snap_sel  = bus_req && bus_addr >= 24'h000180 && bus_addr < 24'h000200;
  assign bus_ack   = snap_ack | other_ack;
  assign bus_rdata = snap_ack ? snap_rdata : 32'd0;

  always @(posedge clk_sys62) other_ack <= bus_req && !snap_sel;

  snapshot #(.POWER_UP_CYCLES(POWER_UP)) dut (
      .clk_smp         (clk_smp),
      .rst_smp         (rst_smp),
      .smp_i           (smp_i),
      .smp_q           (smp_q),
      .smp_count       (smp_count),
      .clk_sys125      (clk_sys125),
      .rst_sys125      (rst_sys125),
      .rst_power       (rst_power),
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
      .pin_cke         (pin_cke),
      .pin_cs_n        (pin_cs_n),
      .pin_command     (pin_command),
      .pin_bank        (pin_bank),
      .pin_address     (pin_address),
      .pin_mask        (pin_mask),
      .pin_data        (pin_data),
      .pin_drive       (pin_drive),
      .pin_data_in     (pin_data_in)
  );

  sdram_pins pins (
      .clk_sys125  (clk_sys125),
      .pin_cke     (pin_cke),
      .pin_cs_n    (pin_cs_n),
      .pin_command (pin_command),
      .pin_bank    (pin_bank),
      .pin_address (pin_address),
      .pin_mask    (pin_mask),
      .pin_data    (pin_data),
      .pin_drive   (pin_drive),
      .pin_data_in (pin_data_in),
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

  sdram_model #(.POWER_UP(POWER_UP)) memory (
      .sdram_clk   (sdram_clk),
      .sdram_cke   (sdram_cke),
      .sdram_cs_n  (sdram_cs_n),
      .sdram_ras_n (sdram_ras_n),
      .sdram_cas_n (sdram_cas_n),
      .sdram_we_n  (sdram_we_n),
      .sdram_ba    (sdram_ba),
      .sdram_a     (sdram_a),
      .sdram_dqm   (sdram_dqm),
      .sdram_dq    (sdram_dq),
      .fpga_drives (dut.sdram.drive)
  );

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endtask

  // WRITE FIFO LEVEL AND WRITE RATE
  int      fifo_peak = 0;
  realtime first_write = 0.0, last_write = 0.0;
  int      bursts_in_capture = 0;

  always @(posedge clk_smp) begin
    if (!rst_smp && dut.running && 1024 - int'(dut.write_fifo.wr_free) > fifo_peak)
      fifo_peak = 1024 - int'(dut.write_fifo.wr_free);
  end

  always @(posedge clk_sys125) begin
    if (dut.capture_taken) begin
      if (bursts_in_capture == 0) first_write = $realtime;
      last_write = $realtime;
      bursts_in_capture++;
    end
  end

  // HOST MODEL
  real sclk_half = 10.0;

  task automatic clock(input logic [3:0] out, input bit drive, output logic [3:0] sampled);
    #2.0;
    host_oe = drive;
    host_io = drive ? out : 4'b0000;
    #(sclk_half - 2.0);
    qspi_sclk = 1'b1;
    sampled = io_bus;
    #(sclk_half);
    qspi_sclk = 1'b0;
  endtask

  task automatic frame_begin();
    #13;
    qspi_cs_n = 1'b0;
    #7;
  endtask

  task automatic frame_end();
    #5.0;
    host_oe   = 1'b0;
    qspi_cs_n = 1'b1;
    #40;
  endtask

  task automatic send_nibbles(input logic [31:0] value, input int count);
    logic [3:0] unused;
    for (int i = count - 1; i >= 0; i--) clock(value[4*i +: 4], 1'b1, unused);
  endtask

  task automatic receive_nibbles(input int count, output logic [31:0] value);
    logic [3:0] nibble;
    value = '0;
    for (int i = 0; i < count; i++) begin
      clock(4'b0000, 1'b0, nibble);
      value = {value[27:0], nibble};
    end
  endtask

  task automatic qspi_write(input logic [23:0] address, input logic [31:0] value, output logic [7:0] status);
    frame_begin();
    send_nibbles({24'd0, 8'h02}, 2);
    send_nibbles({8'd0, address}, 6);
    send_nibbles(value, 8);
    frame_end();
    status = 8'h80;
  endtask

  task automatic qspi_read(input logic [23:0] address, output logic [7:0] status, output logic [31:0] word);
    logic [31:0] value;
    frame_begin();
    send_nibbles({24'd0, 8'h0B}, 2);
    send_nibbles({8'd0, address}, 6);
    receive_nibbles(8, value);
    receive_nibbles(2, value);
    receive_nibbles(2, value);
    status = value[7:0];
    receive_nibbles(8, word);
    frame_end();
  endtask

  task automatic reg_write(input logic [23:0] address, input logic [31:0] value);
    logic [7:0] status;
    qspi_write(address, value, status);
  endtask

  task automatic reg_read(input logic [23:0] address, output logic [31:0] word);
    logic [7:0] status;
    int attempts = 0;
    do begin
      qspi_read(address, status, word);
      attempts++;
    end while (status[0] !== 1'b1 && attempts < 20);
    check(status[0] === 1'b1, $sformatf("READ of %h answered", address));
  endtask

  // Reads one SNAP_READ frame of count words into snap_words.
  logic [31:0] snap_words [$];
  logic [7:0]  snap_status;

  task automatic snap_frame(input logic [22:0] address, input int count, input int cut_nibbles);
    logic [31:0] value;
    logic [3:0]  nibble;
    frame_begin();
    send_nibbles({24'd0, 8'h0D}, 2);
    send_nibbles({9'd0, address}, 6);
    clock(4'b0000, 1'b0, nibble);
    check(nibble === 4'bzzzz, "SNAP_READ leaves the first dummy clock undriven");
    clock(4'b0000, 1'b0, nibble);
    check(nibble === 4'b0000, "SNAP_READ drives zero on the second dummy clock");
    receive_nibbles(2, value);
    snap_status = value[7:0];
    check(snap_status[7:6] === 2'b10, "SNAP_READ status bits 7:6");
    snap_words = {};
    for (int i = 0; i < count; i++) begin
      receive_nibbles(8, value);
      snap_words.push_back(value);
    end
    if (cut_nibbles > 0) receive_nibbles(cut_nibbles, value);
    frame_end();
  endtask

  // EXPECTED MEMORY
  logic [47:0] first_sample;

  function automatic logic [31:0] expected_word(input logic [22:0] address);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) word[31 - 8*i -: 8] = sample_of(first_sample + 48'(4 * address + i));
    return word;
  endfunction

  // Reads words from address on, retrying until the stream is ready, and
  // compares each word with the samples of the capture.
  int words_checked = 0, frames_waited = 0;

  task automatic read_back(input logic [22:0] address, input int count, input int per_frame);
    int got = 0, attempts = 0;
    while (got < count && attempts < 200) begin
      snap_frame(address + 23'(got), per_frame, 0);
      attempts++;
      if (snap_status[0] !== 1'b1) begin
        frames_waited++;
        for (int i = 0; i < snap_words.size(); i++)
          check(snap_words[i] === 32'd0, "words of a frame with status bit 0 clear are zero");
        #2000;
      end else begin
        for (int i = 0; i < snap_words.size(); i++) begin
          check(snap_words[i] === expected_word(address + 23'(got + i)),
                $sformatf("SNAP_READ word %h: %h, expected %h", address + 23'(got + i), snap_words[i],
                          expected_word(address + 23'(got + i))));
          words_checked++;
        end
        got += snap_words.size();
      end
    end
    check(got >= count, $sformatf("read back %0d of %0d words", got, count));
  endtask

  // STATUS
  task automatic wait_state(input logic [2:0] state, input int limit_us, output logic [31:0] status);
    realtime start;
    start = $realtime;
    do begin
      reg_read(24'h000183, status);
      if (status[2:0] !== state) #1000;
    end while (status[2:0] !== state && $realtime - start < limit_us * 1000.0);
    check(status[2:0] === state, $sformatf("state %0d reached (SNAP_STATUS %h)", state, status));
  endtask

  task automatic read_capture_result(output logic [31:0] written);
    logic [31:0] low, high;
    reg_read(24'h000184, written);
    reg_read(24'h000185, low);
    reg_read(24'h000186, high);
    first_sample = {high[15:0], low};
  endtask

  // backdoor check of whole blocks in the SDRAM model
  task automatic check_memory(input int blocks);
    int bad = 0;
    for (int w = 0; w < 8 * blocks; w++) begin
      logic [15:0] expected;
      expected = {sample_of(first_sample + 48'(2 * w)), sample_of(first_sample + 48'(2 * w + 1))};
      if (memory.memory[w] !== expected) begin
        bad++;
        if (bad < 5) $display("memory word %0d: %h, expected %h", w, memory.memory[w], expected);
      end
    end
    check(bad == 0, $sformatf("%0d of %0d SDRAM words hold the captured samples", 8 * blocks - bad, 8 * blocks));
  endtask

  task automatic capture(input int blocks, output logic [31:0] status);
    logic [31:0] written;
    reg_write(24'h000182, 32'(blocks - 1));
    reg_write(24'h000181, 32'd0);
    reg_write(24'h000180, 32'd1);
    wait_state(3'd5, 2000, status);
    read_capture_result(written);
    check(written == 32'(blocks), $sformatf("SNAP_WRITTEN %0d, expected %0d", written, blocks));
    check_memory(blocks);
  endtask

  // the length of a CONTROL reset, 16 cycles of clk_sys62
  localparam int SMP = 0, SYS125 = 1, SYS62 = 2, QSPI = 3;

  task automatic lone_reset(input int domain);
    if (domain == SMP)    hold_smp    = 1'b1;
    if (domain == SYS125) hold_sys125 = 1'b1;
    if (domain == SYS62)  hold_sys62  = 1'b1;
    if (domain == QSPI)   hold_qspi   = 1'b1;
    #256;
    {hold_smp, hold_sys125, hold_sys62, hold_qspi} = '0;
  endtask

  // SEQUENCE
  logic [31:0] status, word;

  initial begin
    #1;
    rst_power = 1'b1;
    #100;
    rst_power = 1'b0;

    // power-up: the 200 us wait
    wait_state(3'd1, 400, status);
    check(status[11] === 1'b1, "controller reset flag after power-up");
    check(memory.mode_loads == 1 && memory.refreshes >= 2, "initialization sequence");

    // CAPTURE AND READ-BACK
    capture(300, status);
    check(status[11:8] === 4'b0000, $sformatf("no flags after a whole capture (%h)", status));
    check(status[5:4] === 2'd1, "command count 1");
    $display("capture: %0d bursts in %.1f ns, %.1f MB/s sustained; write FIFO peak %0d words",
             bursts_in_capture, last_write - first_write,
             16.0 * (bursts_in_capture - 1) / ((last_write - first_write) * 1.0e-9) / 1.0e6, fifo_peak);
    check(fifo_peak <= 34, $sformatf("write FIFO peak %0d within the 34 words derived", fifo_peak));

    read_back(23'd0, 300, 100);
    read_back(23'd37, 200, 200);
    read_back(23'd1195, 5, 5);

    // a frame cut inside a word gets that word again
    snap_frame(23'd1100, 2, 3);
    read_back(23'd1102, 4, 4);

    // FIFO OVERFLOW
    // The controller stops taking words, so the FIFO fills.
    reg_write(24'h000182, 32'd2000);
    reg_write(24'h000180, 32'd1);
    wait_state(3'd4, 200, status);
    force dut.fifo_ready = 1'b0;
    #25000;
    release dut.fifo_ready;
    wait_state(3'd6, 200, status);
    check(status[8] === 1'b1, $sformatf("overflow flagged (%h)", status));
    read_capture_result(word);
    check_memory(int'(word));

    // LONE SAMPLE-DOMAIN RESET IN MID-CAPTURE
    reg_write(24'h000182, 32'd2000);
    reg_write(24'h000180, 32'd1);
    wait_state(3'd4, 200, status);
    #5000;
    lone_reset(SMP);
    wait_state(3'd6, 200, status);
    check(status[9] === 1'b1 && status[8] === 1'b0, $sformatf("sample-domain reset flagged (%h)", status));
    read_capture_result(word);
    check(word > 32'd0 && word < 32'd2001, $sformatf("blocks before the reset %0d", word));
    check_memory(int'(word));
    capture(64, status);

    // LONE CLK_SYS62 RESET IN MID-CAPTURE
    reg_write(24'h000182, 32'd499);
    reg_write(24'h000180, 32'd1);
    wait_state(3'd4, 200, status);
    lone_reset(SYS62);
    reg_read(24'h000183, status);
    check(status[2:0] === 3'd4 || status[2:0] === 3'd5, $sformatf("capture runs on after a clk_sys62 reset (%h)", status));
    reg_read(24'h000182, word);
    check(word === 32'h1FFFFF, "SNAP_LENGTH back at its reset value");
    wait_state(3'd5, 200, status);
    read_capture_result(word);
    check(word === 32'd500, "whole capture across a clk_sys62 reset");
    check_memory(500);

    // LONE CLK_SYS125 RESET IN MID-CAPTURE
    reg_write(24'h000182, 32'd2000);
    reg_write(24'h000180, 32'd1);
    wait_state(3'd4, 200, status);
    lone_reset(SYS125);
    reg_read(24'h000183, status);
    check(status[11] === 1'b1, $sformatf("controller reset flag (%h)", status));
    wait_state(3'd1, 50, status);
    capture(100, status);
    read_back(23'd10, 50, 50);

    // LONE QUAD-SPI RESET IN MID-READ-BACK
    read_back(23'd0, 40, 40);
    fork
      snap_frame(23'd40, 30, 0);
      begin
        #2000;
        lone_reset(QSPI);
      end
    join
    read_back(23'd60, 40, 40);

    // LONE CLK_SYS125 RESET IN MID-READ-BACK
    fork
      snap_frame(23'd100, 30, 0);
      begin
        #2000;
        lone_reset(SYS125);
      end
    join
    wait_state(3'd1, 50, status);
    read_back(23'd100, 40, 40);

    // READ-BACK ACROSS MANY REFRESHES
    read_back(23'd0, 400, 400);

    $display("SDRAM: %0d writes, %0d reads, %0d activates, %0d refreshes, longest refresh gap %0d edges, %0d words masked by a reset, %0d rule errors",
             memory.writes, memory.reads, memory.activates, memory.refreshes, memory.max_refresh_gap,
             memory.masked_words, memory.errors);
    $display("read-back: %0d words checked, %0d frames waited", words_checked, frames_waited);
    check(memory.errors == 0, "SDRAM rules");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  real limit_ms = 30.0;

  initial begin
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1000000.0);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

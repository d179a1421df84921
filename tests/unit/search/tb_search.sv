`timescale 1ns / 1ps

// The search bank driven from a case folder: samples, host writes, and the hand-off seen on the loop-engine bus.
module tb_search;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_sys62 = 1'b0;
  always #4.167 clk_smp = ~clk_smp;
  always #8.0 clk_sys62 = ~clk_sys62;

  // DEVICE UNDER TEST
  logic        rst_smp = 1'b1, rst_sys62 = 1'b1;
  logic        rst_report = 1'b1;                  // whole-chip reset of the sample side
  logic        rst_sys62_config = 1'b1;            // and of the clk_sys62 side
  logic [3:0]  sample_i = '0, sample_q = '0;
  logic        sample_valid = 1'b0;
  logic [47:0] sample_count = '0;
  logic        bus_sel = 1'b0, bus_we = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        loop_sel = 1'b0, loop_ack;
  logic        engine_sel, engine_we;
  logic [23:0] engine_addr;
  logic [31:0] engine_wdata;
  logic        engine_ack;

  search_bank dut (.*);

  // CASE FILES
  string       folder;
  longint      count0, total, finish_count, smp_reset_at, sys62_reset_at;
  int          run_to_end;
  localparam int MAX_SAMPLES = 1 << 21;
  logic [7:0]  samples [MAX_SAMPLES];
  longint      write_count [$];
  int          write_address [$];
  int          write_data [$];
  int          out;

  task automatic load_case();
    int file, address, data;
    longint count;
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=FOLDER");
    file = $fopen({folder, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/config.txt", folder);
    void'($fscanf(file, "%d %d %d %d %d %d", count0, total, finish_count, smp_reset_at, sys62_reset_at,
                  run_to_end));
    $fclose(file);
    if (total > MAX_SAMPLES) $fatal(1, "%0d samples, the bench holds %0d", total, MAX_SAMPLES);
    $readmemh({folder, "/samples.hex"}, samples);
    file = $fopen({folder, "/program.txt"}, "r");
    while ($fscanf(file, "W %d %h %h\n", count, address, data) == 3) begin
      write_count.push_back(count);
      write_address.push_back(address);
      write_data.push_back(data);
    end
    $fclose(file);
  endtask

  // SAMPLES
  // The count runs from count0 over the file; past its end the samples are
  // zero codes, so a sweep that runs on sees no signal.
  longint position = 0;

  always @(posedge clk_smp) begin
    if (!rst_smp) begin
      sample_count <= 48'(count0 + position);
      sample_valid <= 1'b1;
      if (position < total) {sample_q, sample_i} <= samples[position];
      else                  {sample_q, sample_i} <= 8'h77;
      position <= position + 1;
    end
  end

  // LOOP-ENGINE BUS
  // The engine answers three cycles after a request. Host reads of the
  // engine go out every 29 cycles, so hand-off writes meet them.
  logic [2:0] engine_pipe = '0;
  int         host_requests = 0, host_answers = 0, stray_answers = 0;
  logic       engine_quiet = 1'b0;             // no host engine requests across a clk_sys62 reset
  logic [3:0] host_pipe = '0;

  assign engine_ack = engine_pipe[2];

  always @(posedge clk_sys62) begin
    engine_pipe <= {engine_pipe[1:0], engine_sel};
    host_pipe   <= {host_pipe[2:0], loop_sel};
    if (loop_ack) begin
      if (host_pipe[2]) host_answers++;
      else              stray_answers++;
    end
    if (engine_sel && engine_we && !loop_sel) begin
      $fdisplay(out, "H %06x %08x", engine_addr, engine_wdata);
      last_write_time = $realtime;
    end
  end

  // LATENCIES
  // Samples from the round's end count to the detected state, and time
  // from then to the last hand-off write.
  longint detected_count = -1, detected_end;
  realtime detected_time, last_write_time = 0;

  always @(posedge clk_smp) begin
    if (dut.core.state == 3'd3 && detected_count < 0) begin
      detected_count = longint'(sample_count);
      detected_end   = longint'(dut.core.detection_end);
      detected_time  = $realtime;
    end
  end

  int cycle = 0;
  always @(posedge clk_sys62) begin
    cycle++;
    loop_sel <= 1'b0;
    if (!rst_sys62 && !engine_quiet && cycle % 29 == 0 && !bus_sel) begin
      loop_sel <= 1'b1;
      host_requests++;
    end
  end

  // HOST
  // Requests are driven and answers sampled at the falling edge, away from
  // the edge on which the bank registers them.
  task automatic bus_access(input logic write, input int address, input int data, output int rdata);
    @(negedge clk_sys62);
    while (loop_sel || cycle % 29 == 28) @(negedge clk_sys62);
    bus_sel   = 1'b1;
    bus_we    = write;
    bus_addr  = 24'(address);
    bus_wdata = data;
    @(negedge clk_sys62);
    bus_sel = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      if (bus_ack) begin
        rdata = bus_rdata;
        return;
      end
      @(negedge clk_sys62);
    end
    $fdisplay(out, "Error: no answer from %06x", address);
    rdata = 0;
  endtask

  int   rdata, status;
  logic smp_reset_released = 1'b0, reset_status_read = 1'b0, sys62_reset_done = 1'b0;

  task automatic read_status();
    bus_access(1'b0, 32'h000201, 0, status);
    $fdisplay(out, "P %08x", status);
  endtask

  // A lone clk_sys62 reset of 16 cycles, as CONTROL bit 2 gives, with STATUS
  // read before it and in the first cycle after it.
  task automatic reset_sys62();
    read_status();
    engine_quiet = 1'b1;
    repeat (8) @(posedge clk_sys62);
    rst_sys62 = 1'b1;
    repeat (16) @(posedge clk_sys62);
    rst_sys62    = 1'b0;
    engine_quiet = 1'b0;
    $fdisplay(out, "X %0d", count0 + position);
    read_status();
    sys62_reset_done = 1'b1;
  endtask

  initial begin
    load_case();
    out = $fopen({folder, "/sim.txt"}, "w");
    repeat (20) @(posedge clk_sys62);
    rst_sys62        = 1'b0;
    rst_sys62_config = 1'b0;
    repeat (10) @(posedge clk_smp);
    rst_report = 1'b0;
    rst_smp    = 1'b0;

    foreach (write_count[n]) begin
      // STATUS in the first clk_sys62 cycle after a lone sample-domain reset
      if (smp_reset_at > 0 && write_count[n] > smp_reset_at && !reset_status_read) begin
        wait (smp_reset_released);
        bus_access(1'b0, 32'h000201, 0, rdata);
        $fdisplay(out, "S %08x", rdata);
        reset_status_read = 1'b1;
      end
      if (sys62_reset_at > 0 && write_count[n] > sys62_reset_at && !sys62_reset_done) begin
        while (count0 + position < sys62_reset_at) @(posedge clk_sys62);
        reset_sys62();
      end
      while (count0 + position < write_count[n]) @(posedge clk_sys62);
      bus_access(1'b1, write_address[n], write_data[n], rdata);

      // STATUS back to back after a START that follows the clk_sys62 reset
      if (write_address[n] == 32'h000200 && write_data[n][1:0] == 2'd1) begin
        $fdisplay(out, "C %0d", count0 + position);
        if (sys62_reset_done) repeat (64) read_status();
      end
    end

    // wait for a final state or the case's last count
    forever begin
      repeat (200) @(posedge clk_sys62);
      read_status();
      if ((status[2:0] >= 3'd3 && run_to_end == 0) || count0 + position >= finish_count) break;
    end
    repeat (2000) @(posedge clk_sys62);

    for (int offset = 1; offset < 32; offset++) begin
      bus_access(1'b0, 32'h000200 + offset, 0, rdata);
      $fdisplay(out, "R %06x %08x", 32'h000200 + offset, rdata);
    end
    $fdisplay(out, "B %0d %0d %0d", host_requests, host_answers, stray_answers);
    if (detected_count >= 0)
      $fdisplay(out, "L %0d %0d %0d", detected_count, detected_end,
                longint'(last_write_time - detected_time));
    $fclose(out);
    $finish;
  end

  // A lone sample-domain reset in mid-sweep, when the case asks for one.
  initial begin
    wait (!rst_smp);
    if (smp_reset_at > 0) begin
      while (count0 + position < smp_reset_at) @(posedge clk_smp);
      rst_smp = 1'b1;
      repeat (16) @(posedge clk_smp);
      rst_smp            = 1'b0;
      smp_reset_released = 1'b1;
    end
  end

endmodule

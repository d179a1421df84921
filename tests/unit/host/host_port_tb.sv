// Unit testbench of the host port with a bit-banging quad-SPI host.
`timescale 1ns / 1ps

module host_port_tb;

  // RANDOM NUMBERS
  // $random with an explicit state, because Icarus cannot reseed $urandom
  // from a plusarg.
  integer rng_state = 1;
  bit     seeded = 1'b0;

  function automatic logic [31:0] random_word();
    return $random(rng_state);
  endfunction

  function automatic int random_range(input int high, input int low = 0);
    logic [31:0] value;
    value = random_word();
    return low + int'(value % 32'(high - low + 1));
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", rng_state)) $display("seed %0d", rng_state);
    seeded = 1'b1;
  end

  // CLOCKS
  logic clk_sys62 = 1'b0;
  real  sys_half = 8.0;

  initial begin
    wait (seeded);
    #(random_range(1000) / 100.0);
    forever #(sys_half) clk_sys62 = ~clk_sys62;
  end

  // DEVICE UNDER TEST
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b0;
  logic [3:0]  qspi_io_out, qspi_io_oe;
  logic [3:0]  host_io = '0;
  logic        host_oe = 1'b0;
  logic [3:0]  io_bus;
  logic        rst_sys62 = 1'b0;
  logic        rst_qspi  = 1'b0;
  logic        bus_req, bus_we, bus_ack;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [31:0] q_data = '0;
  logic        q_valid = 1'b0, q_last = 1'b0, q_ready;
  logic [3:0]  ctrl_reset_pulse;
  logic [23:0] tic_period;
  logic [1:0]  fe_gain, led;
  logic [39:0] lane_delay;
  logic        irq_n;
  logic        pll_lock = 1'b1, smp_running = 1'b0, smp_hold = 1'b0, smp_in_reset = 1'b1;
  logic [15:0] overruns = 16'h0000, refused = 16'h0000;
  logic        busy_backlog = 1'b0;

  for (genvar i = 0; i < 4; i++) begin : g_io
    assign io_bus[i] = host_oe ? host_io[i] : (qspi_io_oe[i] ? qspi_io_out[i] : 1'bz);
  end

  host_port dut (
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
      .q_data           (q_data),
      .q_valid          (q_valid),
      .q_last           (q_last),
      .q_ready          (q_ready),
      .ctrl_reset_pulse (ctrl_reset_pulse),
      .tic_period       (tic_period),
      .fe_gain          (fe_gain),
      .led              (led),
      .lane_delay       (lane_delay),
      .irq_n            (irq_n),
      .pll_lock         (pll_lock),
      .smp_running      (smp_running),
      .smp_hold         (smp_hold),
      .smp_in_reset     (smp_in_reset),
      .overruns         (overruns),
      .refused          (refused),
      .busy_backlog     (busy_backlog)
  );

  // CHECK COUNTERS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0.1f ns: %s", $realtime, what);
    end
  endtask

  always @(*) begin
    if (host_oe && |qspi_io_oe) begin
      failed++;
      $display("FAIL %0.1f ns: bus contention on qspi_io", $realtime);
    end
  end

  // RESETS AS THE TOP GENERATES THEM
  // Lone resets last 16 cycles. The quad-SPI reset is released at a clk_sys62
  // edge while CS_N is high.
  int sys_reset_cycles = 0;
  int qspi_reset_cycles = 0;

  always @(posedge clk_sys62) begin
    if (ctrl_reset_pulse[2]) begin
      #1 rst_sys62 = 1'b1;
      sys_reset_cycles = 16;
    end
    if (ctrl_reset_pulse[3]) begin
      #1 rst_qspi = 1'b1;
      qspi_reset_cycles = 16;
    end
  end

  always @(posedge clk_sys62) begin
    if (sys_reset_cycles > 0) begin
      sys_reset_cycles--;
      if (sys_reset_cycles == 0) #1 rst_sys62 = 1'b0;
    end
  end

  always @(posedge clk_sys62) begin
    if (qspi_reset_cycles > 1) qspi_reset_cycles--;
    else if (qspi_reset_cycles == 1 && qspi_cs_n) begin
      qspi_reset_cycles = 0;
      #1 rst_qspi = 1'b0;
    end
  end

  int pulses [4] = '{0, 0, 0, 0};

  always @(posedge clk_sys62) begin
    for (int i = 0; i < 4; i++) if (ctrl_reset_pulse[i] === 1'b1) pulses[i]++;
  end

  // write FIFO occupancy as the clk_sys62 side sees it
  int fifo_level_max = 0;

  always @(posedge clk_sys62) begin
    int level;
    level = int'(dut.target.gray_to_binary(dut.target.fifo_write_sync) - dut.target.fifo_read_pointer);
    if (level > fifo_level_max) fifo_level_max = level;
  end

  // REGISTER BUS SLAVE
  // Channel blocks ack reads in 1-4 cycles and writes in 1-8, code memories
  // ack writes in 8, other addresses in 1. Addresses from 0xF00000 up never
  // ack, to exercise the master's time-out.
  logic [31:0] channel_memory [24'h001000:24'h0015FF];
  logic [55:0] expected_writes [$];
  int          bus_writes_seen = 0;
  int          outstanding = 0;

  initial begin
    for (int i = 24'h001000; i < 24'h001600; i++) channel_memory[i] = '0;
    bus_ack   = 1'b0;
    bus_rdata = '0;
    forever begin
      logic [23:0] address;
      logic        write;
      logic [31:0] data;
      int          latency;
      @(posedge clk_sys62);
      if (bus_req === 1'b1) begin
        address = bus_addr;
        write   = bus_we;
        data    = bus_wdata;
        check(address >= 24'h000100, "no bus_req for global addresses");
        if (address >= 24'hF00000) latency = 0;
        else if (address >= 24'h010000 && address < 24'h01C000) latency = write ? 8 : 1;
        else if (address >= 24'h001000 && address < 24'h001600) latency = write ? random_range(8, 1) : random_range(4, 1);
        else latency = 1;
        if (write && address < 24'hF00000) begin
          bus_writes_seen++;
          if (expected_writes.size() == 0) check(0, $sformatf("unexpected bus write %h <= %h", address, data));
          else check(expected_writes.pop_front() == {address, data}, $sformatf("bus write order at %h", address));
          if (address >= 24'h001000 && address < 24'h001600) channel_memory[address] = data;
        end
        if (latency > 0) begin
          outstanding = 1;
          repeat (latency - 1) @(posedge clk_sys62);
          #1;
          bus_ack   = 1'b1;
          bus_rdata = write ? 32'd0
                    : (address >= 24'h001000 && address < 24'h001600) ? channel_memory[address] : 32'd0;
          @(posedge clk_sys62);
          #1;
          bus_ack   = 1'b0;
          bus_rdata = '0;
          outstanding = 0;
        end
      end
    end
  end

  always @(posedge clk_sys62) begin
    if (bus_req === 1'b1 && outstanding) check(0, "second bus_req while one is outstanding");
  end

  // HOST MODEL
  real sclk_half     = 10.0;     // 50 MHz
  int  pause_percent = 0;        // chance of a stretched half clock
  real pause_max     = 300.0;
  int  long_percent  = 0;        // chance of a 2 us stop inside a frame

  task automatic half_clock(input real extra);
    real t;
    t = sclk_half + extra;
    if (pause_percent > 0 && random_range(99) < pause_percent) t += random_range(int'(pause_max), 1);
    if (long_percent > 0 && random_range(999) < long_percent) t += 2000.0;
    #(t);
  endtask

  // One clock: the host changes its lines after the falling edge and both
  // sides sample at the rising edge.
  task automatic clock(input logic [3:0] out, input bit drive, output logic [3:0] sampled);
    #2.0;
    host_oe = drive;
    host_io = drive ? out : 4'b0000;
    half_clock(-2.0);
    qspi_sclk = 1'b1;
    sampled = io_bus;
    half_clock(0.0);
    qspi_sclk = 1'b0;
  endtask

  task automatic frame_begin();
    #(random_range(20, 5));
    qspi_cs_n = 1'b0;
    #(random_range(15, 5));
  endtask

  task automatic frame_end();
    #5.0;
    host_oe   = 1'b0;
    qspi_cs_n = 1'b1;
    #(random_range(60, 20));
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

  task automatic command_address(input logic [7:0] command, input logic [23:0] address);
    send_nibbles({24'd0, command}, 2);
    send_nibbles({8'd0, address}, 6);
  endtask

  // OLD WORDS AFTER A LONE CLK_SYS62 RESET
  // From a lone clk_sys62 reset until the reader takes its flush, no word the
  // reader hands out may have been written since the reset. The least
  // distance of such a word below the flush point is kept.
  int  flush_trials = 40;
  bit  reader_before_flush = 1'b0;
  bit  rewritten [1024];
  int  posted_flush = -1;
  int  old_words = 0;
  int  flush_margin = 2048;
  int  sys_resets = 0;

  initial void'($value$plusargs("flush_trials=%d", flush_trials));

  always @(posedge rst_sys62) begin
    sys_resets++;
    reader_before_flush = 1'b1;
    posted_flush = -1;
    foreach (rewritten[i]) rewritten[i] = 1'b0;
  end

  always @(posedge clk_sys62) begin
    if (reader_before_flush && dut.queue.write_enable) rewritten[int'(dut.queue.write_pointer[9:0])] = 1'b1;
    if (dut.queue.visible_toggle == dut.queue.acknowledge_sync && dut.queue.flush_pending)
      posted_flush = int'(dut.queue.flush_point);
  end

  always @(posedge qspi_sclk) begin
    if (reader_before_flush && dut.target.load_queue && dut.queue.read_word_valid) begin
      int address;
      address = int'(dut.queue.read_address);
      old_words++;
      check(!rewritten[address % 1024], $sformatf("old word at %0d handed out after the writer rewrote it", address));
      if (posted_flush >= 0 && (posted_flush - 1 - address + 2048) % 2048 < flush_margin)
        flush_margin = (posted_flush - 1 - address + 2048) % 2048;
    end
    if (reader_before_flush && dut.queue.visible_sync != dut.queue.acknowledge_toggle && dut.queue.visible_flush
        && !dut.queue.read_streaming)
      reader_before_flush = 1'b0;
  end

  // READ-TIME MEASUREMENT
  realtime request_time, answer_time;
  realtime read_latency_min = 1.0e9, read_latency_max = 0.0;
  realtime read_margin_min = 1.0e9;
  realtime first_stage_time;
  int      reads_answered = 0, reads_late = 0;

  always @(dut.target.read_toggle) request_time = $realtime;
  always @(dut.target.read_done_token) begin
    if (dut.target.read_done_token === dut.target.read_toggle && !rst_qspi && !dut.rst_link)
      answer_time = $realtime;
  end

  logic [7:0]  last_status;
  logic [31:0] last_word;
  real         read_pause_ns = 0.0;    // SCLK stop after the third dummy clock

  task automatic qspi_read(input logic [23:0] address, output logic [7:0] status, output logic [31:0] word);
    logic [31:0] value;
    logic [3:0]  nibble;
    realtime     edge_time;
    frame_begin();
    command_address(8'h0B, address);
    for (int i = 0; i < 10; i++) begin
      clock(4'b0000, 1'b0, nibble);
      // clock 17 is where the answer must already sit in the first stage
      if (i == 9) first_stage_time = $realtime - sclk_half;
      if (i < 2) check(nibble === 4'bzzzz, "READ leaves the first two dummy clocks undriven");
      else       check(nibble === 4'b0000, "READ drives zeros from the third dummy clock");
      if (i == 3 && read_pause_ns > 0.0) #(read_pause_ns);
    end
    receive_nibbles(2, value);
    status = value[7:0];
    receive_nibbles(8, word);
    receive_nibbles(2, value);
    check(value[7:0] === 8'h00, "READ shifts zeros after the word");
    frame_end();
    check(status[7:6] === 2'b10, $sformatf("READ status bits 7:6 (status %h)", status));
    if (status[0] === 1'b1) begin
      reads_answered++;
      if (pause_percent == 0 && long_percent == 0 && sclk_half == 10.0 && read_pause_ns == 0.0) begin
        edge_time = first_stage_time;
        if (edge_time - answer_time < read_margin_min) read_margin_min = edge_time - answer_time;
        if (answer_time - request_time < read_latency_min) read_latency_min = answer_time - request_time;
        if (answer_time - request_time > read_latency_max) read_latency_max = answer_time - request_time;
      end
    end else begin
      reads_late++;
      check(word === 32'd0, "an invalid READ word is zero");
    end
    last_status = status;
    last_word   = word;
  endtask

  // Icarus mishandles queues local to automatic tasks, so the words to
  // write and the record to push live in module-level queues.
  logic [31:0] write_words [$];
  logic [31:0] record_words [$];

  task automatic qspi_write(input logic [23:0] address, input int cut_nibbles);
    frame_begin();
    command_address(8'h02, address);
    for (int i = 0; i < write_words.size(); i++) begin
      if (address >= 24'h001000 && address < 24'hF00000) expected_writes.push_back({address + 24'(i), write_words[i]});
      send_nibbles(write_words[i], 8);
    end
    if (cut_nibbles > 0) send_nibbles(random_word(), cut_nibbles);
    frame_end();
  endtask

  // Reads until the status byte says the word is valid.
  task automatic reg_read(input logic [23:0] address, output logic [31:0] word);
    logic [7:0] status;
    int         attempts = 0;
    do begin
      qspi_read(address, status, word);
      attempts++;
    end while (status[0] !== 1'b1 && attempts < 20);
    check(status[0] === 1'b1, $sformatf("READ of %h answered within 20 attempts", address));
  endtask

  task automatic reg_write(input logic [23:0] address, input logic [31:0] value);
    write_words = {value};
    qspi_write(address, 0);
  endtask

  task automatic expect_reg(input logic [23:0] address, input logic [31:0] value, input string what);
    logic [31:0] word;
    reg_read(address, word);
    check(word === value, $sformatf("%s: read %h, expected %h", what, word, value));
  endtask

  // QUEUE READS
  // The host parses records from the stream. A zero word at a record
  // boundary means the queue was empty and carries no data.
  logic [31:0] expected_stream [$];
  int          record_left = 0;
  int          queue_words_read = 0;
  int          zero_words = 0;
  bit          stream_free = 1'b0;     // records not compared, the monitor judges them

  task automatic take_queue_word(input logic [31:0] word);
    if (record_left == 0 && word == 32'd0) begin
      zero_words++;
      return;
    end
    if (record_left == 0) record_left = int'(word[22:16]);
    record_left--;
    queue_words_read++;
    if (stream_free) return;
    if (expected_stream.size() == 0) check(0, $sformatf("queue word %h beyond the expected stream", word));
    else begin
      logic [31:0] expected;
      expected = expected_stream.pop_front();
      check(word === expected, $sformatf("queue word %h, expected %h", word, expected));
    end
  endtask

  // A frame may start a lone clk_sys62 reset as word reset_at is shifted out.
  event sys_reset_request;
  bit   frame_may_be_cut = 1'b0;   // a quad-SPI reset may end the frame's answer

  always @(sys_reset_request) hold_sys_reset(300.0);

  task automatic qspi_queue_read(input int words, input int cut_nibbles, output logic [7:0] status,
                                 input int reset_at = -1);
    logic [31:0] value;
    logic [3:0]  nibble;
    frame_begin();
    command_address(8'h0C, 24'(random_word()));
    clock(4'b0000, 1'b0, nibble);
    check(frame_may_be_cut || nibble === 4'bzzzz, "QUEUE_READ leaves the first dummy clock undriven");
    clock(4'b0000, 1'b0, nibble);
    check(frame_may_be_cut || nibble === 4'b0000, "QUEUE_READ drives zero on the second dummy clock");
    receive_nibbles(2, value);
    status = value[7:0];
    check(frame_may_be_cut || status[7:6] === 2'b10, "QUEUE_READ status bits 7:6");
    for (int i = 0; i < words; i++) begin
      if (i == reset_at) -> sys_reset_request;
      receive_nibbles(8, value);
      take_queue_word(value);
    end
    if (cut_nibbles > 0) receive_nibbles(cut_nibbles, value);
    frame_end();
    last_status = status;
  endtask

  // Drains until a frame returns only zeros and the expected stream is empty.
  task automatic drain_queue(input int max_frames);
    logic [7:0] status;
    int         frames = 0;
    int         words_before;
    do begin
      words_before = queue_words_read;
      qspi_queue_read(random_range(24, 4), (random_range(3) == 0) ? random_range(7, 1) : 0, status);
      frames++;
    end while ((queue_words_read != words_before || expected_stream.size() != 0 || record_left != 0) && frames < max_frames);
    check(expected_stream.size() == 0, $sformatf("queue drained (%0d words missing)", expected_stream.size()));
  endtask

  // One QUEUE_READ frame that starts a lone clk_sys62 reset while word
  // position of the head record is in flight. SCLK drops to slow_half from
  // there, and the frame runs on until the writer has filled the queue again.
  bit fill_done;

  task automatic queue_read_across_reset(input int position, input int length, input real slow_half);
    logic [31:0] value;
    logic [3:0]  nibble;
    real         fast_half;
    int          words_before, failed_before;
    fast_half    = sclk_half;
    words_before = queue_words_read;
    frame_begin();
    command_address(8'h0C, 24'(random_word()));
    clock(4'b0000, 1'b0, nibble);
    clock(4'b0000, 1'b0, nibble);
    receive_nibbles(2, value);
    for (int i = 0; i < position; i++) begin
      receive_nibbles(8, value);
      take_queue_word(value);
    end

    -> sys_reset_request;
    sclk_half     = slow_half;
    failed_before = failed;
    for (int i = position; i < length; i++) begin
      receive_nibbles(8, value);
      take_queue_word(value);
    end
    check(failed == failed_before, $sformatf("words %0d to %0d of the record as written before the reset",
                                             position, length - 1));
    check(record_left == 0 && queue_words_read - words_before == length,
          $sformatf("record of %0d words finished across the reset at word %0d", length, position));

    receive_nibbles(8, value);
    check(value === 32'd0, $sformatf("zero word after the record finished across the reset (word %h)", value));
    take_queue_word(value);
    while (!fill_done) begin
      receive_nibbles(8, value);
      take_queue_word(value);
    end
    frame_end();
    sclk_half = fast_half;
  endtask

  // A position in the expected stream at or after first that is not a
  // record header and has at least room words of its record after it.
  function automatic int cut_inside(input int first, input int room = 1);
    int          start;
    logic [31:0] head;
    start = 0;
    forever begin
      head = expected_stream[start];
      if (start + int'(head[22:16]) - room > first) return first > start ? first : start + 1;
      start += int'(head[22:16]);
    end
  endfunction

  // QUEUE_LEVEL 0 and status bit 2 clear in every READ until it is answered.
  task automatic expect_queue_empty(input string what);
    logic [7:0]  status;
    logic [31:0] word;
    int          attempts = 0;
    do begin
      qspi_read(24'h000006, status, word);
      attempts++;
      check(status[2] === 1'b0, $sformatf("%s: status %h, expected bit 2 clear", what, status));
    end while (status[0] !== 1'b1 && attempts < 20);
    check(status[0] === 1'b1 && word === 32'd0, $sformatf("%s: QUEUE_LEVEL %0d, expected 0", what, word));
  endtask

  // LOOP ENGINE MODEL
  logic accepted = 1'b0;
  int   gap_percent = 20;

  always @(posedge clk_sys62) accepted <= q_valid && q_ready;

  task automatic push_record();
    for (int i = 0; i < record_words.size(); i++) begin
      @(negedge clk_sys62);
      while (gap_percent > 0 && random_range(99) < gap_percent) begin
        q_valid = 1'b0;
        @(negedge clk_sys62);
      end
      q_data  = record_words[i];
      q_last  = i == record_words.size() - 1;
      q_valid = 1'b1;
      do @(negedge clk_sys62); while (!accepted);
      q_valid = 1'b0;
      q_last  = 1'b0;
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] kind, input int channel, input int length);
    return {kind, 5'(channel), 7'(length), 8'(random_word()), 8'(random_range(31))};
  endfunction

  // Builds an epoch: a marker and then dump and TIC records.
  int          dropped_expected = 0;
  logic [31:0] epoch_words [$];
  int          epoch_marker_word2;
  int          epoch_lost;                 // TICs lost in the read-out that the marker reports

  task automatic build_epoch(input int dumps, input int tics, input int lost = 0);
    logic [31:0] count_high;
    epoch_words = {};
    epoch_lost  = lost;
    count_high  = {16'(lost), 16'(random_word())};
    epoch_words.push_back(32'h3003_0000);
    epoch_words.push_back(random_word());
    epoch_words.push_back(count_high);
    epoch_marker_word2 = 2;
    for (int d = 0; d < dumps; d++) begin
      epoch_words.push_back(header(4'h1, random_range(23), 11));
      for (int w = 1; w < 11; w++) epoch_words.push_back((random_range(7) == 0) ? 32'd0 : random_word());
    end
    for (int t = 0; t < tics; t++) begin
      epoch_words.push_back(header(4'h2, random_range(23), 8));
      for (int w = 1; w < 8; w++) epoch_words.push_back((random_range(7) == 0) ? 32'd0 : random_word());
    end
  endtask

  // Pushes the built epoch record by record. The marker frame's word 2
  // brings the lost TICs in its upper half, and the record carries the
  // dropped count there. An epoch is admitted, dropped by the admission rule
  // and counted, or discarded by a reset without a count.
  typedef enum int {ADMITTED, DROPPED, DISCARDED} fate_t;

  task automatic build_sized_epoch(input int total);
    int rest, dumps;
    rest  = total - 3;
    dumps = rest / 11;
    while ((rest - 11 * dumps) % 8 != 0) dumps--;
    build_epoch(dumps, (rest - 11 * dumps) / 8);
  endtask

  task automatic push_epoch(input fate_t fate);
    bit admitted;
    int          index = 0;
    admitted = fate == ADMITTED;
    while (index < epoch_words.size()) begin
      int          length;
      logic [31:0] first;
      first  = epoch_words[index];
      length = int'(first[22:16]);
      record_words = {};
      for (int w = 0; w < length; w++) record_words.push_back(epoch_words[index + w]);
      push_record();
      if (admitted) begin
        for (int w = 0; w < length; w++) begin
          logic [31:0] value;
          value = record_words[w];
          if (index == 0 && w == 2) value[31:16] = 16'(dropped_expected + epoch_lost);
          expected_stream.push_back(value);
        end
      end
      index += length;
    end
    if (fate == DROPPED) dropped_expected++;
    if (fate != DISCARDED) dropped_expected += epoch_lost;
  endtask

  // Two admitted epochs of total words from an empty queue, the first at
  // most 301 words so that the second marker is admitted.
  task automatic fill_epochs(input int total);
    int first;
    first = random_range(total - 80 < 301 ? total - 80 : 301, total - 723 > 80 ? total - 723 : 80);
    build_sized_epoch(first);
    push_epoch(ADMITTED);
    build_sized_epoch(total - first);
    push_epoch(ADMITTED);
  endtask

  // epoch_dropped pulses since the last clk_sys62 reset
  int drop_pulses = 0;

  always @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) drop_pulses = 0;
    else if (dut.epoch_dropped === 1'b1) drop_pulses++;
  end

  // RESET HELPERS
  task automatic hold_sys_reset(input realtime duration);
    #(random_range(1500, 0) / 100.0);
    rst_sys62 = 1'b1;
    #(duration);
    @(posedge clk_sys62);
    #1 rst_sys62 = 1'b0;
  endtask

  task automatic wait_qspi_reset_done();
    wait (rst_qspi === 1'b1);
    wait (rst_qspi === 1'b0);
  endtask

  // STIMULUS
  logic [31:0] word;
  logic [7:0]  status;
  logic [31:0] words [$];
  int          used_words;
  bit          writer_done;

  initial begin
    // POWER-UP
    $display("%0.1f ns: power-up", $realtime);
    // the resets rise after time zero so that every asynchronous reset sees an edge
    #1;
    rst_sys62 = 1'b1;
    rst_qspi  = 1'b1;
    qspi_cs_n = 1'b1;
    repeat (20) @(posedge clk_sys62);
    #1 rst_sys62 = 1'b0;
    repeat (3) @(posedge clk_sys62);
    #1 rst_qspi = 1'b0;
    repeat (2) @(posedge clk_sys62);
    check(bus_req === 1'b0 && q_ready === 1'b1 && irq_n === 1'b1 && qspi_io_oe === 4'b0000
          && ctrl_reset_pulse === 4'b0000, "outputs known and idle after reset");

    // first frame after the power-up reset is a READ
    qspi_read(24'h000000, status, word);
    check(status[0] === 1'b1 && word === 32'h43485253, $sformatf("first frame reads ID (status %h, word %h)", status, word));
    check(status[5] === 1'b0 && status[1] === 1'b0, "status after power-up");

    // GLOBAL REGISTERS
    $display("%0.1f ns: global registers", $realtime);
    expect_reg(24'h000001, 32'h00010000, "VERSION");
    expect_reg(24'h000008, 32'd64, "IRQ_LEVEL reset");
    expect_reg(24'h000009, 32'd120000, "TIC_PERIOD reset");
    smp_running = 1'b1; smp_in_reset = 1'b0; busy_backlog = 1'b1; overruns = 16'h1234;
    repeat (4) @(posedge clk_sys62);
    expect_reg(24'h000002, 32'h00000013, "STATUS");
    expect_reg(24'h000020, 32'h00001234, "OVERRUNS");
    refused = 16'hBEEF;
    repeat (4) @(posedge clk_sys62);
    expect_reg(24'h000021, 32'h0000BEEF, "CMD_REFUSED");
    busy_backlog = 1'b0;

    reg_write(24'h000009, 32'd5);
    expect_reg(24'h000009, 32'd1000, "TIC_PERIOD clamped up to 1000");
    check(tic_period == 24'd1000, "tic_period output");
    reg_write(24'h000009, 32'hFFFF_FFFF);
    expect_reg(24'h000009, 32'h00FF_FFFF, "TIC_PERIOD top");
    reg_write(24'h000009, 32'd999);
    expect_reg(24'h000009, 32'd1000, "TIC_PERIOD 999");
    reg_write(24'h000009, 32'd1000);
    expect_reg(24'h000009, 32'd1000, "TIC_PERIOD 1000");
    reg_write(24'h000009, 32'd120000);

    reg_write(24'h000010, 32'h0000_037F);
    reg_write(24'h000011, 32'h0000_0125);
    reg_write(24'h000012, 32'h0000_0040);
    reg_write(24'h000013, 32'h0000_023F);
    expect_reg(24'h000010, 32'h0000_033F, "LANE0_DELAY tap clamped to 63");
    expect_reg(24'h000011, 32'h0000_0125, "LANE1_DELAY");
    expect_reg(24'h000012, 32'h0000_003F, "LANE2_DELAY tap 64 clamped");
    expect_reg(24'h000013, 32'h0000_023F, "LANE3_DELAY");
    check(lane_delay === {10'h23F, 10'h03F, 10'h125, 10'h33F}, $sformatf("lane_delay output %h", lane_delay));

    reg_write(24'h00000A, 32'h0000_0003);
    expect_reg(24'h00000A, 32'd3, "FE_GAIN");
    check(fe_gain === 2'd3, "fe_gain output");
    check(led === {smp_running, pll_lock}, "led shows status");
    reg_write(24'h00000B, 32'h0000_0102);
    expect_reg(24'h00000B, 32'h0000_0102, "LED");
    check(led === 2'b10, "led manual");

    expect_reg(24'h00000C, 32'd0, "unmapped 0x00C");
    expect_reg(24'h000014, 32'd0, "unmapped 0x014");
    expect_reg(24'h000FFF, 32'd0, "unmapped 0xFFF");

    // CONTROL bits 0 and 1 leave as one-cycle pulses
    pulses = '{0, 0, 0, 0};
    reg_write(24'h000003, 32'h0000_0003);
    repeat (100) @(posedge clk_sys62);
    check(pulses[0] == 1 && pulses[1] == 1 && pulses[2] == 0 && pulses[3] == 0,
          "CONTROL pulses one cycle each");
    expect_reg(24'h000003, 32'd3, "CONTROL reads back");

    // EXTERNAL REGISTERS
    $display("%0.1f ns: external registers", $realtime);
    for (int i = 0; i < 16; i++) begin
      logic [23:0] address;
      logic [31:0] value;
      address = 24'h001000 + 24'(random_range(24'h5FF));
      value   = random_word();
      reg_write(address, value);
      expect_reg(address, value, "channel register read back");
    end

    // BACK-TO-BACK WRITE BURSTS AT FULL RATE
    $display("%0.1f ns: back-to-back write bursts at full rate", $realtime);
    words = {};
    for (int i = 0; i < 256; i++) words.push_back(random_word());
    fifo_level_max = 0;
    write_words = words;
    qspi_write(24'h010000 + 24'd2048 * 3, 0);
    $display("write FIFO peak in a 256-word code-memory burst: %0d of 8", fifo_level_max);
    // the last code-memory write can still be in flight, so this read may be late
    reg_read(24'h001000, word);
    check(last_status[5] === 1'b0, "no write refused in a code-memory burst");
    words = {};
    for (int i = 0; i < 64; i++) words.push_back(random_word());
    write_words = words;
    qspi_write(24'h001100, 0);
    // read straight after: valid or retried, never stale
    reg_read(24'h001100 + 24'd63, word);
    check(word === words[63], "read after a burst returns the last written word");
    check(last_status[5] === 1'b0, "no write refused in a channel burst");

    // a word cut short by CS_N is dropped
    reg_write(24'h001202, 32'hCAFE_0000);
    words = {32'h1111_1111, 32'h2222_2222};
    write_words = words;
    qspi_write(24'h001200, 5);
    expect_reg(24'h001202, 32'hCAFE_0000, "cut word dropped");
    expect_reg(24'h001201, 32'h2222_2222, "words before a cut word kept");
    wait (expected_writes.size() == 0);

    // BURSTY SCLK
    $display("%0.1f ns: bursty sclk", $realtime);
    pause_percent = 20;
    long_percent  = 5;
    for (int i = 0; i < 12; i++) begin
      logic [23:0] address;
      address = 24'h001000 + 24'(random_range(24'h5FD));
      words = {};
      repeat (3) words.push_back(random_word());
      write_words = words;
      qspi_write(address, 0);
      expect_reg(address + 24'd2, words[2], "bursty write and read");
    end
    pause_percent = 0;
    long_percent  = 0;

    // SLOW AND FAST SCLK
    $display("%0.1f ns: slow and fast sclk", $realtime);
    sclk_half = 100.0;
    expect_reg(24'h000000, 32'h43485253, "ID at 5 MHz");
    sclk_half = 10.0;

    // MEASUREMENT QUEUE, READ WHILE WRITTEN
    $display("%0.1f ns: measurement queue, read while written", $realtime);
    qspi_queue_read(2, 0, status);
    check(status[2] === 1'b0 && status[0] === 1'b1, "empty queue status");
    check(zero_words == 2, "empty queue gives zero words");
    // records before the first marker belong to no admitted epoch
    build_epoch(1, 0);
    epoch_words.delete(0);
    epoch_words.delete(0);
    epoch_words.delete(0);
    push_epoch(DISCARDED);

    writer_done = 1'b0;
    fork
      begin
        // at most 63 words every 32 us, a third of what the host drains,
        // so no marker meets less than 723 free words
        for (int e = 0; e < 12; e++) begin
          build_epoch(random_range(4, 0), random_range(2, 0));
          push_epoch(ADMITTED);
          repeat (random_range(4000, 2000)) @(posedge clk_sys62);
        end
        writer_done = 1'b1;
      end
      begin
        pause_percent = 10;
        while (!writer_done) begin
          qspi_queue_read(random_range(30, 1), (random_range(2) == 0) ? random_range(7, 1) : 0, status);
        end
        pause_percent = 0;
      end
    join
    drain_queue(60);

    // records written slowly, so the host often catches the writer inside one
    gap_percent = 95;
    writer_done = 1'b0;
    fork
      begin
        for (int e = 0; e < 4; e++) begin
          build_epoch(2, 1);
          push_epoch(ADMITTED);
        end
        writer_done = 1'b1;
      end
      while (!writer_done) qspi_queue_read(random_range(6, 1), 0, status);
    join
    gap_percent = 20;
    drain_queue(40);
    expect_reg(24'h000007, 32'd0, "no epoch dropped while streaming");

    // ADMISSION AND DROP
    $display("%0.1f ns: admission and drop", $realtime);
    // The host stays away, so the free space is known exactly at every marker.
    repeat (50) @(posedge clk_sys62);
    gap_percent = 0;
    used_words = 0;
    for (int e = 0; e < 8; e++) begin
      bit admit;
      build_epoch(8, 6);                  // 3 + 88 + 48 = 139 words
      admit = used_words <= 1024 - 723;
      push_epoch(admit ? ADMITTED : DROPPED);
      if (admit) used_words += epoch_words.size();
    end
    check(dropped_expected > 0, "drop case reached");
    repeat (10) @(posedge clk_sys62);
    expect_reg(24'h000006, 32'(used_words), "QUEUE_LEVEL");
    qspi_read(24'h000004, status, word);
    check(status[3] === 1'b1 && status[2] === 1'b1, "status shows overflow and not empty");
    expect_reg(24'h000004, 32'h3, "IRQ_STATUS overflow and level");
    expect_reg(24'h000007, 32'(dropped_expected), "QUEUE_DROPPED");
    expect_reg(24'h000007, 32'(dropped_expected), "QUEUE_DROPPED unchanged by a read");
    qspi_read(24'h000000, status, word);
    check(status[3] === 1'b1, "overflow bit stays until IRQ_STATUS is cleared");
    reg_write(24'h000004, 32'h2);
    qspi_read(24'h000000, status, word);
    check(status[3] === 1'b0, "overflow bit clears with IRQ_STATUS bit 1");
    // boundary: a marker is admitted with exactly 723 free words
    drain_queue(80);
    repeat (20) @(posedge clk_sys62);
    build_sized_epoch(321);
    check(epoch_words.size() == 321, "321-word epoch");
    push_epoch(ADMITTED);                 // 703 free after it
    build_epoch(0, 0);
    push_epoch(DROPPED);
    drain_queue(80);
    repeat (20) @(posedge clk_sys62);
    build_sized_epoch(301);
    check(epoch_words.size() == 301, "301-word epoch");
    push_epoch(ADMITTED);                 // 723 free after it
    build_epoch(2, 1);
    push_epoch(ADMITTED);
    build_epoch(0, 0);
    push_epoch(DROPPED);
    drain_queue(80);
    expect_reg(24'h000007, 32'(dropped_expected), "QUEUE_DROPPED after boundary cases");

    // LOST TICS
    // Each lost TIC counts as a dropped epoch, whether or not the marker
    // that reports it is admitted, and raises the overflow bit alone.
    $display("%0.1f ns: lost TICs", $realtime);
    reg_write(24'h000004, 32'h3);
    build_epoch(1, 1, 0);
    push_epoch(ADMITTED);
    drain_queue(80);
    expect_reg(24'h000004, 32'h0, "no overflow without a loss");
    build_epoch(1, 0, 3);
    push_epoch(ADMITTED);
    build_epoch(0, 2, 1);
    push_epoch(ADMITTED);
    drain_queue(80);
    expect_reg(24'h000007, 32'(dropped_expected), "QUEUE_DROPPED counts lost TICs");
    expect_reg(24'h000004, 32'h2, "lost TICs raise the overflow bit");
    reg_write(24'h000004, 32'h2);
    used_words = 0;
    for (int e = 0; e < 4; e++) begin
      bit admit;
      build_epoch(8, 6, e);
      admit = used_words <= 1024 - 723;
      push_epoch(admit ? ADMITTED : DROPPED);
      if (admit) used_words += epoch_words.size();
    end
    drain_queue(80);
    expect_reg(24'h000007, 32'(dropped_expected), "QUEUE_DROPPED with lost TICs on dropped markers");
    gap_percent = 20;

    // INTERRUPT
    $display("%0.1f ns: interrupt", $realtime);
    reg_write(24'h000004, 32'h3);
    reg_write(24'h000008, 32'd20);
    reg_write(24'h000005, 32'h1);
    repeat (10) @(posedge clk_sys62);
    check(irq_n === 1'b1, "irq_n idle with an empty queue");
    build_epoch(2, 0);
    push_epoch(ADMITTED);
    repeat (10) @(posedge clk_sys62);
    check(irq_n === 1'b0, "irq_n asserted at IRQ_LEVEL");
    drain_queue(40);
    repeat (10) @(posedge clk_sys62);
    check(irq_n === 1'b0, "IRQ_STATUS holds after the level falls");
    reg_write(24'h000004, 32'h1);
    repeat (10) @(posedge clk_sys62);
    check(irq_n === 1'b1, "IRQ_STATUS cleared by writing 1");
    reg_write(24'h000005, 32'h2);
    reg_write(24'h000004, 32'h3);
    check(irq_n === 1'b1, "overflow interrupt idle");

    // TIME-OUT
    $display("%0.1f ns: time-out", $realtime);
    words = {32'hDEAD_0001, 32'hDEAD_0002};
    write_words = words;
    qspi_write(24'hF00000, 0);
    qspi_read(24'hF00010, status, word);
    repeat (40) @(posedge clk_sys62);
    qspi_read(24'h000000, status, word);
    check(status[5] === 1'b1, "writes that time out are reported refused");
    check(status[0] === 1'b1 && word === 32'h43485253, "port recovers after time-outs");
    // words left in the write FIFO when clk_sys62 resets are refused too
    words = {};
    repeat (12) words.push_back(random_word());
    write_words = words;
    qspi_write(24'hF00100, 0);
    hold_sys_reset(200.0);
    repeat (4) @(posedge clk_sys62);
    qspi_read(24'h000000, status, word);
    check(status[5] === 1'b1, "queued words dropped by a clk_sys62 reset are refused");
    qspi_read(24'h000000, status, word);
    check(status[5] === 1'b0 && status[0] === 1'b1, "refusals reported once");
    check(dut.target.fifo_empty && !dut.target.refused_pending, "write FIFO empty after the reset");

    // Two words dropped in consecutive cycles while SCLK is stopped must
    // still raise the refused bit. The master is held off so that the words
    // wait in the FIFO.
    force dut.live = 1'b0;
    words = {32'h0B0B_0001, 32'h0B0B_0002};
    write_words = words;
    qspi_write(24'h001400, 0);
    void'(expected_writes.pop_back());
    void'(expected_writes.pop_back());
    qspi_read(24'h000000, status, word);
    check(status[5] === 1'b0 && status[0] === 1'b0, "nothing refused while the master is held");
    repeat (4) @(posedge clk_sys62);
    hold_sys_reset(100.0);
    release dut.live;
    repeat (4) @(posedge clk_sys62);
    qspi_read(24'h000000, status, word);
    check(status[5] === 1'b1, "two refusals between SCLK edges are not lost");

    // LONE CLK_SYS62 RESET WITH ACCESSES DURING IT
    $display("%0.1f ns: lone clk_sys62 reset with accesses during it", $realtime);
    build_epoch(3, 2);
    push_epoch(DISCARDED);                // never read: emptied by the reset
    repeat (10) @(posedge clk_sys62);
    fork
      hold_sys_reset(3000.0);
      begin
        #200;
        words = {32'hBAD0_0001};
        write_words = words;
        qspi_write(24'h001300, 0);
        void'(expected_writes.pop_back());
        qspi_read(24'h001300, status, word);
        check(status[5] === 1'b1, "write during clk_sys62 reset refused");
        check(status[0] === 1'b0 && word === 32'd0, "read during clk_sys62 reset refused with zero word");
        qspi_queue_read(2, 0, status);
        check(status[0] === 1'b0, "QUEUE_READ status says the bus is in reset");
        qspi_read(24'h000000, status, word);
        check(status[5] === 1'b0, "refused bit clears after its status byte");
      end
    join
    check(bus_writes_seen > 0, "bus writes seen");
    expect_reg(24'h001300, channel_memory[24'h001300], "refused write never reached the bus");
    zero_words = 0;
    qspi_queue_read(3, 0, status);
    check(status[2] === 1'b0 && zero_words == 3, "clk_sys62 reset emptied the queue");
    expect_reg(24'h000008, 32'd64, "IRQ_LEVEL back at its reset value");
    dropped_expected = 0;
    build_epoch(1, 1);
    push_epoch(ADMITTED);
    drain_queue(20);

    // ANSWER WITHDRAWN BY A CLK_SYS62 RESET BEFORE THE STATUS BYTE
    read_pause_ns = 2000.0;
    fork
      qspi_read(24'h000001, status, word);
      begin
        #800;
        hold_sys_reset(2500.0);
      end
    join
    read_pause_ns = 0.0;
    check(status[0] === 1'b0 && word === 32'd0, "answer withdrawn when clk_sys62 resets before the status byte");

    // A NEWER READ WITHDRAWS AN UNANSWERED ONE
    expect_reg(24'h000000, 32'h43485253, "ID before a write backlog");
    words = {};
    repeat (16) words.push_back(random_word());
    write_words = words;
    qspi_write(24'hF00200, 0);            // time-outs keep the bus busy for about 2 us
    qspi_read(24'h000001, status, word);
    check(status[0] === 1'b0, "read behind a backlog is late");
    qspi_read(24'h000001, status, word);
    check(status[0] === 1'b0 || word === 32'h00010000, "a late read never returns an older read's word");
    expect_reg(24'h000001, 32'h00010000, "read after the backlog");

    // CLK_SYS62 RESET AFTER A QUEUE_READ CUT INSIDE A RECORD
    // The host stops inside a record, and a lone clk_sys62 reset follows,
    // through CONTROL or straight after a commit that the reader has not yet
    // seen. The first access after the reset reads QUEUE_LEVEL, reads the
    // queue, or comes after the next marker. The cut record is never
    // continued.
    $display("%0.1f ns: clk_sys62 reset after a queue read cut inside a record", $realtime);
    gap_percent = 0;
    for (int trial = 0; trial < 6; trial++) begin
      int words_in, level_before, read_before;
      if (trial % 2 == 0) begin
        repeat (random_range(16, 13)) begin
          build_epoch(0, 0);
          push_epoch(ADMITTED);
        end
      end else begin
        build_epoch(2, 1);
        push_epoch(ADMITTED);
        build_epoch(1, 2);
        push_epoch(ADMITTED);
      end
      repeat (20) @(posedge clk_sys62);
      words_in = cut_inside(random_range(expected_stream.size() / 2, 1));
      qspi_queue_read(words_in, (random_range(1) == 0) ? random_range(7, 1) : 0, status);
      check(record_left > 0, "host stopped inside a record");
      reg_read(24'h000006, word);
      level_before = int'(word);
      check(level_before == expected_stream.size(), $sformatf("QUEUE_LEVEL %0d before the reset", level_before));

      if (trial % 2 == 0) begin
        reg_write(24'h000003, 32'h4);
        wait (rst_sys62 === 1'b1);
        wait (rst_sys62 === 1'b0);
      end else begin
        build_epoch(0, 0);
        push_epoch(DISCARDED);
        hold_sys_reset(256.0);
      end
      expected_stream  = {};
      record_left      = 0;
      dropped_expected = 0;
      read_before      = queue_words_read;
      zero_words       = 0;

      case ((trial / 2) % 3)
        0: begin
          expect_queue_empty("QUEUE_LEVEL first");
          qspi_queue_read(12, 0, status);
          check(status[2] === 1'b0, "QUEUE_READ status bit 2 clear after the reset");
          check(zero_words == 12 && queue_words_read == read_before, "only zero words after the reset");
        end
        1: begin
          qspi_queue_read(12, 0, status);
          check(status[2] === 1'b0, "first QUEUE_READ status bit 2 clear after the reset");
          check(zero_words == 12 && queue_words_read == read_before, "only zero words after the reset");
          expect_queue_empty("QUEUE_READ first");
        end
        default: repeat (random_range(40, 4)) @(posedge clk_sys62);
      endcase

      // the first marker after the reset starts the stream
      build_epoch(1, 1);
      push_epoch(ADMITTED);
      repeat (10) @(posedge clk_sys62);
      expect_reg(24'h000006, 32'(expected_stream.size()), "QUEUE_LEVEL counts the records after the reset");
      qspi_read(24'h000000, status, word);
      check(status[2] === 1'b1, "status bit 2 set by the first marker after the reset");
      drain_queue(20);
      check(queue_words_read - read_before == 22, "whole records from the marker's header");
    end

    // A frame streams through a lone clk_sys62 reset. It finishes the word in
    // flight and goes on inside its record, and the next frame starts empty.
    for (int trial = 0; trial < 4; trial++) begin
      int reset_at, words_in, read_before;
      build_epoch(3, 1);
      push_epoch(ADMITTED);
      repeat (20) @(posedge clk_sys62);
      reset_at = cut_inside(random_range(30, 1), 4);
      words_in = reset_at + 2;
      read_before = queue_words_read;
      qspi_queue_read(words_in, 0, status, reset_at);
      check(queue_words_read - read_before == words_in && record_left >= 2,
            "frame through the reset went on inside its record");
      wait (rst_sys62 === 1'b0);
      repeat (2) @(posedge clk_sys62);
      expected_stream  = {};
      record_left      = 0;
      dropped_expected = 0;
      zero_words       = 0;
      qspi_queue_read(6, 0, status);
      check(status[2] === 1'b0 && zero_words == 6, "record cut by the host not continued after the reset");
      expect_queue_empty("after a frame through the reset");
    end

    // ADMISSION AFTER A LONE CLK_SYS62 RESET
    // The queue holds 302 to 1,000 words at the reset, and the port sees no
    // SCLK edge until the new epochs are in. Each new marker has at most 285
    // new words ahead of it, because admission may still count 16 words of
    // the old queue until the port takes the reset.
    $display("%0.1f ns: admission after a lone clk_sys62 reset", $realtime);
    for (int trial = 0; trial < 4; trial++) begin
      int total, first, second;
      case (trial)
        0:       total = 302;
        1:       total = 417;
        2:       total = 1000;
        default: total = random_range(999, 303);
      endcase
      fill_epochs(total);
      repeat (20) @(posedge clk_sys62);
      expect_reg(24'h000006, 32'(total), "QUEUE_LEVEL before the reset");

      if (trial % 2 == 0) begin
        reg_write(24'h000003, 32'h4);
        wait (rst_sys62 === 1'b1);
        wait (rst_sys62 === 1'b0);
      end else begin
        hold_sys_reset(256.0);
      end
      expected_stream  = {};
      dropped_expected = 0;
      repeat (10) @(posedge clk_sys62);

      first = trial == 0 ? 285 : random_range(285, 80);
      build_sized_epoch(first);
      push_epoch(ADMITTED);
      if (trial != 1) begin
        second = trial == 0 ? 723 : random_range(1008 - first < 723 ? 1008 - first : 723, 80);
        build_sized_epoch(second);
        push_epoch(ADMITTED);
      end
      repeat (10) @(posedge clk_sys62);
      check(drop_pulses == 0, $sformatf("no epoch dropped after a reset with %0d words queued (%0d dropped)",
                                        total, drop_pulses));
      expect_reg(24'h000007, 32'd0, $sformatf("QUEUE_DROPPED after a reset with %0d words queued", total));
      expect_reg(24'h000006, 32'(expected_stream.size()), "QUEUE_LEVEL holds only the new epochs");
      drain_queue(200);
      zero_words = 0;
      qspi_queue_read(3, 0, status);
      check(zero_words == 3, "nothing after the new epochs");
    end

    // RECORD FINISHED ACROSS A LONE CLK_SYS62 RESET
    // The reader is inside the oldest record of a queue holding 995 to 1,020
    // words. After the reset the writer puts in 285 and 723 words, which
    // fills the queue to its write stop, and a third epoch that is dropped.
    // SCLK is slow from the reset on, so every new word is written before the
    // rest of the old record is fetched.
    $display("%0.1f ns: record finished across a lone clk_sys62 reset", $realtime);
    for (int trial = 0; trial < 9; trial++) begin
      int          kind, length, position, skip;
      logic [31:0] head;
      kind   = trial % 3;
      length = kind == 0 ? 11 : kind == 1 ? 8 : 3;
      skip   = kind == 0 ? 3 : kind == 1 ? 25 : 0;      // marker, or marker and two dumps
      case (trial / 3)
        0:       position = 0;
        1:       position = length - 1;
        default: position = random_range(length - 2, 1);
      endcase

      build_epoch(2, 34);                                 // 297 words
      push_epoch(ADMITTED);
      repeat (20) @(posedge clk_sys62);
      if (skip > 0) qspi_queue_read(skip, 0, status);
      check(record_left == 0, "head of the queue at a record start");
      build_sized_epoch(723);
      push_epoch(ADMITTED);
      repeat (20) @(posedge clk_sys62);
      expect_reg(24'h000006, 32'(297 - skip + 723), "QUEUE_LEVEL before the reset");
      head = expected_stream[0];
      check(int'(head[22:16]) == length, $sformatf("head record of %0d words", length));

      // only the head record is read before the flush
      while (expected_stream.size() > length) void'(expected_stream.pop_back());
      dropped_expected = 0;
      fill_done        = 1'b0;
      gap_percent      = 0;
      fork
        queue_read_across_reset(position, length, 400.0);
        begin
          wait (rst_sys62 === 1'b1);
          wait (rst_sys62 === 1'b0);
          repeat (10) @(posedge clk_sys62);
          build_sized_epoch(285);
          push_epoch(ADMITTED);
          build_sized_epoch(723);
          push_epoch(ADMITTED);
          build_epoch(1, 1);
          push_epoch(DROPPED);
          fill_done = 1'b1;
        end
      join
      drain_queue(200);
      check(drop_pulses == 1, $sformatf("one epoch dropped after the reset (%0d)", drop_pulses));
      expect_reg(24'h000007, 32'd1, "QUEUE_DROPPED counts the third epoch after the reset");
    end

    // STREAMING THROUGH A LONE RESET WITH NEW EPOCHS AT ONCE
    // A record being committed keeps the pointer handshake busy at the
    // reset, and the writer starts again two cycles after it ends. The frame
    // finishes its record from the old words while the new ones are written.
    $display("%0.1f ns: streaming through lone clk_sys62 resets with new epochs at once", $realtime);
    gap_percent = 0;
    stream_free = 1'b1;
    for (int trial = 0; trial < flush_trials; trial++) begin
      int reset_at, resets_before;
      expected_stream = {};
      record_left     = 0;
      repeat (4) begin
        build_epoch(random_range(6, 2), random_range(2, 0));
        push_epoch(DISCARDED);
      end
      repeat (random_range(20, 2)) @(posedge clk_sys62);
      reset_at      = random_range(40, 1);
      resets_before = sys_resets;
      fork
        qspi_queue_read(reset_at + random_range(30, 12), 0, status, reset_at);
        begin
          build_epoch(random_range(3, 1), 0);
          push_epoch(DISCARDED);
          wait (sys_resets > resets_before);
          wait (rst_sys62 === 1'b0);
          repeat (2) @(posedge clk_sys62);
          for (int e = 0; e < 6; e++) begin
            build_epoch(random_range(4, 1), 1);
            push_epoch(DISCARDED);
          end
        end
      join
      repeat (50) @(posedge clk_sys62);
      record_left = 0;
      qspi_queue_read(200, 0, status);
      record_left = 0;
      hold_sys_reset(100.0);
      repeat (30) @(posedge clk_sys62);
    end
    $display("old words after resets: %0d handed out, least margin below the flush point %0d words",
             old_words, flush_margin);
    check(old_words > 0 && flush_margin >= 1, "old words below the flush point after every reset");

    // QUAD-SPI RESET MEETING A CLK_SYS62 RESET
    // Either reset may come first, up to 300 ns apart, with or without a
    // frame, and the queue then starts empty at the next marker.
    $display("%0.1f ns: quad-SPI reset meeting a clk_sys62 reset", $realtime);
    for (int trial = 0; trial < flush_trials / 4; trial++) begin
      int offset;
      expected_stream = {};
      record_left     = 0;
      repeat (3) begin
        build_epoch(random_range(4, 1), 1);
        push_epoch(DISCARDED);
      end
      repeat (20) @(posedge clk_sys62);
      offset = random_range(600, 0) - 300;
      frame_may_be_cut = 1'b1;
      fork
        if (trial % 2 == 0) qspi_queue_read(random_range(40, 5), 0, status);
        begin
          #(random_range(2000, 0));
          if (offset < 0) begin
            #1 rst_qspi = 1'b1;
            qspi_reset_cycles = 16;
            #(-offset);
            hold_sys_reset(300.0);
          end else begin
            fork
              hold_sys_reset(300.0);
              begin
                #(offset);
                #1 rst_qspi = 1'b1;
                qspi_reset_cycles = 16;
              end
            join
          end
        end
      join
      frame_may_be_cut = 1'b0;
      wait (rst_qspi === 1'b0 && rst_sys62 === 1'b0);
      repeat (4) @(posedge clk_sys62);
      stream_free      = 1'b0;
      expected_stream  = {};
      record_left      = 0;
      dropped_expected = 0;
      zero_words       = 0;
      expect_queue_empty($sformatf("quad-SPI reset %0d ns after a clk_sys62 reset", offset));
      qspi_queue_read(4, 0, status);
      check(zero_words == 4, $sformatf("queue empty after a quad-SPI reset %0d ns after a clk_sys62 reset", offset));
      build_epoch(2, 1);
      push_epoch(ADMITTED);
      repeat (10) @(posedge clk_sys62);
      expect_reg(24'h000006, 32'(expected_stream.size()), "QUEUE_LEVEL after both resets");
      expect_reg(24'h000007, 32'd0, "QUEUE_DROPPED after both resets");
      drain_queue(20);
      stream_free = 1'b1;
    end
    stream_free      = 1'b0;
    gap_percent      = 20;
    expected_stream  = {};
    record_left      = 0;
    dropped_expected = 0;

    // CLK_SYS62 RESET WHILE QUEUE WORDS STREAM
    build_epoch(6, 2);
    push_epoch(ADMITTED);
    build_epoch(6, 2);
    push_epoch(ADMITTED);
    repeat (20) @(posedge clk_sys62);
    zero_words = 0;
    fork
      qspi_queue_read(100, 0, status);
      begin
        #3000;
        hold_sys_reset(300.0);
      end
    join
    check(record_left == 0 && zero_words > 0, "streaming stops at a record boundary after a reset");
    check(expected_stream.size() > 0, "the reset discarded unread records");
    expected_stream = {};
    zero_words = 0;
    qspi_queue_read(3, 0, status);
    check(zero_words == 3, "queue empty after a reset during streaming");
    dropped_expected = 0;

    // CLK_SYS62 RESET THROUGH CONTROL, ACCESS IN THE FIRST CYCLES AFTER
    $display("%0.1f ns: clk_sys62 reset through control, access in the first cycles after", $realtime);
    build_epoch(2, 0);
    push_epoch(DISCARDED);
    reg_write(24'h000008, 32'd99);
    reg_write(24'h000003, 32'h4);
    wait (rst_sys62 === 1'b1);
    wait (rst_sys62 === 1'b0);
    expect_reg(24'h000008, 32'd64, "first read after a CONTROL clk_sys62 reset");
    dropped_expected = 0;
    zero_words = 0;
    qspi_queue_read(2, 0, status);
    check(zero_words == 2, "queue empty after the CONTROL clk_sys62 reset");

    // QUAD-SPI RESET THROUGH CONTROL WITH THE QUEUE LOADED
    $display("%0.1f ns: quad-spi reset through control with the queue loaded", $realtime);
    build_epoch(4, 0);
    push_epoch(DISCARDED);
    reg_write(24'h000003, 32'h8);
    wait_qspi_reset_done();
    // first frame after the reset is a WRITE
    reg_write(24'h001010, 32'h5555_AAAA);
    expect_reg(24'h001010, 32'h5555_AAAA, "write in the first frame after a quad-SPI reset");
    zero_words = 0;
    qspi_queue_read(2, 0, status);
    check(zero_words == 2 && status[2] === 1'b0, "quad-SPI reset emptied the queue");

    // quad-SPI reset in the middle of an epoch: the rest of it is dropped
    build_epoch(6, 0);
    fork
      push_epoch(DISCARDED);
      begin
        repeat (30) @(posedge clk_sys62);
        #3 rst_qspi = 1'b1;
        qspi_reset_cycles = 16;
      end
    join
    wait (rst_qspi === 1'b0);
    qspi_read(24'h000000, status, word);
    check(status[0] === 1'b1 && word === 32'h43485253, "READ in the first frame after a quad-SPI reset");
    zero_words = 0;
    qspi_queue_read(2, 0, status);
    check(zero_words == 2, "epoch cut by a quad-SPI reset never shows");
    build_epoch(1, 2);
    push_epoch(ADMITTED);
    drain_queue(20);

    // READ TIMING AT FULL RATE
    $display("%0.1f ns: read timing at full rate", $realtime);
    for (int i = 0; i < 40; i++) begin
      qspi_read(24'h001000 + 24'(random_range(24'h5FF)), status, word);
      check(status[0] === 1'b1, "READ answered in time at 50 MHz on an idle bus");
    end

    // SUMMARY
    $display("%0.1f ns: summary", $realtime);
    $display("read latency at 50 MHz, request toggle to answer toggle: %0.1f to %0.1f ns",
             read_latency_min, read_latency_max);
    $display("read margin before the first sync stage at 50 MHz: %0.1f ns (budget 200 ns)",
             read_margin_min);
    $display("reads answered %0d, late and retried %0d, queue words read %0d",
             reads_answered, reads_late, queue_words_read);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL: testbench time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

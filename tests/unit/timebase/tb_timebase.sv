`timescale 1fs / 1fs

// Unit bench of the time base and the front-end SPI master.
module tb_timebase;

  // CLOCK PLAN FROM THE COMMAND LINE, IN FS
  longint tick_phase, sample_phase, sample_numerator, sample_denominator, sys62_skew, release_tick;
  string  bus_file, pin_file;

  initial begin
    if (!$value$plusargs("tick_phase=%d", tick_phase)) $fatal(1, "no +tick_phase");
    if (!$value$plusargs("sample_phase=%d", sample_phase)) $fatal(1, "no +sample_phase");
    if (!$value$plusargs("sample_numerator=%d", sample_numerator)) $fatal(1, "no +sample_numerator");
    if (!$value$plusargs("sample_denominator=%d", sample_denominator)) $fatal(1, "no +sample_denominator");
    if (!$value$plusargs("sys62_skew=%d", sys62_skew)) $fatal(1, "no +sys62_skew");
    if (!$value$plusargs("release_tick=%d", release_tick)) $fatal(1, "no +release_tick");
    if (!$value$plusargs("bus=%s", bus_file)) $fatal(1, "no +bus");
    if (!$value$plusargs("pins=%s", pin_file)) $fatal(1, "no +pins");
  end

  localparam longint TICK = 64'd8_000_000;

  // CLOCKS
  logic clk_sys125 = 1'b0, clk_sys62 = 1'b0, clk_smp = 1'b0;

  initial begin
    longint index;
    #1;
    for (index = 0; ; index++) begin
      #(tick_phase + index * TICK - $time) clk_sys125 = 1'b1;
      #(TICK / 2) clk_sys125 = 1'b0;
    end
  end

  initial begin
    longint index;
    #1;
    for (index = 0; ; index++) begin
      #(tick_phase + sys62_skew + index * 2 * TICK - $time) clk_sys62 = 1'b1;
      #(TICK) clk_sys62 = 1'b0;
    end
  end

  // clk_smp edge s (s >= 1) at sample_phase + floor(s * numerator / denominator)
  initial begin
    longint index;
    #1;
    for (index = 1; ; index++) begin
      #(sample_phase + (index * sample_numerator) / sample_denominator - $time) clk_smp = 1'b1;
      #(sample_numerator / sample_denominator / 2) clk_smp = 1'b0;
    end
  end

  // RESETS
  logic rst_sys125 = 1'b1, rst_sys62 = 1'b1, rst_smp = 1'b1;

  initial begin
    #(sample_phase / 2) rst_smp = 1'b0;
    #(tick_phase + 3 * 2 * TICK + sys62_skew + 1000 - $time) rst_sys62 = 1'b0;
    #(tick_phase + release_tick * TICK + 1000 - $time) rst_sys125 = 1'b0;
    $display("treset %0d", tick_phase + release_tick * TICK);
  end

  // SAMPLE COUNTER: s after edge s
  logic [47:0] smp_count = '0;

  always @(posedge clk_smp) smp_count <= smp_count + 48'd1;

  // DESIGN
  logic [47:0] count125;
  logic        count_changed;
  logic [1:0]  event_pad = '0, event_rise, event_fall;
  logic        pps_rise, pps_fall, pps_pad, pps_tick;
  logic [1:0]  event_tick;
  logic        bus_req = 1'b0, bus_we = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        time_ack, fe_ack;
  logic [31:0] time_rdata, fe_rdata;
  logic        time_sel, fe_sel;
  logic        spi_sclk, spi_cs_n, spi_mosi;
  logic        spi_miso = 1'b0, fe_lock = 1'b0;

  assign time_sel = bus_req && bus_addr >= 24'h100 && bus_addr < 24'h120;
  assign fe_sel   = bus_req && bus_addr >= 24'h120 && bus_addr < 24'h140;

  count_xing count_sync (
      .clk_smp(clk_smp), .rst_smp(rst_smp), .smp_count(smp_count),
      .clk_sys125(clk_sys125), .rst_sys125(rst_sys125), .count(count125), .changed(count_changed));

  for (genvar input_index = 0; input_index < 2; input_index++) begin : g_event
    IDDRX1F event_cell (.D(event_pad[input_index]), .SCLK(clk_sys125), .RST(1'b0),
                  .Q0(event_rise[input_index]), .Q1(event_fall[input_index]));
  end

  ODDRX1F pps_cell (.D0(pps_rise), .D1(pps_fall), .SCLK(clk_sys125), .RST(1'b0), .Q(pps_pad));

  timebase dut (
      .clk_sys125(clk_sys125), .rst_sys125(rst_sys125), .clk_sys62(clk_sys62), .rst_sys62(rst_sys62),
      .smp_count(count125), .event_rise(event_rise), .event_fall(event_fall),
      .pps_rise(pps_rise), .pps_fall(pps_fall),
      .bus_sel(time_sel), .bus_we(bus_we), .bus_addr(bus_addr[4:0]), .bus_wdata(bus_wdata),
      .bus_ack(time_ack), .bus_rdata(time_rdata), .pps_tick(pps_tick), .event_tick(event_tick));

  fe_spi spi (
      .clk_sys62(clk_sys62), .rst_sys62(rst_sys62),
      .bus_sel(fe_sel), .bus_we(bus_we), .bus_addr(bus_addr[4:0]), .bus_wdata(bus_wdata),
      .bus_ack(fe_ack), .bus_rdata(fe_rdata),
      .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .fe_lock(fe_lock));

  // OBSERVERS
  always @(pps_pad) $display("pps %0d %0d", $time, pps_pad);
  always @(spi_cs_n or spi_sclk or spi_mosi) $display("spipin %0d %0d %0d %0d", $time, spi_cs_n, spi_sclk, spi_mosi);

  always @(posedge clk_sys125) begin
    if (pps_tick) $display("ptick %0d", dut.time_count);
    if (event_tick[0]) $display("etick 0 %0d", dut.time_count);
    if (event_tick[1]) $display("etick 1 %0d", dut.time_count);
    if (dut.host_trigger) $display("htick %0d", dut.time_count);
    if (dut.take && dut.message_held.arm)
      $display("atick %0d %0d %0d", dut.time_next, dut.message_held.arm_time, dut.message_held.arm_half);
  end

  // FRONT-END MODEL: mode 0, shifts its word out and takes MOSI
  logic [31:0] slave_word = '0, slave_taken = '0;
  int          slave_length = 32, slave_bit = 0;

  always @(negedge spi_cs_n) begin
    slave_bit   = 0;
    slave_taken = '0;
    spi_miso    = slave_word[slave_length - 1];
  end

  always @(negedge spi_sclk) if (!spi_cs_n) begin
    slave_bit = slave_bit + 1;
    if (slave_bit < slave_length) spi_miso = slave_word[slave_length - 1 - slave_bit];
  end

  always @(posedge spi_sclk) slave_taken = {slave_taken[30:0], spi_mosi};

  always @(posedge spi_cs_n) if ($time > 0) $display("slave %0d %0d", $time, slave_taken);

  // BUS ACCESS
  // The request is set after a clk_sys62 edge and taken by the next one, E0.
  int          ack_cycles;
  logic [31:0] read_data;
  longint      taken_edge;

  task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data);
    @(posedge clk_sys62);
    #1000;
    bus_req   = 1'b1;
    bus_we    = write;
    bus_addr  = address;
    bus_wdata = data;
    @(posedge clk_sys62);
    taken_edge = $time;
    #1000;
    bus_req = 1'b0;
    ack_cycles = 0;
    read_data  = '0;
    while (ack_cycles < 15) begin
      ack_cycles++;
      if (time_ack || fe_ack) begin
        read_data = time_ack ? time_rdata : fe_rdata;
        break;
      end
      @(posedge clk_sys62);
      #1000;
    end
    if (!(time_ack || fe_ack)) ack_cycles = 99;
    $display("%s %0d %0h %0h %0d %0d", write ? "write" : "read", taken_edge, address,
             write ? data : read_data, ack_cycles, dut.time_count);
  endtask

  // PINS
  initial begin
    int     file, input_index, level, fields;
    longint at;
    #1;
    file = $fopen(pin_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", pin_file);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", at, input_index, level);
      if (fields != 3) $fatal(1, "bad line in %s", pin_file);
      begin
        #(at - $time);
        if (input_index == 2) fe_lock = level[0];
        else event_pad[input_index] = level[0];
      end
    end
  end

  // BUS COMMANDS
  initial begin
    int     file, fields, count;
    int     kind;
    longint at, address, data, release_at;
    #1;
    file = $fopen(bus_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", bus_file);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", kind, at, address, data);
      if (fields != 4) $fatal(1, "bad line in %s", bus_file);
      begin
        if (at > $time) #(at - $time);
        case (kind)
          1: access(1'b1, 24'(address), 32'(data));
          2: access(1'b0, 24'(address), 32'(data));
          3: begin
            slave_word   = 32'(address);
            slave_length = int'(data);
          end
          4: begin
            // read records until the buffer is empty
            access(1'b0, 24'h100, 0);
            count = int'(read_data[2:0]);
            while (count != 0) begin
              repeat (count) begin
                access(1'b0, 24'h110, 0);
                access(1'b0, 24'h111, 0);
                access(1'b0, 24'h112, 0);
                access(1'b0, 24'h113, 0);
                access(1'b0, 24'h114, 0);
              end
              access(1'b0, 24'h100, 0);
              count = int'(read_data[2:0]);
            end
          end
          5: begin
            // wait for the SPI master to finish its frame
            do access(1'b0, 24'h122, 0); while (read_data[0]);
          end
          6: begin
            // clk_sys125 reset from now to just after the tick edge `address` ticks later
            rst_sys125 = 1'b1;
            $display("xreset %0d", $time);
            release_at = tick_phase + (($time - tick_phase) / TICK + address) * TICK;
            fork
              begin
                #(release_at + 1000 - $time) rst_sys125 = 1'b0;
                $display("treset %0d", release_at);
              end
            join_none
          end
          7: begin
            // n clk_sys62 edges after the clk_sys125 reset ends
            if (!rst_sys125) $fatal(1, "wait for a reset end outside a reset");
            @(negedge rst_sys125);
            repeat (int'(address)) @(posedge clk_sys62);
          end
          "P": repeat (int'(address)) @(posedge clk_sys62);
          8: $finish;
          default: $fatal(1, "unknown command %0d", kind);
        endcase
      end
    end
    $finish;
  end

endmodule

`timescale 1ps / 1ps

// Unit bench of the blanker: a capture-like sample source, a register-bus host and lone resets.
module tb_blanker;

  localparam int SMP_HALF   = 4167;      // 120 MHz
  localparam int SYS_HALF   = 8000;      // 62.5 MHz
  localparam int DELAY      = 18;
  localparam int TIC_PERIOD = 5000;
  localparam int MAX_OPS    = 4096;
  localparam int MAX_SAMPLES = 1 << 20;

  // CLOCKS
  logic clk_smp = 1'b0, clk_sys62 = 1'b0;
  int   sys_phase;

  initial begin
    if (!$value$plusargs("sys_phase=%d", sys_phase)) sys_phase = 3100;
    #(sys_phase);
    forever #(SYS_HALF) clk_sys62 = ~clk_sys62;
  end

  always #(SMP_HALF) clk_smp = ~clk_smp;

  // RESETS
  // Raised from unknown at time 0, so the asynchronous resets see an edge
  logic rst_smp, rst_sys62, rst_smp_config;

  initial begin
    rst_smp        = 1'b1;
    rst_sys62      = 1'b1;
    rst_smp_config = 1'b1;
  end

  // DEVICE
  logic [3:0]  in_i, in_q, out_i, out_q;
  logic        in_tic, out_tic, out_blank;
  logic        in_valid = 1'b1, out_valid;
  logic [47:0] in_count, out_count;
  logic        bus_sel = 1'b0, bus_we = 1'b0, bus_ack;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0, bus_rdata;

  blanker dut (.*);

  // SAMPLE SOURCE
  // Registers with the capture's reset values, so the first cycle after the
  // release shows count 0 with the reset contents, as the capture does.
  logic [7:0]  samples [MAX_SAMPLES];
  int          sample_total, file_position, segment;
  logic [47:0] next_count;
  logic        source_started;

  always @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      in_i           <= '0;
      in_q           <= '0;
      in_tic         <= 1'b0;
      in_count       <= '0;
      next_count     <= '0;
      source_started <= 1'b0;
    end else begin
      in_i           <= samples[file_position][3:0];
      in_q           <= samples[file_position][7:4];
      in_tic         <= next_count % TIC_PERIOD == 0;
      in_count       <= next_count;
      next_count     <= next_count + 48'd1;
      file_position  <= file_position + 1;
      source_started <= 1'b1;
    end
  end

  // OUTPUT CHECK
  // Every output must be the input of exactly DELAY cycles before.
  logic [56:0] history [DELAY + 1];
  int          errors = 0, outputs = 0, out_file;
  int unsigned smp_cycle = 0;

  always @(posedge clk_smp) begin
    smp_cycle <= smp_cycle + 1;
    for (int k = DELAY; k > 0; k--) history[k] <= history[k - 1];
    history[0] <= {in_i, in_q, in_tic, in_count};
    if (!rst_smp && dut.out_filled) begin
      outputs <= outputs + 1;
      if ({out_i, out_q, out_tic, out_count} !== history[DELAY - 1]) begin
        errors <= errors + 1;
        if (errors < 5)
          $display("FAIL output at cycle %0d: %h, input %0d cycles before was %h", smp_cycle,
                   {out_i, out_q, out_tic, out_count}, DELAY, history[DELAY - 1]);
      end
      $fwrite(out_file, "O %0d %0d %0d\n", segment, out_count, out_blank);
    end
    if (!rst_smp && ^{out_i, out_q, out_tic, out_count, out_blank} === 1'bx) begin
      errors <= errors + 1;
      if (errors < 5) $display("FAIL unknown output at cycle %0d: %h %h %b %h %b", smp_cycle, out_i, out_q, out_tic, out_count, out_blank);
    end
  end

  // HOST
  task automatic bus_access(input logic write, input logic [23:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited = 0;
    @(posedge clk_sys62);
    bus_sel   <= 1'b1;
    bus_we    <= write;
    bus_addr  <= address;
    bus_wdata <= data;
    @(posedge clk_sys62);
    bus_sel <= 1'b0;
    while (!bus_ack) begin
      @(posedge clk_sys62);
      waited++;
      if (waited > 8) begin
        errors++;
        $display("FAIL no acknowledge for %h within 8 cycles", address);
        break;
      end
    end
    value = bus_rdata;
  endtask

  // OPERATIONS
  // <cycle> W <address> <data>   register write, acknowledge logged
  // <cycle> L <gap>              latch and read every STATS word, gap cycles apart
  // <cycle> P <address> <value>  read one register, which must hold value
  // <cycle> S <cycles>           lone sample-domain reset
  // <cycle> Y <cycles>           lone clk_sys62 reset
  int          op_cycle [MAX_OPS];
  byte         op_kind [MAX_OPS];
  int unsigned op_first [MAX_OPS], op_second [MAX_OPS];
  int          op_total;

  task automatic read_ops(input string path);
    int handle, status;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    op_total = 0;
    while (!$feof(handle)) begin
      status = $fscanf(handle, "%d %c %h %h\n", op_cycle[op_total], op_kind[op_total], op_first[op_total],
                       op_second[op_total]);
      if (status == 4) op_total++;
      else if (status > 0) $fatal(1, "bad line %0d in %s", op_total + 1, path);
    end
    $fclose(handle);
  endtask

  task automatic read_window(input int gap);
    logic [31:0] value;
    string       line;
    int          words [3] = '{32'h14A, 32'h14B, 32'h14C};
    bus_access(1'b0, 24'h149, 0, value);
    line = $sformatf("R %0d %0d %0d %0d", segment, in_count, value[16], value[15:0]);
    for (int k = 0; k < 3 + 32; k++) begin
      repeat (gap) @(posedge clk_sys62);
      bus_access(1'b0, k < 3 ? 24'(words[k]) : 24'h150 + 24'(k - 3), 0, value);
      line = {line, $sformatf(" %0d", value)};
    end
    bus_access(1'b0, 24'h148, 0, value);
    $fwrite(out_file, "%s %0d\n", line, value);
  endtask

  string ops_path, samples_path, out_path;
  logic [31:0] scratch;

  initial begin
    if (!$value$plusargs("ops=%s", ops_path)) $fatal(1, "+ops= missing");
    if (!$value$plusargs("samples=%s", samples_path)) $fatal(1, "+samples= missing");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "+out= missing");
    if (!$value$plusargs("samples_total=%d", sample_total)) $fatal(1, "+samples_total= missing");
    $readmemh(samples_path, samples, 0, sample_total - 1);
    read_ops(ops_path);
    out_file = $fopen(out_path, "w");
    file_position = 0;
    segment = 0;

    #100000;
    rst_smp_config = 1'b0;
    rst_sys62      = 1'b0;

    for (int n = 0; n < op_total; n++) begin
      while (int'(smp_cycle) < op_cycle[n]) @(posedge clk_smp);
      case (op_kind[n])
        "W": begin
          bus_access(1'b1, 24'(op_first[n]), op_second[n], scratch);
          $fwrite(out_file, "W %0d %0d %0d %0d %0d\n", segment, rst_smp ? -1 : int'(in_count), rst_smp,
                  op_first[n], op_second[n]);
        end
        "L": read_window(op_first[n]);
        "P": begin
          bus_access(1'b0, 24'(op_first[n]), 0, scratch);
          $fwrite(out_file, "P %0d %0d %0d %0d %0d\n", segment, in_count, op_first[n], scratch, op_second[n]);
        end
        "S": begin
          #1234 rst_smp = 1'b1;
          repeat (op_first[n]) @(posedge clk_smp);
          @(negedge clk_smp);
          rst_smp = 1'b0;
          segment++;
          $fwrite(out_file, "S %0d %0d\n", segment, file_position);
        end
        "Y": begin
          #777 rst_sys62 = 1'b1;
          $fwrite(out_file, "Y %0d %0d\n", segment, in_count);
          repeat (op_first[n]) @(posedge clk_smp);
          @(negedge clk_sys62);
          rst_sys62 = 1'b0;
          $fwrite(out_file, "Z %0d %0d\n", segment, in_count);
        end
        "R": begin
          @(negedge clk_smp);
          rst_smp = 1'b0;
          $fwrite(out_file, "S %0d %0d\n", segment, file_position);
        end
        "E": begin
          $fwrite(out_file, "E %0d %0d %0d\n", outputs, errors, file_position);
          $fclose(out_file);
          $display("%0d outputs, %0d errors", outputs, errors);
          $finish;
        end
        default: $fatal(1, "unknown operation %c", op_kind[n]);
      endcase
    end
    $fatal(1, "operations ended without E");
  end

endmodule

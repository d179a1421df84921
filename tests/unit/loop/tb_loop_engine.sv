// Unit testbench of the loop engine driven by a stimulus file from the Python harness.
module tb_loop_engine;
  import chorus_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #8 clk = !clk;

  // DUT
  logic [31:0] dbuf_data;
  logic        dbuf_valid, dbuf_ready;
  upd_msg_t    upd_msg;
  logic        upd_valid, upd_ready;
  logic        bus_sel, bus_we, bus_ack;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [31:0] q_data;
  logic        q_valid, q_last, q_ready;
  logic [15:0] overruns, refused;
  logic        busy_backlog;
  logic [NUM_CHANNELS-1:0] channel_running = '1;

  loop_engine dut (
      .clk_sys62    (clk),
      .rst_sys62    (rst),
      .dbuf_data    (dbuf_data),
      .dbuf_valid   (dbuf_valid),
      .dbuf_ready   (dbuf_ready),
      .channel_running (channel_running),
      .upd_msg      (upd_msg),
      .upd_valid    (upd_valid),
      .upd_ready    (upd_ready),
      .bus_sel      (bus_sel),
      .bus_we       (bus_we),
      .bus_addr     (bus_addr),
      .bus_wdata    (bus_wdata),
      .bus_ack      (bus_ack),
      .bus_rdata    (bus_rdata),
      .q_data       (q_data),
      .q_valid      (q_valid),
      .q_last       (q_last),
      .q_ready      (q_ready),
      .overruns     (overruns),
      .refused      (refused),
      .busy_backlog (busy_backlog)
  );

  // SETTINGS
  int          out;
  int          stimulus;
  int unsigned queue_ready_percent = 100;
  int unsigned update_delay_max = 0;
  int unsigned gap_percent = 0;
  int unsigned seed = 1;
  int unsigned traffic = 0;
  int          errors = 0;

  // FRAME SOURCE
  localparam int WORDS = 1 << 20;
  logic [31:0] words [WORDS];
  int          head = 0, tail = 0;     // next word to send, next free entry

  always @(posedge clk) begin
    if (dbuf_valid && dbuf_ready) head <= head + 1;
  end

  logic gap = 1'b0;
  always @(posedge clk) gap <= ($urandom % 100) < gap_percent;
  assign dbuf_valid = !rst && head != tail && !gap;
  assign dbuf_data  = words[head % WORDS];

  // QUEUE SINK
  always @(posedge clk) q_ready <= ($urandom % 100) < queue_ready_percent;

  always @(posedge clk) begin
    if (!rst && q_valid && q_ready) $fdisplay(out, "Q %08x %0d", q_data, q_last);
  end

  // UPDATE SINK
  int unsigned update_wait;
  always @(posedge clk) begin
    if (rst) begin
      upd_ready   <= 1'b0;
      update_wait <= 0;
    end else if (upd_valid && !upd_ready) begin
      if (update_wait >= update_delay_max) upd_ready <= 1'b1;
      else update_wait <= update_wait + 1;
    end else begin
      upd_ready   <= 1'b0;
      update_wait <= (update_delay_max == 0) ? 0 : $urandom % (update_delay_max + 1);
    end
  end

  always @(posedge clk) begin
    if (!rst && upd_valid && upd_ready) begin
      $fdisplay(out, "U %0d %0d %0d %012x %08x %08x %08x %08x %04x %08x %08x %08x %04x %0d %08x %08x",
                upd_msg.kind, upd_msg.channel, upd_msg.target, upd_msg.arm, upd_msg.w_carr,
                upd_msg.w_code, upd_msg.w_sub, upd_msg.dtheta, upd_msg.chip, upd_msg.cfrac,
                upd_msg.sub_phase, upd_msg.carr_phase, upd_msg.code_len, upd_msg.epochs,
                upd_msg.sub_cycles, upd_msg.carr_cycles);
    end
  end

  // The message must hold still until it is taken.
  upd_msg_t held_msg;
  logic     held_valid = 1'b0;
  always @(posedge clk) begin
    held_valid <= upd_valid && !upd_ready && !rst;
    held_msg   <= upd_msg;
    if (held_valid && (!upd_valid || upd_msg != held_msg)) begin
      $fdisplay(out, "E update message changed while waiting");
      errors <= errors + 1;
    end
  end

  // CYCLES PER FRAME
  // An interrupted dump of the clock-loss resume is reported as kind 8, and
  // a release over all channels as kind 9.
  int   frame_cycles = 0;
  logic in_frame = 1'b0;
  logic [3:0] frame_kind;
  always @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (!in_frame && dut.sequencer.pc == 9'd1) begin
      in_frame     <= 1'b1;
      frame_cycles <= 2;
      frame_kind   <= (dut.seq_state_q[31:28] == REC_RELEASE) ? 4'd9 : dut.seq_state_q[31:28];
    end else if (in_frame) begin
      frame_cycles <= frame_cycles + 1;
      if (dut.sequencer.exec && dut.sequencer.u.context_op == dut.sequencer.X_INTERRUPT) frame_kind <= 4'd8;
      if (dut.frame_release) begin
        in_frame <= 1'b0;
        $fdisplay(out, "T %0d %0d", frame_kind, frame_cycles);
      end
    end
  end

  // BACKLOG AND OVERRUN OUTPUTS
  logic backlog_seen = 1'b0;
  always @(posedge clk) if (busy_backlog) backlog_seen <= 1'b1;

  // BUS MASTER
  // The stimulus and the background traffic take turns on the bus.
  logic        bus_lock = 1'b0;
  logic [31:0] last_read;

  task automatic bus_transfer(input logic write, input logic [23:0] address, input logic [31:0] data,
                              input logic report);
    int cycles;
    bus_sel   = 1'b1;
    bus_we    = write;
    bus_addr  = address;
    bus_wdata = data;
    @(negedge clk);
    bus_sel = 1'b0;
    cycles = 1;
    while (!bus_ack) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20) break;
    end
    if (cycles > (write ? 8 : 4)) begin
      $fdisplay(out, "E bus %s at %06x acknowledged after %0d cycles", write ? "write" : "read", address, cycles);
      errors++;
    end
    if (!write && report) $fdisplay(out, "R %06x %08x", address, bus_rdata);
    last_read = bus_rdata;
  endtask

  task automatic take_bus();
    @(negedge clk);
    while (bus_lock) @(negedge clk);
    bus_lock = 1'b1;
  endtask

  task automatic bus_access(input logic write, input logic [23:0] address, input logic [31:0] data);
    take_bus();
    bus_transfer(write, address, data, 1'b1);
    bus_lock = 1'b0;
  endtask

  // BACKGROUND TRAFFIC
  // Reads of the read-only words and rewrites of gains and thresholds with
  // their own values, while frames are handled, so that bus accesses meet
  // accesses of the sequencer. The rewrites change nothing the model sees,
  // and none of them is a start register, which a pending command would
  // refuse.
  // A channel number from the sweep after reset can exceed 23, which the
  // slave answers with zero.
  int          collisions = 0;
  logic        traffic_on = 1'b0;

  always @(posedge clk) begin
    if (dut.sequencer.filled && dut.sequencer.bus_conflict) collisions <= collisions + 1;
  end

  initial begin
    logic [23:0] address;
    int          wait_cycles;
    void'($value$plusargs("traffic=%d", traffic));
    if (traffic != 0) begin
      forever begin
        wait_cycles = $urandom % 24;
        repeat (wait_cycles) @(negedge clk);
        take_bus();
        if (traffic_on && !rst) begin
          // the channel being handled, whose words the sequencer touches now
          address = 24'h1000 + 24'(dut.sequencer.channel) * 24'd64;
          if ($urandom % 2 == 0) begin
            bus_transfer(1'b0, address + 24'h20 + 24'($urandom % 8), 32'd0, 1'b0);
          end else begin
            wait_cycles = $urandom % 8;
            address = address + (wait_cycles < 5 ? 24'h0B + 24'(wait_cycles) : 24'h0D + 24'(wait_cycles));
            bus_transfer(1'b0, address, 32'd0, 1'b0);
            bus_transfer(1'b1, address, last_read, 1'b0);
          end
        end
        bus_lock = 1'b0;
      end
    end
  end

  // A taken branch leaves the sequencer at address 0 for one empty cycle, so
  // idle also needs the dispatch instruction itself in place.
  function automatic logic idle();
    return head == tail && !dut.frame_ready && !dut.frame_loading && dut.sequencer.pc == 9'd0 &&
           dut.sequencer.filled && !dut.command_pending && !q_valid && !upd_valid;
  endfunction

  // STIMULUS
  initial begin
    string path, out_path;
    byte   command;
    int    count, code, n;
    logic [31:0] value, address;

    bus_sel   = 1'b0;
    bus_we    = 1'b0;
    bus_addr  = '0;
    bus_wdata = '0;
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "no +out");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", queue_ready_percent));
    void'($value$plusargs("delay=%d", update_delay_max));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($urandom(seed));
    stimulus = $fopen(path, "r");
    out      = $fopen(out_path, "w");
    if (stimulus == 0 || out == 0) $fatal(1, "cannot open files");

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    traffic_on = 1'b1;

    while (!$feof(stimulus)) begin
      code = $fscanf(stimulus, " %c", command);
      if (code != 1) break;
      case (command)
        "W": begin
          code = $fscanf(stimulus, "%h %h", address, value);
          bus_access(1'b1, address[23:0], value);
        end
        "R": begin
          code = $fscanf(stimulus, "%h", address);
          bus_access(1'b0, address[23:0], 32'd0);
        end
        "F": begin
          code = $fscanf(stimulus, "%d", n);
          for (int i = 0; i < n; i++) begin
            code = $fscanf(stimulus, "%h", value);
            words[tail % WORDS] = value;
            tail = tail + 1;
          end
        end
        "S": begin
          count = 0;
          while (!idle()) begin
            @(negedge clk);
            count++;
            if (count > 2000000) $fatal(1, "engine never went idle");
          end
          repeat (4) @(negedge clk);
        end
        "C": begin
          code = $fscanf(stimulus, "%d", n);
          repeat (n) @(negedge clk);
        end
        "X": begin
          code = $fscanf(stimulus, "%d", n);
          // The bus is refused during a reset, so the traffic stops first.
          traffic_on = 1'b0;
          @(negedge clk);
          while (bus_lock) @(negedge clk);
          rst = 1'b1;
          head = tail;
          repeat (n) @(negedge clk);
          rst = 1'b0;
          @(negedge clk);
          traffic_on = 1'b1;
          $fdisplay(out, "X");
        end
        // running flags of the channels in the sample domain
        "G": begin
          code = $fscanf(stimulus, "%h", value);
          @(negedge clk);
          channel_running = value[NUM_CHANNELS-1:0];
        end
        "O": begin
          $fdisplay(out, "O %0d %0d %0d", overruns, backlog_seen, refused);
          $fdisplay(out, "K %0d", collisions);
        end
        default: $fatal(1, "unknown stimulus command %c", command);
      endcase
    end

    $fdisplay(out, "D %0d", errors);
    $fclose(out);
    $finish;
  end

endmodule

// Snapshot unit: raw samples into the SDRAM on a trigger, read back by the host through quad-SPI.
module snapshot #(
    parameter int POWER_UP_CYCLES = 25250     // shortened only in unit benches
) (
    // SAMPLE DOMAIN
    input  logic        clk_smp,
    input  logic        rst_smp,
    input  logic [3:0]  smp_i,
    input  logic [3:0]  smp_q,
    input  logic [47:0] smp_count,

    // CONTROLLER DOMAIN
    input  logic        clk_sys125,
    input  logic        rst_sys125,
    input  logic        rst_power,         // board reset, clk_sys125
    input  logic        clk_sdram_rd,
    input  logic        pps_tick,
    input  logic [1:0]  event_tick,

    // REGISTER BUS
    input  logic        clk_sys62,
    input  logic        rst_sys62,
    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [6:0]  bus_offset,
    input  logic [20:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    // READ-BACK, QSPI_SCLK
    input  logic        qspi_sclk,
    input  logic        rst_qspi,
    input  logic        frame_reset,
    input  logic        read_check,
    input  logic [22:0] read_address,
    input  logic        read_load,
    input  logic        read_in_flight,
    input  logic        read_advance,
    output logic        read_ok,
    output logic [31:0] read_word,
    output logic        read_word_valid,

    // SDRAM I/O CELLS
    output logic        pin_cke,
    output logic        pin_cs_n,
    output logic [2:0]  pin_command,
    output logic [1:0]  pin_bank,
    output logic [12:0] pin_address,
    output logic        pin_mask,
    output logic [15:0] pin_data,
    output logic        pin_drive,
    input  logic [15:0] pin_data_in
);

  localparam logic [1:0] COMMAND_ARM   = 2'd1;
  localparam logic [1:0] COMMAND_ABORT = 2'd2;

  localparam logic [2:0] STATE_INIT      = 3'd0;
  localparam logic [2:0] STATE_IDLE      = 3'd1;
  localparam logic [2:0] STATE_ARMED     = 3'd2;
  localparam logic [2:0] STATE_STARTING  = 3'd3;
  localparam logic [2:0] STATE_CAPTURING = 3'd4;
  localparam logic [2:0] STATE_DONE      = 3'd5;
  localparam logic [2:0] STATE_EARLY     = 3'd6;
  localparam logic [2:0] STATE_ENDING    = 3'd7;   // reported as capturing

  // command word {live, count, code, trigger, length}
  localparam int COMMAND_BITS = 1 + 2 + 2 + 2 + 21;
  // status word {state, count, flags, written, first count}
  localparam int STATUS_BITS = 3 + 2 + 4 + 22 + 48;
  localparam logic [STATUS_BITS-1:0] STATUS_RESET = {STATE_INIT, 2'd0, 4'b1000, 22'd0, 48'd0};

  // REGISTERS, CLK_SYS62
  // The command count and code survive a lone clk_sys62 reset, so the
  // controller never takes the reset word for a new command.
  logic       rst_power62, controller_up;
  logic [1:0] trigger_source;
  logic [20:0] length_field;
  logic [1:0] command_count, command_code;
  logic [COMMAND_BITS-1:0] command_source, command_mirror;
  logic [STATUS_BITS-1:0]  status_source, status_mirror;
  logic       write_access;

  reset_sync power62_sync (.clk(clk_sys62), .reset_in(rst_power), .reset_out(rst_power62));

  sync_bit controller_stage (.clk(clk_sys62), .rst(rst_sys62), .d(!rst_sys125), .q(controller_up));

  assign write_access = bus_sel && bus_we && controller_up;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      trigger_source <= '0;
      length_field   <= '1;
    end else if (write_access) begin
      if (bus_offset == 7'h01) trigger_source <= bus_wdata[1:0];
      if (bus_offset == 7'h02) length_field   <= bus_wdata[20:0];
    end
  end

  always_ff @(posedge clk_sys62 or posedge rst_power62) begin
    if (rst_power62) begin
      command_count <= '0;
      command_code  <= '0;
    end else if (write_access && bus_offset == 7'h00
                 && (bus_wdata[1:0] == COMMAND_ARM || bus_wdata[1:0] == COMMAND_ABORT)) begin
      command_count <= command_count + 2'd1;
      command_code  <= bus_wdata[1:0];
    end
  end

  // Accesses are refused while the controller is in reset.
  logic [2:0]  status_state;
  logic [1:0]  status_count;
  logic [3:0]  status_flags;
  logic [21:0] status_written;
  logic [47:0] status_first;

  assign {status_state, status_count, status_flags, status_written, status_first} = status_mirror;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_sel && controller_up;
      bus_rdata <= '0;
      if (bus_sel && !bus_we) begin
        case (bus_offset)
          7'h01:   bus_rdata <= {30'd0, trigger_source};
          7'h02:   bus_rdata <= {11'd0, length_field};
          7'h03:   bus_rdata <= {20'd0, status_flags, 2'd0, status_count, 1'b0, status_state};
          7'h04:   bus_rdata <= {10'd0, status_written};
          7'h05:   bus_rdata <= status_first[31:0];
          7'h06:   bus_rdata <= {16'd0, status_first[47:32]};
          default: bus_rdata <= '0;
        endcase
      end
    end
  end

  assign command_source = {1'b1, command_count, command_code, trigger_source, length_field};

  cfg_xing #(.WIDTH(COMMAND_BITS), .RESET_VALUE('0)) command_link (
      .source_clk  (clk_sys62),
      .source_rst  (rst_sys62),
      .source_data (command_source),
      .dest_clk    (clk_sys125),
      .dest_rst    (rst_sys125),
      .dest_data   (command_mirror)
  );

  cfg_xing #(.WIDTH(STATUS_BITS), .RESET_VALUE(STATUS_RESET)) status_link (
      .source_clk  (clk_sys125),
      .source_rst  (rst_sys125),
      .source_data (status_source),
      .dest_clk    (clk_sys62),
      .dest_rst    (rst_sys62),
      .dest_data   (status_mirror)
  );

  // SAMPLE SIDE, CLK_SMP
  logic        capture_enable;           // clk_sys125
  // Synthesis renames a register after the net it feeds unless the wire is
  // kept, and the crossing check finds held registers by name.
  (* keep *) logic [25:0] held_last_sample;   // clk_sys125, held while capture_enable is high
  logic        enable_sync, enable_seen;
  logic        running, phase, overflow;
  logic [1:0]  header_left;
  logic [31:0] first_low;
  logic [25:0] samples_left;
  logic [7:0]  high_byte, sample;
  logic        start, taking, header_now, pair_now, word_ready, fifo_full;
  logic [15:0] header_word;
  logic [16:0] next_word;
  logic        fifo_write;
  logic [16:0] fifo_word;

  sync_bit enable_stage (.clk(clk_smp), .rst(rst_smp), .d(capture_enable), .q(enable_sync));

  assign sample      = {smp_i, smp_q};
  assign start       = enable_sync && !enable_seen && !running;
  assign taking      = running && enable_sync;
  assign header_now  = start || (taking && !phase && header_left != '0);
  assign pair_now    = taking && phase;
  assign word_ready  = header_now || pair_now;
  assign header_word = start ? smp_count[47:32] : (header_left == 2'd2 ? first_low[31:16] : first_low[15:0]);
  assign next_word   = header_now ? {1'b1, header_word} : {1'b0, high_byte, sample};

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      enable_seen  <= 1'b0;
      running      <= 1'b0;
      phase        <= 1'b0;
      overflow     <= 1'b0;
      header_left  <= '0;
      first_low    <= '0;
      samples_left <= '0;
      high_byte    <= '0;
    end else begin
      enable_seen <= enable_sync;
      if (start) begin
        running      <= 1'b1;
        phase        <= 1'b1;
        overflow     <= 1'b0;
        header_left  <= 2'd2;
        first_low    <= smp_count[31:0];
        samples_left <= held_last_sample;
        high_byte    <= sample;
      end else if (!enable_sync) begin
        running  <= 1'b0;
        overflow <= 1'b0;
      end else if (taking) begin
        phase        <= !phase;
        samples_left <= samples_left - 26'd1;
        if (!phase) high_byte <= sample;
        if (header_now) header_left <= header_left - 2'd1;
        if (samples_left == '0) running <= 1'b0;
      end

      // A word the FIFO cannot take ends the capture, so it never has a gap.
      if (fifo_write && fifo_full) begin
        running  <= 1'b0;
        overflow <= 1'b1;
      end
    end
  end

  // The FIFO takes its word from a register, which keeps the push off the
  // sample-side decision logic. Nothing is written after a refused word.
  logic word_pending;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      word_pending <= 1'b0;
      fifo_word    <= '0;
    end else begin
      word_pending <= word_ready;
      fifo_word    <= next_word;
    end
  end

  assign fifo_write = word_pending && !overflow;

  // WRITE FIFO
  // The level is not needed, because the capture stops on a full FIFO.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] fifo_free;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] fifo_data;
  logic        fifo_valid, fifo_ready;

  async_fifo #(.WIDTH(17), .ADDR_WIDTH(10)) write_fifo (
      .wr_clk   (clk_smp),
      .wr_rst   (rst_smp),
      .wr_en    (fifo_write),
      .wr_last  (1'b1),
      .wr_data  (fifo_word),
      .wr_full  (fifo_full),
      .wr_free  (fifo_free),
      .rd_clk   (clk_sys125),
      .rd_rst   (rst_sys125),
      .rd_data  (fifo_data),
      .rd_valid (fifo_valid),
      .rd_ready (fifo_ready)
  );

  // CONTROLLER, CLK_SYS125
  logic busy_sync, overflow_sync, smp_reset_sync;

  sync_bit busy_stage      (.clk(clk_sys125), .rst(rst_sys125), .d(running),  .q(busy_sync));
  sync_bit overflow_stage  (.clk(clk_sys125), .rst(rst_sys125), .d(overflow), .q(overflow_sync));
  sync_bit smp_reset_stage (.clk(clk_sys125), .rst(rst_sys125), .d(rst_smp),  .q(smp_reset_sync));

  logic        command_live;
  logic [1:0]  mirror_count, mirror_code, mirror_trigger;
  logic [20:0] mirror_length;

  assign {command_live, mirror_count, mirror_code, mirror_trigger, mirror_length} = command_mirror;

  // A new command is found in one cycle and acted on in the next, from a
  // copy of its word. The cycle between two strobes keeps one command from
  // being taken twice while its count is copied.
  logic        new_command;
  logic [1:0]  taken_count, taken_code, taken_trigger;
  logic [20:0] taken_length;
  logic        command_synced;
  logic [1:0]  seen_count;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      new_command   <= 1'b0;
      taken_count   <= '0;
      taken_code    <= '0;
      taken_trigger <= '0;
      taken_length  <= '0;
    end else begin
      new_command   <= command_live && command_synced && mirror_count != seen_count && !new_command;
      taken_count   <= mirror_count;
      taken_code    <= mirror_code;
      taken_trigger <= mirror_trigger;
      taken_length  <= mirror_length;
    end
  end

  logic [2:0]  state;
  logic        arm_waiting;
  logic [1:0]  capture_trigger;
  logic        flag_overflow, flag_smp_reset, flag_aborted, flag_reset;
  logic [47:0] first_count;
  logic [1:0]  header_count;
  logic [21:0] blocks_written, blocks_total;
  logic [20:0] issue_block;
  logic [4:0]  quiet_count;
  logic        arm_now, abort_now, trigger_hit, collecting, idle_state;
  logic        sdram_ready;

  // STAGING
  logic [15:0] staging [16];
  logic [3:0]  fill_index, drain_index;
  logic [4:0]  staged;
  logic [1:0]  halves_ready;
  logic        take, take_sample, take_header, half_filled;
  logic        capture_request, capture_taken, write_take, block_done;
  logic        write_taken;         // write_take a cycle late, for the staging count only
  logic        block_counted;       // block_done a cycle late

  assign idle_state  = state == STATE_IDLE || state == STATE_DONE || state == STATE_EARLY;
  assign arm_now     = (new_command && taken_code == COMMAND_ARM && idle_state)
                    || (arm_waiting && state == STATE_INIT && sdram_ready);
  assign abort_now   = new_command && taken_code == COMMAND_ABORT
                    && (state == STATE_ARMED || state == STATE_STARTING || state == STATE_CAPTURING);
  assign collecting  = state == STATE_STARTING || state == STATE_CAPTURING || state == STATE_ENDING;

  always_comb begin
    case (capture_trigger)
      2'd0:    trigger_hit = 1'b1;
      2'd1:    trigger_hit = pps_tick;
      2'd2:    trigger_hit = event_tick[0];
      default: trigger_hit = event_tick[1];
    endcase
  end

  assign fifo_ready  = !collecting || staged != 5'd16;
  assign take        = fifo_valid && fifo_ready && collecting;
  assign take_header = take && fifo_data[16];
  assign take_sample = take && !fifo_data[16];
  assign half_filled = take_sample && fill_index[2:0] == 3'd7;
  assign block_done  = write_take && drain_index[2:0] == 3'd7;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      state           <= STATE_INIT;
      command_synced  <= 1'b0;
      arm_waiting     <= 1'b0;
      seen_count      <= '0;
      capture_trigger <= '0;
      capture_enable  <= 1'b0;
      held_last_sample <= '0;
      flag_overflow   <= 1'b0;
      flag_smp_reset  <= 1'b0;
      flag_aborted    <= 1'b0;
      flag_reset      <= 1'b1;
      first_count     <= '0;
      header_count    <= '0;
      blocks_written  <= '0;
      blocks_total    <= '0;
      issue_block     <= '0;
      quiet_count     <= '0;
      fill_index      <= '0;
      drain_index     <= '0;
      staged          <= '0;
      halves_ready    <= '0;
    end else begin
      // COMMANDS
      // The first word after this domain's reset is taken as the reference
      // count, so a command taken before the reset is not run twice.
      if (command_live) begin
        command_synced <= 1'b1;
        if (!command_synced) seen_count <= mirror_count;
      end
      if (new_command) begin
        seen_count <= taken_count;
        flag_reset <= 1'b0;
      end
      if (new_command && state == STATE_INIT) arm_waiting <= taken_code == COMMAND_ARM;

      if (state == STATE_INIT && sdram_ready && !arm_now) state <= STATE_IDLE;

      if (arm_now) begin
        state           <= STATE_ARMED;
        arm_waiting     <= 1'b0;
        capture_trigger <= taken_trigger;
        held_last_sample <= {{1'b0, taken_length} + 22'd1, 4'd0} - 26'd1;
        blocks_total    <= {1'b0, taken_length} + 22'd1;
        flag_overflow   <= 1'b0;
        flag_smp_reset  <= 1'b0;
        flag_aborted    <= 1'b0;
        first_count     <= '0;
        header_count    <= '0;
        blocks_written  <= '0;
      end

      // CAPTURE SEQUENCE
      case (state)
        STATE_ARMED: begin
          if (abort_now) begin
            state        <= STATE_EARLY;
            flag_aborted <= 1'b1;
          end else if (trigger_hit && !busy_sync && !overflow_sync) begin
            state          <= STATE_STARTING;
            capture_enable <= 1'b1;
          end
        end
        STATE_STARTING, STATE_CAPTURING: begin
          if (abort_now || overflow_sync || (state == STATE_CAPTURING && smp_reset_sync)) begin
            state          <= STATE_ENDING;
            capture_enable <= 1'b0;
            quiet_count    <= '0;
            if (abort_now)     flag_aborted   <= 1'b1;
            if (overflow_sync) flag_overflow  <= 1'b1;
            if (state == STATE_CAPTURING && smp_reset_sync) flag_smp_reset <= 1'b1;
          end else if (state == STATE_STARTING && take_header && header_count == 2'd2) begin
            state <= STATE_CAPTURING;
          end else if (blocks_written == blocks_total) begin
            state          <= STATE_DONE;
            capture_enable <= 1'b0;
          end
        end
        STATE_ENDING: begin
          if (busy_sync || fifo_valid) quiet_count <= '0;
          else if (quiet_count != 5'd16) quiet_count <= quiet_count + 5'd1;
          if (quiet_count == 5'd16 && halves_ready == '0 && blocks_written == {1'b0, issue_block}
              && !capture_taken)
            state <= STATE_EARLY;
        end
        default: ;
      endcase

      // WORDS FROM THE FIFO
      if (take_header) begin
        header_count <= header_count + 2'd1;
        case (header_count)
          2'd0:    first_count[47:32] <= fifo_data[15:0];
          2'd1:    first_count[31:16] <= fifo_data[15:0];
          default: first_count[15:0]  <= fifo_data[15:0];
        endcase
      end
      // A part-block left by an early end is dropped at the next arm.
      if (arm_now) begin
        fill_index   <= '0;
        drain_index  <= '0;
        staged       <= '0;
        halves_ready <= '0;
        issue_block  <= '0;
      end else begin
        if (take_sample)   fill_index  <= fill_index + 4'd1;
        if (write_take)    drain_index <= drain_index + 4'd1;
        if (capture_taken) issue_block <= issue_block + 21'd1;
        staged       <= staged + 5'(take_sample) - 5'(write_taken);
        halves_ready <= halves_ready + 2'(half_filled) - 2'(capture_taken);
      end
      if (block_counted) blocks_written <= blocks_written + 22'd1;
    end
  end

  always_ff @(posedge clk_sys125) begin
    if (take_sample) staging[fill_index] <= fifo_data[15:0];
  end

  // The request is a cycle late. It cannot be taken twice for one half,
  // because the controller's request register is full until the burst
  // issues, which is after the half count has dropped.
  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) capture_request <= 1'b0;
    else            capture_request <= collecting && halves_ready != '0 && !arm_now;
  end

  // The staging count frees a word one cycle after the SDRAM takes it, and a
  // block is counted one cycle after its last word. Both only delay, and
  // keep the command decision off the counters' adders.
  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      write_taken   <= 1'b0;
      block_counted <= 1'b0;
    end else begin
      write_taken   <= write_take && !arm_now;
      block_counted <= block_done;
    end
  end

  assign status_source = {state == STATE_ENDING ? STATE_CAPTURING : state, seen_count,
                          flag_reset, flag_aborted, flag_smp_reset, flag_overflow,
                          blocks_written, first_count};

  // SDRAM ACCESS
  // A capture and the read-back never overlap: the stream fills only while
  // no capture is armed or running.
  logic        fill_enable, fetch_valid, fetch_taken;
  logic [20:0] fetch_burst;
  logic        request_taken, memory_read_valid;
  logic [15:0] memory_read_data;

  // Registered, so a READ can still be taken in the cycle after an arm. The
  // controller's READ-to-WRITE spacing keeps the bus clear.
  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) fill_enable <= 1'b0;
    else            fill_enable <= sdram_ready && idle_state && !arm_waiting && !arm_now;
  end

  assign capture_taken = request_taken && capture_request;
  assign fetch_taken   = request_taken && !capture_request;

  sdram_ctrl #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) sdram (
      .clk_sys125    (clk_sys125),
      .rst_sys125    (rst_sys125),
      .rst_power     (rst_power),
      .clk_sdram_rd  (clk_sdram_rd),
      .ready         (sdram_ready),
      .request_valid (capture_request || fetch_valid),
      .request_write (capture_request),
      .request_burst (capture_request ? issue_block : fetch_burst),
      .request_taken (request_taken),
      .write_take    (write_take),
      .write_data    (staging[drain_index]),
      .read_valid    (memory_read_valid),
      .read_data     (memory_read_data),
      .pin_cke       (pin_cke),
      .pin_cs_n      (pin_cs_n),
      .pin_command   (pin_command),
      .pin_bank      (pin_bank),
      .pin_address   (pin_address),
      .pin_mask      (pin_mask),
      .pin_data      (pin_data),
      .pin_drive     (pin_drive),
      .pin_data_in   (pin_data_in)
  );

  // READ-BACK STREAM
  snap_prefetch prefetch (
      .clk_sys125   (clk_sys125),
      .rst_sys125   (rst_sys125),
      .fill_enable  (fill_enable),
      .fetch_valid  (fetch_valid),
      .fetch_burst  (fetch_burst),
      .fetch_taken  (fetch_taken),
      .read_valid   (memory_read_valid),
      .read_data    (memory_read_data),
      .qspi_sclk    (qspi_sclk),
      .rst_qspi     (rst_qspi),
      .frame_reset  (frame_reset),
      .check        (read_check),
      .address      (read_address),
      .load         (read_load),
      .in_flight    (read_in_flight),
      .advance      (read_advance),
      .ok           (read_ok),
      .word         (read_word),
      .word_valid   (read_word_valid)
  );

endmodule

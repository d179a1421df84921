// SDR SDRAM controller: initialization, refresh and whole bursts of eight on one open row.
module sdram_ctrl #(
    parameter int POWER_UP_CYCLES = 25250     // 202 us, so a reference up to 1% fast still waits 200 us
) (
    input  logic        clk_sys125,
    input  logic        rst_sys125,
    input  logic        rst_power,         // board reset only, clk_sys125
    input  logic        clk_sdram_rd,

    // BURSTS
    output logic        ready,             // initialization done
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [20:0] request_burst,     // SDRAM word address / 8
    output logic        request_taken,
    output logic        write_take,        // write_data is taken in this cycle
    input  logic [15:0] write_data,
    output logic        read_valid,
    output logic [15:0] read_data,

    // I/O CELLS
    output logic        pin_cke,
    output logic        pin_cs_n,
    output logic [2:0]  pin_command,       // {ras_n, cas_n, we_n}
    output logic [1:0]  pin_bank,
    output logic [12:0] pin_address,
    output logic        pin_mask,
    output logic [15:0] pin_data,
    output logic        pin_drive,
    input  logic [15:0] pin_data_in
);

  localparam int REFRESH_INTERVAL = 960;
  localparam int INIT_REFRESHES   = 8;
  localparam logic [12:0] MODE_WORD = 13'h033;   // burst 8, sequential, CAS latency 3

  // spacing to the next command, minus one
  localparam logic [3:0] AFTER_BURST     = 4'd7;   // 8 cycles
  localparam logic [3:0] AFTER_ACTIVATE  = 4'd2;   // tRCD
  localparam logic [3:0] AFTER_PRECHARGE = 4'd2;   // tRP
  localparam logic [3:0] AFTER_REFRESH   = 4'd8;   // tRFC
  localparam logic [3:0] AFTER_MODE      = 4'd1;   // tMRD
  localparam logic [3:0] WRITE_TO_PRECHARGE    = 4'd8;   // 8 words and tWR
  localparam logic [3:0] READ_TO_PRECHARGE     = 4'd7;
  localparam logic [3:0] ACTIVATE_TO_PRECHARGE = 4'd5;   // tRAS
  localparam logic [3:0] READ_TO_WRITE         = 4'd11;

  // The read word is in the clk_sys125 register six edges after the command
  // register: one edge into the I/O cell, CAS latency 3, the clk_sdram_rd
  // capture and the step back into clk_sys125.
  localparam int READ_DELAY = 6;

  // {ras_n, cas_n, we_n}
  typedef enum logic [2:0] {
    COMMAND_MODE      = 3'b000,
    COMMAND_REFRESH   = 3'b001,
    COMMAND_PRECHARGE = 3'b010,
    COMMAND_ACTIVATE  = 3'b011,
    COMMAND_WRITE     = 3'b100,
    COMMAND_READ      = 3'b101,
    COMMAND_NOP       = 3'b111
  } command_t;

  typedef enum logic [1:0] {
    PHASE_POWER_WAIT,
    PHASE_REFRESHES,
    PHASE_MODE,
    PHASE_RUN
  } phase_t;

  // POWER-UP STATE
  // These survive a lone clk_sys125 reset, so CKE stays high and the
  // 200 us wait is made once.
  logic        clock_enable;
  logic        powered;
  logic [14:0] power_count;

  always_ff @(posedge clk_sys125 or posedge rst_power) begin
    if (rst_power) begin
      clock_enable <= 1'b0;
      powered      <= 1'b0;
      power_count  <= 15'(POWER_UP_CYCLES - 1);
    end else begin
      clock_enable <= 1'b1;
      if (power_count != '0) power_count <= power_count - 15'd1;
      else                   powered     <= 1'b1;
    end
  end

  // REFRESH TIMER
  logic [9:0] refresh_timer;
  logic [1:0] refresh_debt;
  logic       refresh_due, refresh_issued;

  assign refresh_due = refresh_timer == 10'(REFRESH_INTERVAL - 1);

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      refresh_timer <= '0;
      refresh_debt  <= '0;
    end else begin
      refresh_timer <= refresh_due ? 10'd0 : refresh_timer + 10'd1;
      if (!ready)                             refresh_debt <= '0;
      else if (refresh_due && !refresh_issued) refresh_debt <= refresh_debt + 2'd1;
      else if (!refresh_due && refresh_issued) refresh_debt <= refresh_debt - 2'd1;
    end
  end

  // COMMAND DECISION
  phase_t      phase;
  logic [3:0]  init_left;
  logic [3:0]  command_wait, precharge_wait, write_wait;
  logic        row_open;
  logic [14:0] open_row;            // {row, bank}
  logic [2:0]  burst_left;
  logic        burst_write;
  command_t    command;
  logic [12:0] address;
  logic [1:0]  bank;
  logic        pending_valid, pending_write, hit, hit_known;
  logic [20:0] pending_burst;
  logic [14:0] pending_row;

  assign pending_row   = {pending_burst[20:8], pending_burst[7:6]};
  assign ready         = phase == PHASE_RUN;
  assign request_taken = request_valid && !pending_valid && ready;

  // The request waits in a register, and whether it hits the open row is
  // itself registered. It is judged again after every load, ACTIVATE and
  // PRECHARGE, which all leave at least one idle cycle before the burst.
  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      pending_valid <= 1'b0;
      pending_write <= 1'b0;
      pending_burst <= '0;
      hit           <= 1'b0;
      hit_known     <= 1'b0;
    end else begin
      if (request_taken) begin
        pending_valid <= 1'b1;
        pending_write <= request_write;
        pending_burst <= request_burst;
      end else if (command == COMMAND_WRITE || command == COMMAND_READ) begin
        pending_valid <= 1'b0;
      end
      hit       <= row_open && open_row == pending_row;
      hit_known <= pending_valid && !request_taken
                && command != COMMAND_ACTIVATE && command != COMMAND_PRECHARGE;
    end
  end

  always_comb begin
    command        = COMMAND_NOP;
    address        = '0;
    bank           = '0;
    refresh_issued = 1'b0;
    if (command_wait == '0) begin
      case (phase)
        PHASE_POWER_WAIT: begin
          if (powered) begin
            command     = COMMAND_PRECHARGE;
            address[10] = 1'b1;
          end
        end
        PHASE_REFRESHES: command = COMMAND_REFRESH;
        PHASE_MODE: command = COMMAND_MODE;
        PHASE_RUN: begin
          if (refresh_debt != '0) begin
            if (!row_open) begin
              command        = COMMAND_REFRESH;
              refresh_issued = 1'b1;
            end else if (precharge_wait == '0) begin
              command     = COMMAND_PRECHARGE;
              address[10] = 1'b1;
            end
          end else if (pending_valid && hit_known) begin
            if (hit) begin
              if (!pending_write || write_wait == '0) begin
                if (pending_write) command = COMMAND_WRITE;
                else               command = COMMAND_READ;
                address = {4'd0, pending_burst[5:0], 3'd0};
                bank    = pending_burst[7:6];
              end
            end else if (row_open) begin
              if (precharge_wait == '0) begin
                command     = COMMAND_PRECHARGE;
                address[10] = 1'b1;
              end
            end else begin
              command = COMMAND_ACTIVATE;
              address = pending_burst[20:8];
              bank    = pending_burst[7:6];
            end
          end
        end
        default: ;
      endcase
      if (command == COMMAND_MODE) address = MODE_WORD;
    end
  end

  assign write_take = (command == COMMAND_WRITE) || (burst_left != '0 && burst_write);

  // SEQUENCE STATE
  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      phase          <= PHASE_POWER_WAIT;
      init_left      <= '0;
      command_wait   <= '0;
      precharge_wait <= '0;
      write_wait     <= '0;
      row_open       <= 1'b0;
      open_row       <= '0;
      burst_left     <= '0;
      burst_write    <= 1'b0;
    end else begin
      if (command_wait != '0)   command_wait   <= command_wait - 4'd1;
      if (precharge_wait != '0) precharge_wait <= precharge_wait - 4'd1;
      if (write_wait != '0)     write_wait     <= write_wait - 4'd1;
      if (burst_left != '0)     burst_left     <= burst_left - 3'd1;

      case (command)
        COMMAND_PRECHARGE: begin
          command_wait <= AFTER_PRECHARGE;
          row_open     <= 1'b0;
          if (phase == PHASE_POWER_WAIT) begin
            phase     <= PHASE_REFRESHES;
            init_left <= 4'(INIT_REFRESHES - 1);
          end
        end
        COMMAND_REFRESH: begin
          command_wait <= AFTER_REFRESH;
          if (phase == PHASE_REFRESHES) begin
            init_left <= init_left - 4'd1;
            if (init_left == '0) phase <= PHASE_MODE;
          end
        end
        COMMAND_MODE: begin
          command_wait <= AFTER_MODE;
          phase        <= PHASE_RUN;
        end
        COMMAND_ACTIVATE: begin
          command_wait   <= AFTER_ACTIVATE;
          precharge_wait <= ACTIVATE_TO_PRECHARGE;
          row_open       <= 1'b1;
          open_row       <= pending_row;
        end
        COMMAND_WRITE: begin
          command_wait   <= AFTER_BURST;
          precharge_wait <= WRITE_TO_PRECHARGE;
          burst_left     <= 3'd7;
          burst_write    <= 1'b1;
        end
        COMMAND_READ: begin
          command_wait   <= AFTER_BURST;
          precharge_wait <= READ_TO_PRECHARGE;
          write_wait     <= READ_TO_WRITE;
          burst_left     <= 3'd7;
          burst_write    <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  // OUTPUT REGISTERS
  // A reset puts NOP, DQM high and a released bus on the pins at once, which
  // masks the rest of a write burst that it cuts.
  logic [2:0]  command_out;
  logic [12:0] address_out;
  logic [1:0]  bank_out;
  logic        mask_out;
  logic [15:0] data_out;
  logic        drive;
  logic [3:0]  mask_count, drive_count;
  logic        chip_select_n;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      command_out <= COMMAND_NOP;
      address_out <= '0;
      bank_out    <= '0;
      mask_out    <= 1'b1;
      mask_count  <= '0;
      data_out    <= '0;
      drive       <= 1'b0;
      drive_count <= '0;
    end else begin
      command_out <= command;
      address_out <= address;
      bank_out    <= bank;
      if (write_take) data_out <= write_data;

      // DQM low on the burst's edges, and on one more after a read
      if (command == COMMAND_WRITE || command == COMMAND_READ) begin
        mask_count <= command == COMMAND_READ ? 4'd8 : 4'd7;
        mask_out   <= 1'b0;
      end else if (mask_count != '0) begin
        mask_count <= mask_count - 4'd1;
        mask_out   <= 1'b0;
      end else begin
        mask_out   <= 1'b1;
      end

      // The enable leaves the fabric one edge ahead of the I/O-cell data
      // register, so it covers the edge before and after every write burst.
      if (command == COMMAND_WRITE) begin
        drive_count <= 4'd9;
        drive       <= 1'b1;
      end else if (drive_count != '0) begin
        drive_count <= drive_count - 4'd1;
        drive       <= 1'b1;
      end else begin
        drive       <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sys125 or posedge rst_power) begin
    if (rst_power) chip_select_n <= 1'b1;
    else           chip_select_n <= 1'b0;
  end

  assign pin_cke     = clock_enable;
  assign pin_cs_n    = chip_select_n;
  assign pin_command = command_out;
  assign pin_bank    = bank_out;
  assign pin_address = address_out;
  assign pin_mask    = mask_out;
  assign pin_data    = data_out;
  assign pin_drive   = drive;

  // READ PATH
  // The capture register takes the ball on clk_sdram_rd, 2 ns after
  // clk_sys125, and read_phase_word takes it 6 ns later on clk_sys125. The
  // two clocks come from one PLL, so this is a fixed-phase transfer with its
  // own budget, not an asynchronous crossing.
  logic [15:0] read_capture, read_phase_word;
  logic [READ_DELAY:0] read_pipe;

  always_ff @(posedge clk_sdram_rd) read_capture <= pin_data_in;

  always_ff @(posedge clk_sys125) read_phase_word <= read_capture;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) read_pipe <= '0;
    else            read_pipe <= {read_pipe[READ_DELAY-1:0],
                                  command == COMMAND_READ || (burst_left != '0 && !burst_write)};
  end

  assign read_valid = read_pipe[READ_DELAY];
  assign read_data  = read_phase_word;

endmodule

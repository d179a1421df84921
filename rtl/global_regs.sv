// Global registers at word addresses 0x000-0xFFF of the register bus.
module global_regs (
    input  logic        clk_sys62,
    input  logic        rst_sys62,

    // ACCESS
    input  logic        select,            // one-cycle strobe
    input  logic        write,
    input  logic [11:0] address,
    input  logic [23:0] wdata,
    output logic        ack,
    output logic [31:0] rdata,

    // STATUS SOURCES
    input  logic        pll_lock,          // any domain
    input  logic        smp_running,       // any domain
    input  logic        smp_hold,          // any domain
    input  logic        smp_in_reset,      // any domain
    input  logic [15:0] overruns,          // clk_sys62
    input  logic [15:0] refused,           // clk_sys62
    input  logic        busy_backlog,      // clk_sys62
    input  logic [15:0] loss_count,        // clk_sys62, clock-loss report
    input  logic [31:0] loss_gap,
    input  logic [23:0] sample_ratio,
    input  logic [31:0] loss_frozen,
    input  logic [31:0] loss_advance,
    input  logic [31:0] loss_held,

    // QUEUE
    input  logic [10:0] queue_level,
    input  logic        epoch_dropped,
    input  logic [15:0] queue_dropped,     // the queue's own count, wrapping
    output logic        queue_overflow,

    // CONTROLS
    output logic [3:0]  ctrl_reset_pulse,
    output logic [23:0] tic_period,
    output logic [1:0]  fe_gain,
    output logic [1:0]  led,
    output logic [39:0] lane_delay,
    output logic        irq_n
);

  // ADDRESSES
  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_VERSION       = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h002;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h003;
  localparam logic [11:0] ADDRESS_IRQ_STATUS    = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE    = 12'h005;
  localparam logic [11:0] ADDRESS_QUEUE_LEVEL   = 12'h006;
  localparam logic [11:0] ADDRESS_QUEUE_DROPPED = 12'h007;
  localparam logic [11:0] ADDRESS_IRQ_LEVEL     = 12'h008;
  localparam logic [11:0] ADDRESS_TIC_PERIOD    = 12'h009;
  localparam logic [11:0] ADDRESS_FE_GAIN       = 12'h00A;
  localparam logic [11:0] ADDRESS_LED           = 12'h00B;
  localparam logic [11:0] ADDRESS_LANE0_DELAY   = 12'h010;
  localparam logic [11:0] ADDRESS_LOSS_COUNT    = 12'h018;
  localparam logic [11:0] ADDRESS_LOSS_GAP      = 12'h019;
  localparam logic [11:0] ADDRESS_LOSS_FROZEN   = 12'h01A;
  localparam logic [11:0] ADDRESS_LOSS_ADVANCE  = 12'h01B;
  localparam logic [11:0] ADDRESS_LOSS_HELD     = 12'h01C;
  localparam logic [11:0] ADDRESS_SAMPLE_RATIO  = 12'h01D;
  localparam logic [11:0] ADDRESS_OVERRUNS      = 12'h020;
  localparam logic [11:0] ADDRESS_CMD_REFUSED   = 12'h021;

  localparam logic [31:0] ID_VALUE      = 32'h4348_5253;   // "CHRS"
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [23:0] TIC_MINIMUM   = 24'd1000;
  localparam logic [5:0]  LANE_TAP_RESET = 6'd39;   // centre of the capture budget

  // STATUS SYNCHRONIZERS
  logic pll_lock_sync, running_sync, hold_sync, in_reset_sync;

  sync_bit pll_stage      (.clk(clk_sys62), .rst(rst_sys62), .d(pll_lock),     .q(pll_lock_sync));
  sync_bit running_stage  (.clk(clk_sys62), .rst(rst_sys62), .d(smp_running),  .q(running_sync));
  sync_bit hold_stage     (.clk(clk_sys62), .rst(rst_sys62), .d(smp_hold),     .q(hold_sync));
  sync_bit in_reset_stage (.clk(clk_sys62), .rst(rst_sys62), .d(smp_in_reset), .q(in_reset_sync));

  // REGISTERS
  logic [3:0]  control;
  logic [1:0]  irq_status, irq_enable;
  logic [10:0] irq_level;
  logic        led_manual;
  logic [1:0]  led_value;
  logic [5:0]  lane_tap [4];
  logic [1:0]  lane_slip [4];

  logic        write_strobe, read_strobe;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_set;

  assign write_strobe = select && write;
  assign read_strobe  = select && !write;
  assign irq_clear    = write_strobe && address == ADDRESS_IRQ_STATUS ? wdata[1:0] : 2'b00;
  assign irq_set      = {epoch_dropped, queue_level >= irq_level};

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      control          <= '0;
      ctrl_reset_pulse <= '0;
      irq_status       <= '0;
      irq_enable       <= '0;
      irq_level        <= 11'd64;
      tic_period       <= 24'd120000;
      fe_gain          <= '0;
      led_manual       <= 1'b0;
      led_value        <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_tap[lane]  <= LANE_TAP_RESET;
        lane_slip[lane] <= '0;
      end
    end else begin
      ctrl_reset_pulse <= '0;
      irq_status       <= (irq_status & ~irq_clear) | irq_set;

      if (write_strobe) begin
        case (address)
          ADDRESS_CONTROL: begin
            control          <= wdata[3:0];
            ctrl_reset_pulse <= wdata[3:0];
          end
          ADDRESS_IRQ_ENABLE: irq_enable <= wdata[1:0];
          ADDRESS_IRQ_LEVEL:  irq_level  <= wdata[10:0];
          ADDRESS_TIC_PERIOD: tic_period <= wdata[23:0] < TIC_MINIMUM ? TIC_MINIMUM : wdata[23:0];
          ADDRESS_FE_GAIN:    fe_gain    <= wdata[1:0];
          ADDRESS_LED: begin
            led_manual <= wdata[8];
            led_value  <= wdata[1:0];
          end
          default: ;
        endcase

        // a tap above 63 could move a bit onto the other clock edge
        for (int lane = 0; lane < 4; lane++) begin
          if (address == ADDRESS_LANE0_DELAY + 12'(lane)) begin
            lane_tap[lane]  <= wdata[6] ? 6'd63 : wdata[5:0];
            lane_slip[lane] <= wdata[9:8];
          end
        end
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_VERSION:       read_value = VERSION_VALUE;
      ADDRESS_STATUS:        read_value = {27'd0, busy_backlog, in_reset_sync, hold_sync, running_sync, pll_lock_sync};
      ADDRESS_CONTROL:       read_value = {28'd0, control};
      ADDRESS_IRQ_STATUS:    read_value = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE:    read_value = {30'd0, irq_enable};
      ADDRESS_QUEUE_LEVEL:   read_value = {21'd0, queue_level};
      ADDRESS_QUEUE_DROPPED: read_value = {16'd0, queue_dropped};
      ADDRESS_IRQ_LEVEL:     read_value = {21'd0, irq_level};
      ADDRESS_TIC_PERIOD:    read_value = {8'd0, tic_period};
      ADDRESS_FE_GAIN:       read_value = {30'd0, fe_gain};
      ADDRESS_LED:           read_value = {23'd0, led_manual, 6'd0, led_value};
      ADDRESS_LOSS_COUNT:    read_value = {16'd0, loss_count};
      ADDRESS_LOSS_GAP:      read_value = loss_gap;
      ADDRESS_LOSS_FROZEN:   read_value = loss_frozen;
      ADDRESS_LOSS_ADVANCE:  read_value = loss_advance;
      ADDRESS_LOSS_HELD:     read_value = loss_held;
      ADDRESS_SAMPLE_RATIO:  read_value = {8'd0, sample_ratio};
      ADDRESS_OVERRUNS:      read_value = {16'd0, overruns};
      ADDRESS_CMD_REFUSED:   read_value = {16'd0, refused};
      default: begin
        for (int lane = 0; lane < 4; lane++)
          if (address == ADDRESS_LANE0_DELAY + 12'(lane))
            read_value = {22'd0, lane_slip[lane], 2'b00, lane_tap[lane]};
      end
    endcase
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      ack   <= 1'b0;
      rdata <= '0;
      irq_n <= 1'b1;
    end else begin
      ack   <= select;
      rdata <= read_strobe ? read_value : 32'd0;
      irq_n <= !(|(irq_status & irq_enable));
    end
  end

  // OUTPUTS
  assign queue_overflow = irq_status[1];
  assign led            = led_manual ? led_value : {running_sync, pll_lock_sync};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_delay[10*lane +: 10] = {lane_slip[lane], 1'b0, 1'b0, lane_tap[lane]};
  end

endmodule

// Time base, 1PPS generator and capture of the sample count at 1PPS, events and host requests.
module timebase (
    input  logic        clk_sys125,
    input  logic        rst_sys125,
    input  logic        clk_sys62,
    input  logic        rst_sys62,

    input  logic [47:0] smp_count,        // count_sync output, clk_sys125

    // I/O CELLS
    input  logic [1:0]  event_rise,       // IDDRX1F Q0, clk_sys125
    input  logic [1:0]  event_fall,       // IDDRX1F Q1, clk_sys125
    output logic        pps_rise,         // ODDRX1F D0
    output logic        pps_fall,         // ODDRX1F D1

    // REGISTER BUS
    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [4:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    // STROBES, clk_sys125
    output logic        pps_tick,
    output logic [1:0]  event_tick
);

  localparam logic [4:0] ADDRESS_STATUS       = 5'h00;
  localparam logic [4:0] ADDRESS_CONTROL      = 5'h01;
  localparam logic [4:0] ADDRESS_CAPTURE      = 5'h02;
  localparam logic [4:0] ADDRESS_PPS_TIME_LO  = 5'h04;
  localparam logic [4:0] ADDRESS_PPS_TIME_HI  = 5'h05;
  localparam logic [4:0] ADDRESS_PPS_PERIOD   = 5'h06;
  localparam logic [4:0] ADDRESS_PPS_WIDTH    = 5'h07;
  localparam logic [4:0] ADDRESS_RECORD_FIRST = 5'h10;
  localparam logic [4:0] ADDRESS_RECORD_LAST  = 5'h14;

  localparam logic [31:0] PERIOD_RESET = 32'd125_000_000;
  localparam logic [27:0] WIDTH_RESET  = 28'd25_000;
  localparam int          WINDOW       = 25;
  localparam logic [7:0]  NOT_JOINED   = 8'h80;

  // Sources: 0 host request, 1 1PPS, 2 event input 0, 3 event input 1
  typedef struct packed {
    logic [47:0] time_start;
    logic [47:0] count_start;
    logic [9:0]  vernier;
    logic        jump;
    logic [7:0]  window_number;
    logic [7:0]  missed;
    logic [31:0] offsets;
  } record_t;

  typedef struct packed {
    logic [1:0]  event_enable;
    logic [27:0] width;
    logic [31:0] period;
    logic        arm;
    logic        disarm;
    logic [47:0] arm_time;
    logic        arm_half;
    logic        request;
  } message_t;

  // LINK RESETS
  // Both ends of the link reset together, at once in both domains, so no
  // handshake ever sees one side mid-transfer and the other fresh.
  logic link_reset_in, link_rst62, link_rst125;

  assign link_reset_in = rst_sys62 | rst_sys125;

  reset_sync link_sync62  (.clk(clk_sys62),  .reset_in(link_reset_in), .reset_out(link_rst62));
  reset_sync link_sync125 (.clk(clk_sys125), .reset_in(link_reset_in), .reset_out(link_rst125));

  // ============================================================
  // CLK_SYS62 SIDE
  // ============================================================

  // REGISTERS
  logic [1:0]  event_enable62;
  logic [31:0] pps_time_lo, pps_period;
  logic [31:0] pps_time_hi;
  logic [27:0] pps_width;
  logic        link_ready, write_strobe, read_strobe;

  // The link reset asserts at any moment, so the port sees it only through
  // a synchronizer and refuses accesses from two edges after it.
  sync_bit link_stage (.clk(clk_sys62), .rst(rst_sys62), .d(!link_rst62), .q(link_ready));

  assign write_strobe = bus_sel && bus_we && link_ready;
  assign read_strobe  = bus_sel && !bus_we && link_ready;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      event_enable62 <= '0;
      pps_time_lo    <= '0;
      pps_time_hi    <= '0;
      pps_period     <= PERIOD_RESET;
      pps_width      <= WIDTH_RESET;
    end else if (write_strobe) begin
      case (bus_addr)
        ADDRESS_CONTROL:     event_enable62 <= bus_wdata[1:0];
        ADDRESS_PPS_TIME_LO: pps_time_lo    <= bus_wdata;
        ADDRESS_PPS_TIME_HI: pps_time_hi    <= {bus_wdata[31], 14'd0, bus_wdata[16:0]};
        ADDRESS_PPS_PERIOD:  pps_period     <= (bus_wdata == 32'd1) ? 32'd2 : bus_wdata;
        ADDRESS_PPS_WIDTH:   pps_width      <= bus_wdata[27:0];
        default: ;
      endcase
    end
  end

  // MESSAGE SENDER
  // A write marks what the next message must carry. A write in the cycle of
  // a send keeps its mark, so the value it wrote always goes out.
  logic        config_dirty, arm_dirty, request_dirty;
  logic        arm_disarm;
  logic [47:0] arm_time62;
  logic        arm_half62;
  logic        message_request;
  logic [1:0]  message_ack_sync;
  logic        message_ack;
  logic        send;
  (* keep *) message_t message_held;

  assign send = (message_ack_sync[1] == message_request) && (config_dirty || arm_dirty || request_dirty);

  always_ff @(posedge clk_sys62 or posedge link_rst62) begin
    if (link_rst62) begin
      config_dirty     <= 1'b1;
      arm_dirty        <= 1'b0;
      request_dirty    <= 1'b0;
      arm_disarm       <= 1'b0;
      arm_time62       <= '0;
      arm_half62       <= 1'b0;
      message_request  <= 1'b0;
      message_ack_sync <= '0;
      message_held     <= '0;
    end else begin
      message_ack_sync <= {message_ack_sync[0], message_ack};

      if (send) begin
        message_held.event_enable <= event_enable62;
        message_held.width        <= pps_width;
        message_held.period       <= pps_period;
        message_held.arm          <= arm_dirty && !arm_disarm;
        message_held.disarm       <= arm_dirty && arm_disarm;
        message_held.arm_time     <= arm_time62;
        message_held.arm_half     <= arm_half62;
        message_held.request      <= request_dirty;
        message_request <= ~message_request;
      end

      config_dirty  <= (config_dirty && !send) ||
                       (write_strobe && (bus_addr == ADDRESS_CONTROL || bus_addr == ADDRESS_PPS_PERIOD ||
                                         bus_addr == ADDRESS_PPS_WIDTH));
      arm_dirty     <= (arm_dirty && !send) || (write_strobe && bus_addr == ADDRESS_PPS_TIME_HI);
      request_dirty <= (request_dirty && !send) || (write_strobe && bus_addr == ADDRESS_CAPTURE && bus_wdata[0]);

      if (write_strobe && bus_addr == ADDRESS_PPS_TIME_HI) begin
        arm_time62 <= {bus_wdata[15:0], pps_time_lo};
        arm_half62 <= bus_wdata[16];
        arm_disarm <= bus_wdata[31];
      end
    end
  end

  // RECORD RECEIVER
  logic [1:0] record_sync;
  logic       record_request, record_ack;
  logic       arrived_valid;
  (* keep *) record_t record_held;
  record_t    arrived;

  always_ff @(posedge clk_sys62 or posedge link_rst62) begin
    if (link_rst62) begin
      record_sync   <= '0;
      record_ack    <= 1'b0;
      arrived_valid <= 1'b0;
      arrived       <= '0;
    end else begin
      record_sync   <= {record_sync[0], record_request};
      arrived_valid <= 1'b0;
      if (record_sync[1] != record_ack) begin
        record_ack    <= record_sync[1];
        arrived       <= record_held;
        arrived_valid <= 1'b1;
      end
    end
  end

  // RECORD BUFFER
  record_t    records [4];
  logic [1:0] head, tail;
  logic [2:0] waiting;
  logic       push, pop;

  assign push = arrived_valid && waiting != 3'd4;
  assign pop  = read_strobe && bus_addr == ADDRESS_RECORD_LAST && waiting != 3'd0;

  always_ff @(posedge clk_sys62) begin
    if (push) records[tail] <= arrived;
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      head    <= '0;
      tail    <= '0;
      waiting <= '0;
    end else begin
      if (push) tail <= tail + 2'd1;
      if (pop)  head <= head + 2'd1;
      waiting <= waiting + {2'd0, push} - {2'd0, pop};
    end
  end

  // STATUS FROM CLK_SYS125
  logic armed125, late125, armed62, late62;

  sync_bit armed_stage (.clk(clk_sys62), .rst(rst_sys62), .d(armed125), .q(armed62));
  sync_bit late_stage  (.clk(clk_sys62), .rst(rst_sys62), .d(late125),  .q(late62));

  // READ
  record_t     head_record;
  logic [31:0] read_value;

  assign head_record = (waiting == 3'd0) ? '0 : records[head];

  always_comb begin
    case (bus_addr)
      ADDRESS_STATUS:       read_value = {22'd0, late62, armed62, 5'd0, waiting};
      ADDRESS_CONTROL:      read_value = {30'd0, event_enable62};
      ADDRESS_PPS_TIME_LO:  read_value = pps_time_lo;
      ADDRESS_PPS_TIME_HI:  read_value = pps_time_hi;
      ADDRESS_PPS_PERIOD:   read_value = pps_period;
      ADDRESS_PPS_WIDTH:    read_value = {4'd0, pps_width};
      ADDRESS_RECORD_FIRST: read_value = head_record.time_start[31:0];
      5'h11:                read_value = {waiting != 3'd0, head_record.jump, 4'd0, head_record.vernier,
                                          head_record.time_start[47:32]};
      5'h12:                read_value = head_record.count_start[31:0];
      5'h13:                read_value = {head_record.missed, head_record.window_number, head_record.count_start[47:32]};
      ADDRESS_RECORD_LAST:  read_value = head_record.offsets;
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_sel && link_ready;
      bus_rdata <= read_strobe ? read_value : 32'd0;
    end
  end

  // ============================================================
  // CLK_SYS125 SIDE
  // ============================================================

  // TIME BASE
  // Copies one and two ticks ahead keep the carry chain out of the 1PPS compare.
  logic [47:0] time_count, time_next, time_after_next;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      time_count      <= '0;
      time_next       <= 48'd1;
      time_after_next <= 48'd2;
    end else begin
      time_count      <= time_next;
      time_next       <= time_after_next;
      time_after_next <= time_after_next + 48'd1;
    end
  end

  // MESSAGE RECEIVER
  // A third stage gives the held message two full ticks to settle before the
  // lateness of an arm is registered from it.
  logic [2:0] message_sync;
  logic       take;

  assign take = message_sync[2] != message_ack;

  always_ff @(posedge clk_sys125 or posedge link_rst125) begin
    if (link_rst125) begin
      message_sync <= '0;
      message_ack  <= 1'b0;
    end else begin
      message_sync <= {message_sync[1:0], message_request};
      if (take) message_ack <= message_sync[2];
    end
  end

  // SETTINGS
  logic [1:0]  event_enable;
  logic [27:0] width, width_less_one, width_less_two;
  logic [31:0] period;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      event_enable   <= '0;
      width          <= WIDTH_RESET;
      width_less_one <= WIDTH_RESET - 28'd1;
      width_less_two <= WIDTH_RESET - 28'd2;
      period         <= PERIOD_RESET;
    end else if (take) begin
      event_enable   <= message_held.event_enable;
      width          <= message_held.width;
      width_less_one <= (message_held.width != '0) ? message_held.width - 28'd1 : '0;
      width_less_two <= (message_held.width[27:1] != '0) ? message_held.width - 28'd2 : '0;
      period         <= message_held.period;
    end
  end

  // 1PPS TARGET
  // An arm takes effect at the edge that takes its message, so that edge
  // never fires the old target. The first tick it can fire is the next one.
  logic [47:0] target;
  logic        target_half, armed, late, hit;
  logic        arm_late;

  // lateness against the count that the take edge will set
  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) arm_late <= 1'b1;
    else            arm_late <= $signed(message_held.arm_time - time_after_next) <= 0;
  end

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      target      <= '0;
      target_half <= 1'b0;
      armed       <= 1'b0;
      late        <= 1'b0;
      hit         <= 1'b0;
    end else begin
      hit <= armed && time_next == target && !(take && (message_held.arm || message_held.disarm));

      if (take && message_held.arm) begin
        target      <= message_held.arm_time;
        target_half <= message_held.arm_half;
        armed       <= !arm_late;
        late        <= arm_late;
      end else if (take && message_held.disarm) begin
        armed <= 1'b0;
        late  <= 1'b0;
      end else if (hit) begin
        target <= target + {16'd0, period};
        armed  <= period != '0;
      end
    end
  end

  assign armed125 = armed;
  assign late125  = late;
  assign pps_tick = hit;

  // 1PPS PULSE
  // remaining counts the half ticks still to drive high after this cycle's two.
  logic [27:0] remaining;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      pps_rise  <= 1'b0;
      pps_fall  <= 1'b0;
      remaining <= '0;
    end else if (hit && !target_half) begin
      pps_rise  <= width != '0;
      pps_fall  <= width[27:1] != '0;
      remaining <= width_less_two;
    end else if (hit) begin
      pps_rise  <= remaining != '0;
      pps_fall  <= width != '0;
      remaining <= width_less_one;
    end else begin
      pps_rise  <= remaining != '0;
      pps_fall  <= remaining[27:1] != '0;
      remaining <= (remaining[27:1] != '0) ? remaining - 28'd2 : '0;
    end
  end

  // EVENT EDGES
  // The IDDRX1F gives the level at the rising edge and at the falling edge
  // after it. An edge is the first high sample after a low one, in that order.
  logic [1:0] fall_previous, event_trigger, event_half;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      fall_previous <= '1;
      event_trigger <= '0;
      event_half    <= '0;
    end else begin
      fall_previous <= event_fall;
      for (int input_index = 0; input_index < 2; input_index++) begin
        event_trigger[input_index] <= event_enable[input_index] &&
                                      ((!fall_previous[input_index] && event_rise[input_index]) ||
                                       (!event_rise[input_index] && event_fall[input_index]));
        event_half[input_index]    <= !(!fall_previous[input_index] && event_rise[input_index]);
      end
    end
  end

  // HOST REQUEST
  logic host_trigger;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) host_trigger <= 1'b0;
    else            host_trigger <= take && message_held.request;
  end

  // CAPTURE WINDOW
  logic [3:0]  trigger;
  logic [7:0]  delta [4];
  logic        window_open, closing;
  logic [4:0]  position;
  logic [3:0]  joined;
  logic [7:0]  offset [4];
  logic [47:0] window_time, window_count, count_previous, count_plus_one;
  logic [8:0]  missed_sum;
  logic [9:0]  vernier;
  logic        jump;
  logic [7:0]  window_number, missed;
  logic [3:0]  joining, ignored;
  logic [2:0]  ignored_count;

  assign trigger = {event_trigger, hit, host_trigger};
  assign delta[0] = 8'd0;
  assign delta[1] = {7'd0, target_half};
  assign delta[2] = event_half[0] ? -8'sd3 : -8'sd4;
  assign delta[3] = event_half[1] ? -8'sd3 : -8'sd4;

  assign joining = window_open ? trigger & ~joined : trigger;
  assign ignored = window_open ? trigger & joined : 4'd0;
  assign ignored_count = {2'd0, ignored[0]} + {2'd0, ignored[1]} + {2'd0, ignored[2]} + {2'd0, ignored[3]};
  assign event_tick = joining[3:2];
  assign missed_sum = {1'b0, missed} + {6'd0, ignored_count};

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      window_open    <= 1'b0;
      closing        <= 1'b0;
      position       <= '0;
      joined         <= '0;
      window_time    <= '0;
      window_count   <= '0;
      count_previous <= '0;
      count_plus_one <= '0;
      vernier        <= '0;
      jump           <= 1'b0;
      missed         <= '0;
      for (int source = 0; source < 4; source++) offset[source] <= NOT_JOINED;
    end else begin
      closing        <= window_open && position == 5'(WINDOW - 1);
      count_previous <= smp_count;
      count_plus_one <= smp_count + 48'd1;

      if (!window_open && trigger != '0) begin
        window_open  <= 1'b1;
        position     <= 5'd1;
        joined       <= trigger;
        window_time  <= time_count;
        window_count <= smp_count;
        vernier      <= '0;
        jump         <= 1'b0;
        missed       <= '0;
        for (int source = 0; source < 4; source++)
          offset[source] <= trigger[source] ? delta[source] : NOT_JOINED;
      end else if (window_open) begin
        position <= position + 5'd1;
        if (position == 5'(WINDOW - 1)) window_open <= 1'b0;
        joined  <= joined | joining;
        vernier <= vernier + (smp_count[9:0] - window_count[9:0]);
        if (smp_count != count_previous && smp_count != count_plus_one) jump <= 1'b1;
        missed  <= missed_sum[8] ? 8'd255 : missed_sum[7:0];
        for (int source = 0; source < 4; source++)
          if (joining[source]) offset[source] <= {2'd0, position, 1'b0} + delta[source];
      end
    end
  end

  // RECORD SENDER
  // A record that closes while the previous one is still crossing is
  // dropped; its window_number number goes missing at the host.
  logic [1:0] record_ack_sync;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) window_number <= '0;
    else if (closing) window_number <= window_number + 8'd1;
  end

  always_ff @(posedge clk_sys125 or posedge link_rst125) begin
    if (link_rst125) begin
      record_ack_sync <= '0;
      record_request  <= 1'b0;
      record_held     <= '0;
    end else begin
      record_ack_sync <= {record_ack_sync[0], record_ack};
      if (closing && record_ack_sync[1] == record_request) begin
        record_held.time_start    <= window_time;
        record_held.count_start   <= window_count;
        record_held.vernier       <= vernier;
        record_held.jump          <= jump;
        record_held.window_number <= window_number;
        record_held.missed        <= missed;
        record_held.offsets       <= {offset[3], offset[2], offset[1], offset[0]};
        record_request <= ~record_request;
      end
    end
  end

endmodule

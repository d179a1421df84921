// Parallel code-phase search bank with its registers, code memory, crossings and hand-off.
module search_bank (
    // SAMPLE DOMAIN, FROM THE FAN-OUT LEAF
    input  logic        clk_smp,
    input  logic        rst_smp,
    input  logic        rst_report,         // whole-chip reset of the sample side
    input  logic [3:0]  sample_i,
    input  logic [3:0]  sample_q,
    input  logic        sample_valid,
    input  logic [47:0] sample_count,

    // REGISTER BUS
    input  logic        clk_sys62,
    input  logic        rst_sys62,
    input  logic        rst_sys62_config,   // whole-chip reset of the clk_sys62 side
    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    // LOOP ENGINE BUS, SHARED WITH THE HAND-OFF
    input  logic        loop_sel,
    output logic        loop_ack,
    output logic        engine_sel,
    output logic        engine_we,
    output logic [23:0] engine_addr,
    output logic [31:0] engine_wdata,
    input  logic        engine_ack
);

  // REGISTERS
  logic [31:0] arm_low, carr_first, carr_step, code_first, code_step, threshold_low;
  logic [15:0] arm_high;
  logic [25:0] code_config;
  logic [5:0]  bin_count;
  logic [3:0]  threshold_high;
  logic [8:0]  handoff;
  logic [29:0] handoff_delay;
  logic [3:0]  start_sequence;
  logic        started, handled, handoff_written, handoff_refused;

  logic        register_access, code_access, command_write;
  logic [7:0]  offset;

  assign code_access     = bus_sel && bus_addr[16];
  assign register_access = bus_sel && !bus_addr[16];
  assign offset          = bus_addr[7:0];
  assign command_write   = register_access && bus_we && offset == 8'h00 &&
                           (bus_wdata[1:0] == 2'd1 || bus_wdata[1:0] == 2'd2);

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      arm_low        <= '0;
      arm_high       <= '0;
      code_config    <= 26'h070_0000;
      bin_count           <= '0;
      carr_first     <= '0;
      carr_step      <= '0;
      code_first     <= '0;
      code_step      <= '0;
      threshold_low  <= '0;
      threshold_high <= '0;
      handoff        <= '0;
      handoff_delay  <= 30'd131072;
    end else if (register_access && bus_we) begin
      case (offset)
        8'h02: arm_low        <= bus_wdata;
        8'h03: arm_high       <= bus_wdata[15:0];
        8'h04: code_config    <= bus_wdata[25:0] & 26'h3FF_7FFF;
        8'h05: bin_count           <= bus_wdata[5:0];
        8'h06: carr_first     <= bus_wdata;
        8'h07: carr_step      <= bus_wdata;
        8'h08: code_first     <= bus_wdata;
        8'h09: code_step      <= bus_wdata;
        8'h0A: threshold_low  <= bus_wdata;
        8'h0B: threshold_high <= bus_wdata[3:0];
        8'h0C: handoff        <= {bus_wdata[8], 3'd0, bus_wdata[4:0]};
        8'h0D: handoff_delay  <= bus_wdata[29:0];
        default: ;
      endcase
    end
  end

  // COMMAND CROSSING
  // Four-phase handshake. The snapshot is held from the request until the
  // sample domain acknowledges it, and a later command waits behind it.
  localparam int COMMAND_WIDTH = 2 + 4 + 48 + 15 + 4 + 4 + 2 + 6 + 4 * 32 + 36;

  logic [COMMAND_WIDTH-1:0] snapshot, pending_word, held_command;
  logic        pending, request, request_acknowledged;
  logic        acknowledge;
  logic [3:0]  next_sequence;

  assign next_sequence = bus_wdata[1:0] == 2'd1 ? start_sequence + 4'd1 : start_sequence;
  assign snapshot = {bus_wdata[1:0], next_sequence, arm_high, arm_low, code_config[14:0],
                     code_config[19:16], code_config[23:20], code_config[25:24], bin_count,
                     carr_first, carr_step, code_first, code_step, threshold_high, threshold_low};

  sync_bit acknowledge_sync (
      .clk (clk_sys62),
      .rst (rst_sys62),
      .d   (acknowledge),
      .q   (request_acknowledged)
  );

  // The number survives a lone clk_sys62 reset. The sample domain keeps
  // reporting the last sweep under its number, so a restarted count would
  // give the next sweep that number and pass the old result off as its own.
  always_ff @(posedge clk_sys62 or posedge rst_sys62_config) begin
    if (rst_sys62_config)  start_sequence <= '0;
    else if (command_write) start_sequence <= next_sequence;
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      pending        <= 1'b0;
      request        <= 1'b0;
      started        <= 1'b0;
    end else begin
      if (command_write) begin
        pending        <= 1'b1;
        started        <= started || bus_wdata[1:0] == 2'd1;
      end else if (pending && !request && !request_acknowledged) begin
        pending <= 1'b0;
      end

      if (pending && !request && !request_acknowledged && !command_write) request <= 1'b1;
      else if (request && request_acknowledged)                          request <= 1'b0;
    end
  end

  always_ff @(posedge clk_sys62) begin
    if (command_write) pending_word <= snapshot;
    if (pending && !request && !request_acknowledged && !command_write) held_command <= pending_word;
  end

  // The sample domain takes the settings straight from held_command, in the
  // cycle after it raises acknowledge. The word is held until the four-phase
  // handshake completes, so it has long settled then.
  logic        request_seen, command_valid;

  sync_bit request_sync (
      .clk (clk_smp),
      .rst (rst_smp),
      .d   (request),
      .q   (request_seen)
  );

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= request_seen && !acknowledge;
      if (request_seen && !acknowledge)      acknowledge <= 1'b1;
      else if (!request_seen && acknowledge) acknowledge <= 1'b0;
    end
  end

  // CODE MEMORY
  logic [31:0] code_memory [2048];
  logic [10:0] code_address;
  logic [31:0] code_word;

  always_ff @(posedge clk_sys62) begin
    if (code_access && bus_we) code_memory[bus_addr[10:0]] <= bus_wdata;
  end

  always_ff @(posedge clk_smp) code_word <= code_memory[code_address];

  // SAMPLE DOMAIN
  logic [2:0]  state;
  logic [3:0]  sweep_sequence;
  logic [5:0]  bin_now, detection_bin, peak_bin;
  logic [14:0] sweep_length, detection_hypothesis, peak_hypothesis;
  logic [35:0] detection_power, peak_power;
  logic [47:0] detection_start, detection_end;
  logic [31:0] detection_carr_word, detection_code_word;

  search_core core (
      .clk                  (clk_smp),
      .rst                  (rst_smp),
      .rst_report           (rst_report),
      .sample_i             (sample_i),
      .sample_q             (sample_q),
      .sample_valid         (sample_valid),
      .sample_count         (sample_count),
      .command_valid        (command_valid),
      .command_kind         (held_command[COMMAND_WIDTH-1 -: 2]),
      .command_sequence     (held_command[COMMAND_WIDTH-3 -: 4]),
      .command_arm          (held_command[COMMAND_WIDTH-7 -: 48]),
      .command_length       (held_command[COMMAND_WIDTH-55 -: 15]),
      .command_dwells       (held_command[COMMAND_WIDTH-70 -: 4]),
      .command_shift        (held_command[COMMAND_WIDTH-74 -: 4]),
      .command_code         (held_command[COMMAND_WIDTH-78 -: 2]),
      .command_bins         (held_command[COMMAND_WIDTH-80 -: 6]),
      .command_carr_first   (held_command[COMMAND_WIDTH-86 -: 32]),
      .command_carr_step    (held_command[COMMAND_WIDTH-118 -: 32]),
      .command_code_first   (held_command[COMMAND_WIDTH-150 -: 32]),
      .command_code_step    (held_command[COMMAND_WIDTH-182 -: 32]),
      .command_threshold    (held_command[35:0]),
      .code_address         (code_address),
      .code_word            (code_word),
      .state                (state),
      .sweep_sequence       (sweep_sequence),
      .bin_now              (bin_now),
      .sweep_length         (sweep_length),
      .detection_hypothesis (detection_hypothesis),
      .detection_bin        (detection_bin),
      .detection_power      (detection_power),
      .detection_start      (detection_start),
      .detection_end        (detection_end),
      .detection_carr_word  (detection_carr_word),
      .detection_code_word  (detection_code_word),
      .peak_hypothesis      (peak_hypothesis),
      .peak_bin             (peak_bin),
      .peak_power           (peak_power)
  );

  // REPORT CROSSING
  // Both sides are reset only with the whole chip. The source goes on
  // sending through a lone clk_smp reset, so clk_sys62 sees the idle state
  // and the kept sequence number before the reset ends, never a zero word.
  // The destination keeps its word through a lone clk_sys62 reset, so the
  // first read after it already shows the last report.
  localparam int REPORT_WIDTH = 3 + 4 + 6 + 15 + 15 + 6 + 36 + 48 + 48 + 32 + 32 + 15 + 6 + 36;

  logic [REPORT_WIDTH-1:0] report_smp, report;
  logic [2:0]  report_state;
  logic [3:0]  report_sequence;
  logic [5:0]  report_bin, report_detection_bin, report_peak_bin;
  logic [14:0] report_length, report_hypothesis, report_peak_hypothesis;
  logic [35:0] report_power, report_peak_power;
  logic [47:0] report_start, report_end;
  logic [31:0] report_carr_word, report_code_word;

  assign report_smp = {state, sweep_sequence, bin_now, sweep_length, detection_hypothesis,
                       detection_bin, detection_power, detection_start, detection_end,
                       detection_carr_word, detection_code_word, peak_hypothesis, peak_bin, peak_power};

  cfg_xing #(.WIDTH(REPORT_WIDTH)) report_cross (
      .source_clk  (clk_smp),
      .source_rst  (rst_report),
      .source_data (report_smp),
      .dest_clk    (clk_sys62),
      .dest_rst    (rst_sys62_config),
      .dest_data   (report)
  );

  assign {report_state, report_sequence, report_bin, report_length, report_hypothesis,
          report_detection_bin, report_power, report_start, report_end, report_carr_word,
          report_code_word, report_peak_hypothesis, report_peak_bin, report_peak_power} = report;

  // HAND-OFF
  // Each detection is handed off at most once, when it first reaches this
  // domain with the number of the latest start.
  logic launch, detection_new, written;

  assign detection_new = started && !handled && report_state == 3'd3 &&
                         report_sequence == start_sequence;
  assign launch        = detection_new && handoff[8] && handoff[4:0] < 5'd24;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      handled         <= 1'b0;
      handoff_written <= 1'b0;
      handoff_refused <= 1'b0;
    end else if (command_write && bus_wdata[1:0] == 2'd1) begin
      handled         <= 1'b0;
      handoff_written <= 1'b0;
      handoff_refused <= 1'b0;
    end else begin
      if (detection_new) handled <= 1'b1;
      if (detection_new && handoff[8] && !launch) handoff_refused <= 1'b1;
      if (written) handoff_written <= 1'b1;
    end
  end

  search_handoff hand (
      .clk          (clk_sys62),
      .rst          (rst_sys62),
      .launch       (launch),
      .channel      (handoff[4:0]),
      .start_count  (report_start),
      .end_count    (report_end),
      .delay        (handoff_delay),
      .length       (report_length),
      .carr_word    (report_carr_word),
      .code_word    (report_code_word),
      .written      (written),
      .host_sel     (loop_sel),
      .host_we      (bus_we),
      .host_addr    (bus_addr),
      .host_wdata   (bus_wdata),
      .host_ack     (loop_ack),
      .engine_sel   (engine_sel),
      .engine_we    (engine_we),
      .engine_addr  (engine_addr),
      .engine_wdata (engine_wdata),
      .engine_ack   (engine_ack)
  );

  // READ-BACK
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      8'h01:   read_value = {10'd0, report_bin, 6'd0, handoff_refused, handoff_written,
                             report_sequence, 1'b0, report_state};
      8'h02:   read_value = arm_low;
      8'h03:   read_value = {16'd0, arm_high};
      8'h04:   read_value = {6'd0, code_config};
      8'h05:   read_value = {26'd0, bin_count};
      8'h06:   read_value = carr_first;
      8'h07:   read_value = carr_step;
      8'h08:   read_value = code_first;
      8'h09:   read_value = code_step;
      8'h0A:   read_value = threshold_low;
      8'h0B:   read_value = {28'd0, threshold_high};
      8'h0C:   read_value = {23'd0, handoff};
      8'h0D:   read_value = {2'd0, handoff_delay};
      8'h10:   read_value = {17'd0, report_hypothesis};
      8'h11:   read_value = {26'd0, report_detection_bin};
      8'h12:   read_value = report_power[31:0];
      8'h13:   read_value = {28'd0, report_power[35:32]};
      8'h14:   read_value = report_start[31:0];
      8'h15:   read_value = {16'd0, report_start[47:32]};
      8'h16:   read_value = report_end[31:0];
      8'h17:   read_value = {16'd0, report_end[47:32]};
      8'h18:   read_value = {17'd0, report_peak_hypothesis};
      8'h19:   read_value = {26'd0, report_peak_bin};
      8'h1A:   read_value = report_peak_power[31:0];
      8'h1B:   read_value = {28'd0, report_peak_power[35:32]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_sel;
      bus_rdata <= (register_access && !bus_we) ? read_value : 32'd0;
    end
  end

endmodule

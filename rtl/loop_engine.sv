// Time-shared loop and lock engine for the 24 tracking channels.
module loop_engine
  import chorus_pkg::upd_msg_t, chorus_pkg::NUM_CHANNELS;
(
    input  logic        clk_sys62,
    input  logic        rst_sys62,

    // DUMP BUFFER STREAM
    input  logic [31:0] dbuf_data,
    input  logic        dbuf_valid,
    output logic        dbuf_ready,
    input  logic [NUM_CHANNELS-1:0] channel_running,   // each channel's own flag, synchronized

    // CHANNEL UPDATES
    output upd_msg_t    upd_msg,
    output logic        upd_valid,
    input  logic        upd_ready,

    // REGISTER BUS
    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    // MEASUREMENT QUEUE
    output logic [31:0] q_data,
    output logic        q_valid,
    output logic        q_last,
    input  logic        q_ready,

    // STATUS
    output logic [15:0] overruns,
    output logic [15:0] refused,
    output logic        busy_backlog
);

  // CONFIGURATION RAM
  // Port A serves the register bus, port B the sequencer. Not reset.
  logic        bus_config_enable, bus_config_write;
  logic [9:0]  bus_config_address;
  logic [31:0] bus_config_wdata, bus_config_q;
  logic        seq_config_enable;
  logic [9:0]  seq_config_address;
  logic [31:0] seq_config_q;

  loop_ram #(.WIDTH(32), .DEPTH(1024)) config_ram (
      .clk       (clk_sys62),
      .a_enable  (bus_config_enable),
      .a_write   (bus_config_write),
      .a_address (bus_config_address),
      .a_wdata   (bus_config_wdata),
      .a_q       (bus_config_q),
      .b_enable  (seq_config_enable),
      .b_write   (1'b0),
      .b_address (seq_config_address),
      .b_wdata   (32'd0),
      .b_q       (seq_config_q)
  );

  // STATE RAM
  // Rows 0 to 767 hold 32 words per channel, 768 to 895 four frame slots,
  // 896 to 991 four more words per channel and 992 to 1015 one resume word
  // per channel. Words 24 to 31 of the frame slots hold one delay check word
  // per channel. Port A serves the sequencer, port B the frame writer and bus
  // reads.
  logic        seq_state_enable, seq_state_write;
  logic [9:0]  seq_state_address;
  logic [35:0] seq_state_wdata, seq_state_q;
  logic        bus_state_enable;
  logic [9:0]  bus_state_address;
  logic        frame_write;
  logic [9:0]  frame_address;
  logic [31:0] frame_wdata;
  logic [35:0] port_b_q;

  loop_ram #(.WIDTH(36), .DEPTH(1024)) state_ram (
      .clk       (clk_sys62),
      .a_enable  (seq_state_enable),
      .a_write   (seq_state_write),
      .a_address (seq_state_address),
      .a_wdata   (seq_state_wdata),
      .a_q       (seq_state_q),
      .b_enable  (bus_state_enable || frame_write),
      .b_write   (!bus_state_enable),
      .b_address (bus_state_enable ? bus_state_address : frame_address),
      .b_wdata   ({{4{frame_wdata[31]}}, frame_wdata}),
      .b_q       (port_b_q)
  );

  // REGISTER BUS
  logic        command_pending, command_stop, command_take;
  logic [4:0]  command_channel;
  logic        sweeping;
  logic        bus_reading_state, bus_writing_config;
  logic        armed_write;

  // The register block follows each channel's armed-command word as the
  // sequencer writes it, to know when a command's set has been read.
  assign armed_write = seq_state_enable && seq_state_write &&
                       seq_state_address[9:7] == 3'b111 && seq_state_address[1:0] == 2'd2;

  loop_registers registers (
      .clk             (clk_sys62),
      .rst             (rst_sys62),
      .bus_sel         (bus_sel),
      .bus_we          (bus_we),
      .bus_addr        (bus_addr),
      .bus_wdata       (bus_wdata),
      .bus_ack         (bus_ack),
      .bus_rdata       (bus_rdata),
      .config_enable   (bus_config_enable),
      .config_write    (bus_config_write),
      .config_address  (bus_config_address),
      .config_wdata    (bus_config_wdata),
      .config_q        (bus_config_q),
      .state_enable    (bus_state_enable),
      .state_address   (bus_state_address),
      .state_q         (port_b_q),
      .sweeping        (sweeping),
      .channel_running (channel_running),
      .reading_state   (bus_reading_state),
      .writing_config  (bus_writing_config),
      .command_pending (command_pending),
      .command_channel (command_channel),
      .command_stop    (command_stop),
      .command_take    (command_take),
      .armed_write     (armed_write),
      .armed_channel   (seq_state_address[6:2]),
      .armed_kind      (seq_state_wdata[33:32]),
      .refused         (refused)
  );

  // FRAME SLOTS
  logic       frame_loading, frame_ready, frame_release;
  logic [1:0] frame_slot;

  loop_frames frames (
      .clk           (clk_sys62),
      .rst           (rst_sys62),
      .dbuf_data     (dbuf_data),
      .dbuf_valid    (dbuf_valid),
      .dbuf_ready    (dbuf_ready),
      .blocked       (bus_state_enable),
      .write         (frame_write),
      .address       (frame_address),
      .wdata         (frame_wdata),
      .loading       (frame_loading),
      .frame_ready   (frame_ready),
      .frame_slot    (frame_slot),
      .frame_release (frame_release)
  );

  // CARRIED OSCILLATOR STATE
  logic [4:0]  carry_channel;
  logic        carry_load, carry_start, carry_applied, carry_half, carry_busy;
  logic [3:0]  carry_field;
  logic [31:0] carry_data, carry_result;
  logic [2:0]  carry_operation;
  logic [31:0] carry_frozen, carry_jump;
  logic [2:0]  carry_select;

  loop_carry carry (
      .clk       (clk_sys62),
      .rst       (rst_sys62),
      .channel   (carry_channel),
      .load      (carry_load),
      .field     (carry_field),
      .data      (carry_data),
      .start     (carry_start),
      .operation (carry_operation),
      .applied   (carry_applied),
      .half      (carry_half),
      .busy      (carry_busy),
      .select    (carry_select),
      .result    (carry_result),
      .frozen    (carry_frozen),
      .jump      (carry_jump),
      .message   (upd_msg)
  );

  // SEQUENCER
  loop_sequencer sequencer (
      .clk             (clk_sys62),
      .rst             (rst_sys62),
      .state_enable    (seq_state_enable),
      .state_write     (seq_state_write),
      .state_address   (seq_state_address),
      .state_wdata     (seq_state_wdata),
      .state_q         (seq_state_q),
      .config_enable   (seq_config_enable),
      .config_address  (seq_config_address),
      .config_q        (seq_config_q),
      .frame_ready     (frame_ready),
      .frame_slot      (frame_slot),
      .frame_loading   (frame_loading),
      .dbuf_valid      (dbuf_valid),
      .frame_release   (frame_release),
      .command_pending (command_pending),
      .command_channel (command_channel),
      .command_stop    (command_stop),
      .command_take    (command_take),
      .sweeping        (sweeping),
      .bus_reading_state  (bus_reading_state),
      .bus_writing_config (bus_writing_config),
      .upd_msg         (upd_msg),
      .upd_valid       (upd_valid),
      .upd_ready       (upd_ready),
      .q_data          (q_data),
      .q_valid         (q_valid),
      .q_last          (q_last),
      .q_ready         (q_ready),
      .overruns        (overruns),
      .busy_backlog    (busy_backlog),
      .carry_channel   (carry_channel),
      .carry_load      (carry_load),
      .carry_field     (carry_field),
      .carry_data      (carry_data),
      .carry_start     (carry_start),
      .carry_operation (carry_operation),
      .carry_applied   (carry_applied),
      .carry_half      (carry_half),
      .carry_busy      (carry_busy),
      .carry_select    (carry_select),
      .carry_result    (carry_result),
      .carry_frozen    (carry_frozen),
      .carry_jump      (carry_jump)
  );

endmodule

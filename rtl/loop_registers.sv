// Register-bus slave for the channel blocks and the pending start and stop commands.
module loop_registers
  import chorus_pkg::NUM_CHANNELS;
(
    input  logic        clk,
    input  logic        rst,
    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    // CONFIGURATION RAM PORT A
    output logic        config_enable,
    output logic        config_write,
    output logic [9:0]  config_address,
    output logic [31:0] config_wdata,
    input  logic [31:0] config_q,

    // STATE RAM PORT B, READ ONLY
    output logic        state_enable,
    output logic [9:0]  state_address,
    input  logic [35:0] state_q,
    input  logic        sweeping,          // channel state being cleared after reset
    input  logic [NUM_CHANNELS-1:0] channel_running,

    // The sequencer waits out these cycles, so that no word is written
    // through one port while the other reads it.
    output logic        reading_state,
    output logic        writing_config,

    // COMMANDS
    output logic        command_pending,
    output logic [4:0]  command_channel,
    output logic        command_stop,
    input  logic        command_take,
    input  logic        armed_write,       // the sequencer writes a channel's armed-command word
    input  logic [4:0]  armed_channel,
    input  logic [1:0]  armed_kind,        // 1 start sent, 2 stop sent, 0 taken or cleared
    output logic [15:0] refused            // start-register writes and commands refused, wrapping
);

  // REQUEST
  logic        request, respond;
  logic        write;
  logic [4:0]  channel;
  logic [5:0]  offset;
  logic [31:0] wdata;
  logic        valid_channel;
  logic        start_word;            // offset is a start register
  logic        read_only;
  logic        state_read, config_store;

  // The top decodes the block range, so only the channel and word bits are used.
  logic unused_address;
  assign unused_address = ^bus_addr[23:11];

  // The bus word is decoded as it is taken, because the sequencer's stall
  // follows state_read and config_store in the next cycle and cannot also
  // wait for the decode. A refused write still counts as a store there, which
  // costs the sequencer at most one cycle.
  logic address_valid, address_read_only;
  assign address_valid     = bus_addr[10:6] < 5'(NUM_CHANNELS);
  assign address_read_only = bus_addr[5:3] == 3'b100;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request      <= 1'b0;
      respond      <= 1'b0;
      state_read   <= 1'b0;
      config_store <= 1'b0;
    end else begin
      request      <= bus_sel;
      respond      <= request;
      state_read   <= bus_sel && !bus_we && address_valid && address_read_only;
      config_store <= bus_sel && bus_we && address_valid && !bus_addr[5];
    end
  end

  always_ff @(posedge clk) begin
    if (bus_sel) begin
      write         <= bus_we;
      channel       <= bus_addr[10:6];
      offset        <= bus_addr[5:0];
      wdata         <= bus_wdata;
      valid_channel <= address_valid;
      read_only     <= address_read_only;
      start_word    <= start_register(bus_addr[5:0]);
    end
  end

  // WRITE MASKS
  // Reserved bits are stored as zero so that they read back as zero.
  function automatic logic [31:0] writable(input logic [4:0] word);
    case (word)
      5'h02:                       writable = 32'h0000_FFFF;
      5'h03:                       writable = 32'h0F0F_7FFF;
      5'h07:                       writable = 32'h0000_3FFF;
      5'h0B, 5'h0C, 5'h0D,
      5'h0E, 5'h0F:                writable = 32'h0000_FFFF;
      5'h10, 5'h11:                writable = 32'h0003_FFFF;
      5'h15:                       writable = 32'h0000_7F7F;
      5'h19, 5'h1D:                writable = 32'h0000_000F;
      5'h1E:                       writable = 32'h1FFF_FFFF;
      5'h00, 5'h1F:                writable = 32'h0000_0000;
      default:                     writable = 32'hFFFF_FFFF;
    endcase
  endfunction

  // START REGISTERS
  // The words a start or stop takes as one set: everything writable but the
  // gains and thresholds.
  function automatic logic start_register(input logic [5:0] word);
    start_register = (word >= 6'h01 && word <= 6'h0A) || word == 6'h10 || word == 6'h11 ||
                     (word >= 6'h15 && word <= 6'h1D);
  endfunction

  logic [23:0] pending, stop, waiting, spoiled;
  logic        serving;               // a command is being sent, its words still being read
  logic [4:0]  serving_channel;
  logic        held, refuse_write;

  assign held         = valid_channel && (pending[channel] || waiting[channel] ||
                                          (serving && serving_channel == channel));
  assign refuse_write = request && write && start_word && held;

  assign config_enable  = request && valid_channel && offset[5] == 1'b0 && !refuse_write;
  assign writing_config = config_store;
  assign config_write   = write;
  assign config_address = {channel, offset[4:0]};
  assign config_wdata   = wdata & writable(offset[4:0]);

  // READ-ONLY WORDS
  function automatic logic [4:0] state_word(input logic [2:0] register);
    case (register)
      3'd0:    state_word = 5'd0;    // STATE from the context word
      3'd1:    state_word = 5'd6;    // CARR_WORD
      3'd2:    state_word = 5'd7;    // CODE_WORD
      3'd3:    state_word = 5'd8;    // SUB_WORD
      3'd4:    state_word = 5'd1;    // CODE_LI
      3'd5:    state_word = 5'd2;    // SUB_LI
      3'd6:    state_word = 5'd3;    // CARR_LI
      default: state_word = 5'd5;    // CH_OVERRUNS
    endcase
  endfunction

  assign state_enable  = request && !write && valid_channel && read_only;
  assign state_address = {channel, state_word(offset[2:0])};
  assign reading_state = state_read;

  // READ DATA
  logic [31:0] read_value;
  logic        running, tracking;

  // The engine takes a stop only at a frame that the stopped channel never
  // sends, so STATE also needs the channel's own running flag. It shows the
  // lock bits only while the channel runs and has code lock.
  assign running  = state_q[35] && channel_running[channel];
  assign tracking = running && state_q[0];

  always_comb begin
    read_value = '0;
    if (valid_channel && !write) begin
      if (offset[5] == 1'b0) begin
        read_value = config_q;
      end else if (read_only && !sweeping) begin
        case (offset[2:0])
          3'd0:    read_value = {16'd0, state_q[31:24], spoiled[channel], held,
                                 tracking ? state_q[4:0] : 5'd0, running};
          3'd1, 3'd2, 3'd3:
                   read_value = state_q[31:0];
          3'd7:    read_value = {16'd0, state_q[27:12]};
          default: read_value = state_q[35:4];
        endcase
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= respond;
      bus_rdata <= respond ? read_value : 32'd0;
    end
  end

  // COMMANDS
  // A command after a refused write would take a set with some of the
  // host's words missing, so it is refused as well.
  logic command_write, command_accept, command_refused;

  assign command_write   = request && write && valid_channel && offset == 6'h00 &&
                           (wdata[1:0] == 2'd1 || wdata[1:0] == 2'd2);
  assign command_refused = command_write && spoiled[channel];
  assign command_accept  = command_write && !spoiled[channel];

  always_comb begin
    command_channel = '0;
    for (int c = 23; c >= 0; c--) begin
      if (pending[c]) command_channel = 5'(c);
    end
  end

  assign command_pending = |pending;
  assign command_stop    = stop[command_channel];

  // A command written again before it is served replaces the first.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending <= '0;
      stop    <= '0;
    end else begin
      if (command_take) pending[command_channel] <= 1'b0;
      if (command_accept) begin
        pending[channel] <= 1'b1;
        stop[channel]    <= (wdata[1:0] == 2'd2);
      end
    end
  end

  // HELD SETS
  // A served command holds its set until the sequencer records it armed,
  // after its last read of ARM and START. A start then holds the set-up words
  // until the run begins, when the armed word is cleared.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      serving         <= 1'b0;
      serving_channel <= '0;
      waiting         <= '0;
      spoiled         <= '0;
      refused         <= '0;
    end else begin
      if (command_take) begin
        serving         <= 1'b1;
        serving_channel <= command_channel;
      end else if (armed_write && armed_kind != 2'd0) begin
        serving <= 1'b0;
      end

      if (armed_write && armed_channel < 5'(NUM_CHANNELS)) waiting[armed_channel] <= (armed_kind == 2'd1);

      if (refuse_write)       spoiled[channel] <= 1'b1;
      else if (command_write) spoiled[channel] <= 1'b0;

      if (refuse_write || command_refused) refused <= refused + 16'd1;
    end
  end

endmodule

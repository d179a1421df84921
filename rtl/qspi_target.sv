// Quad-SPI frame target with its register request crossings into clk_sys62.
module qspi_target (
    // QUAD-SPI PINS
    input  logic        qspi_sclk,
    input  logic        qspi_cs_n,
    input  logic [3:0]  qspi_io_in,
    output logic [3:0]  qspi_io_out,
    output logic [3:0]  qspi_io_oe,
    input  logic        rst_qspi,

    // STATUS SOURCES
    input  logic        smp_hold,          // any domain
    input  logic        smp_running,       // any domain
    input  logic        queue_overflow,    // clk_sys62

    // QUEUE READ SIDE
    input  logic [31:0] queue_word,
    input  logic        queue_word_valid,
    input  logic        queue_not_empty,
    output logic        queue_in_flight,
    output logic [6:0]  queue_length,      // length field of the word in flight
    output logic        queue_advance,
    output logic        queue_streaming,

    // SNAPSHOT READ-BACK
    output logic        snap_check,        // SNAP_READ address complete at this edge
    output logic [22:0] snap_address,
    output logic        snap_load,
    output logic        snap_in_flight,
    output logic        snap_advance,
    input  logic        snap_ok,
    input  logic [31:0] snap_word,
    input  logic        snap_word_valid,

    // REQUESTS TOWARD THE BUS MASTER
    input  logic        clk_sys62,
    input  logic        rst_link,          // rst_qspi held into clk_sys62
    input  logic        bus_ready,         // register bus out of reset, clk_sys62
    output logic        request_valid,
    output logic        request_write,
    output logic [23:0] request_address,
    output logic [31:0] request_data,
    input  logic        request_taken,
    input  logic        request_done,
    input  logic        request_failed,
    input  logic [31:0] request_rdata
);

  localparam logic [7:0] COMMAND_WRITE      = 8'h02;
  localparam logic [7:0] COMMAND_READ       = 8'h0B;
  localparam logic [7:0] COMMAND_QUEUE_READ = 8'h0C;
  localparam logic [7:0] COMMAND_SNAP_READ  = 8'h0D;

  // clock indices counted from the first command clock
  localparam int READ_DRIVE   = 10;    // third dummy clock
  localparam int READ_STATUS  = 18;    // after 10 dummy clocks
  localparam int QUEUE_DRIVE  = 9;     // second dummy clock, SNAP_READ as well
  localparam int QUEUE_STATUS = 10;
  localparam int QUEUE_WORD   = 12;

  localparam int WRITE_DEPTH = 8;
  localparam int WRITE_BITS  = $clog2(WRITE_DEPTH);

  function automatic logic [WRITE_BITS:0] binary_to_gray(input logic [WRITE_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [WRITE_BITS:0] gray_to_binary(input logic [WRITE_BITS:0] gray);
    logic [WRITE_BITS:0] binary;
    binary[WRITE_BITS] = gray[WRITE_BITS];
    for (int i = WRITE_BITS - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // CS_N high clears the frame logic at once, so every frame parses from its
  // first clock even when SCLK stopped in the middle of the previous one.
  logic frame_reset;
  assign frame_reset = rst_qspi | qspi_cs_n;

  // SCLK-SIDE SYNCHRONIZERS
  logic read_done_token;            // clk_sys62
  logic refused_toggle;             // clk_sys62
  logic [WRITE_BITS:0] fifo_read_gray;  // clk_sys62
  logic done_sync, ready_sync, refused_sync;
  logic hold_sync, running_sync, overflow_sync;
  logic [WRITE_BITS:0] fifo_read_sync;

  sync_bit done_stage     (.clk(qspi_sclk), .rst(rst_qspi), .d(read_done_token), .q(done_sync));
  sync_bit ready_stage    (.clk(qspi_sclk), .rst(rst_qspi), .d(bus_ready),       .q(ready_sync));
  sync_bit refused_stage  (.clk(qspi_sclk), .rst(rst_qspi), .d(refused_toggle),  .q(refused_sync));
  sync_bit hold_stage     (.clk(qspi_sclk), .rst(rst_qspi), .d(smp_hold),        .q(hold_sync));
  sync_bit running_stage  (.clk(qspi_sclk), .rst(rst_qspi), .d(smp_running),     .q(running_sync));
  sync_bit overflow_stage (.clk(qspi_sclk), .rst(rst_qspi), .d(queue_overflow),  .q(overflow_sync));

  for (genvar i = 0; i <= WRITE_BITS; i++) begin : g_fifo_read_sync
    sync_bit stage (.clk(qspi_sclk), .rst(rst_qspi), .d(fifo_read_gray[i]), .q(fifo_read_sync[i]));
  end

  // FRAME PARSER
  logic [4:0]  clock_index;         // clock whose rising edge comes next, saturating
  logic [2:0]  nibble_index;        // same count modulo 8, never saturating
  logic [27:0] shift_in;
  logic [7:0]  command;
  logic [23:0] word_address;
  logic [31:0] word_in;
  logic        past_address;
  logic        is_write, is_read, is_queue_read, is_snap_read, is_stream;
  logic        write_complete;

  assign word_in       = {shift_in, qspi_io_in};
  assign past_address  = clock_index >= 5'd8;
  assign is_write      = command == COMMAND_WRITE;
  assign is_read       = command == COMMAND_READ;
  assign is_queue_read = command == COMMAND_QUEUE_READ;
  assign is_snap_read  = command == COMMAND_SNAP_READ;
  assign is_stream     = is_queue_read || is_snap_read;
  assign write_complete = is_write && past_address && nibble_index == 3'd7;

  always_ff @(posedge qspi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      clock_index  <= '0;
      nibble_index <= '0;
      shift_in     <= '0;
      command      <= '0;
      word_address <= '0;
    end else begin
      if (clock_index != 5'd31) clock_index <= clock_index + 5'd1;
      nibble_index <= nibble_index + 3'd1;
      shift_in     <= word_in[27:0];
      if (clock_index == 5'd1) command <= word_in[7:0];
      if (clock_index == 5'd7) word_address <= word_in[23:0];
      else if (write_complete) word_address <= word_address + 24'd1;
    end
  end

  // WRITE WORDS
  // The FIFO entry is the held data and the Gray write pointer is the
  // request, so a posted word needs no further SCLK edge to reach the bus.
  logic [WRITE_BITS:0]   fifo_write_pointer, fifo_write_gray;
  logic [WRITE_BITS:0]   fifo_used;
  logic                  fifo_full;
  logic [55:0]           fifo_memory [WRITE_DEPTH];

  assign fifo_used      = fifo_write_pointer - gray_to_binary(fifo_read_sync);
  assign fifo_full      = fifo_used[WRITE_BITS];

  always_ff @(posedge qspi_sclk) begin
    if (write_complete && !fifo_full) fifo_memory[fifo_write_pointer[WRITE_BITS-1:0]] <= {word_address, word_in};
  end

  always_ff @(posedge qspi_sclk or posedge rst_qspi) begin
    if (rst_qspi) begin
      fifo_write_pointer <= '0;
      fifo_write_gray    <= '0;
    end else if (write_complete && !fifo_full) begin
      fifo_write_pointer <= fifo_write_pointer + 1'b1;
      fifo_write_gray    <= binary_to_gray(fifo_write_pointer + 1'b1);
    end
  end

  // READ REQUEST
  logic        read_toggle;
  (* keep *) logic [23:0] read_address;   // held until the next READ

  always_ff @(posedge qspi_sclk or posedge rst_qspi) begin
    if (rst_qspi) begin
      read_toggle  <= 1'b0;
      read_address <= '0;
    end else if (clock_index == 5'd7 && is_read) begin
      read_toggle  <= ~read_toggle;
      read_address <= word_in[23:0];
    end
  end

  // REFUSED FLAG
  logic refused_flag, refused_seen, status_sent;

  assign status_sent = (is_read && clock_index == 5'(READ_STATUS - 1))
                    || (is_stream && clock_index == 5'(QUEUE_STATUS - 1));

  always_ff @(posedge qspi_sclk or posedge rst_qspi) begin
    if (rst_qspi) begin
      refused_flag <= 1'b0;
      refused_seen <= 1'b0;
    end else begin
      refused_seen <= refused_sync;
      if ((write_complete && fifo_full) || refused_sync != refused_seen) refused_flag <= 1'b1;
      else if (status_sent) refused_flag <= 1'b0;
    end
  end

  // TRANSMIT
  // The nibble for clock n+1 is prepared at rising edge n and launched at the
  // falling edge between them, as mode 0 requires.
  logic [3:0]  transmit_nibble;
  logic [27:0] transmit_shift;
  logic        transmit_enable;
  logic        status_low;          // READ status low nibble: bit 0 decided at the falling edge
  logic        read_valid;          // falling-edge flop
  logic        read_answered;
  (* keep *) logic [31:0] read_data;   // clk_sys62, held
  logic [31:0] load_word;
  logic        load_read, load_queue;

  assign load_read   = is_read && clock_index == 5'(READ_STATUS + 1);
  assign load_queue  = is_queue_read && clock_index >= 5'(QUEUE_WORD - 1)
                    && nibble_index == 3'(QUEUE_WORD - 1);
  assign snap_load   = is_snap_read && clock_index >= 5'(QUEUE_WORD - 1)
                    && nibble_index == 3'(QUEUE_WORD - 1);
  assign load_word   = load_read  ? (read_valid ? read_data : 32'd0)
                     : load_queue ? (queue_word_valid ? queue_word : 32'd0)
                                  : (snap_word_valid ? snap_word : 32'd0);

  always_ff @(posedge qspi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      transmit_nibble <= '0;
      transmit_shift  <= '0;
      transmit_enable <= 1'b0;
      status_low      <= 1'b0;
    end else begin
      status_low <= 1'b0;
      if ((is_read && clock_index == 5'(READ_DRIVE - 1)) || (is_stream && clock_index == 5'(QUEUE_DRIVE - 1)))
        transmit_enable <= 1'b1;

      if (load_read || load_queue || snap_load) begin
        transmit_nibble <= load_word[31:28];
        transmit_shift  <= load_word[27:0];
      end else if (status_sent) begin
        transmit_nibble <= {2'b10, refused_flag, hold_sync};
      end else if (is_read && clock_index == 5'(READ_STATUS)) begin
        transmit_nibble <= {overflow_sync, queue_not_empty, running_sync, 1'b0};
        status_low      <= 1'b1;
      end else if (is_queue_read && clock_index == 5'(QUEUE_STATUS)) begin
        transmit_nibble <= {overflow_sync, queue_not_empty, running_sync, ready_sync};
      end else if (is_snap_read && clock_index == 5'(QUEUE_STATUS)) begin
        transmit_nibble <= {overflow_sync, queue_not_empty, running_sync, snap_ok};
      end else begin
        transmit_nibble <= transmit_shift[27:24];
        transmit_shift  <= {transmit_shift[23:0], 4'b0};
      end
    end
  end

  // The read answer is sampled at the falling edge that launches the status
  // low nibble, half a clock later than the posedge logic could, so the read
  // gets ten whole clocks from the address to the first sync stage.
  assign read_answered = done_sync == read_toggle && ready_sync;

  always_ff @(negedge qspi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      qspi_io_out <= '0;
      qspi_io_oe  <= '0;
      read_valid  <= 1'b0;
    end else begin
      qspi_io_out <= transmit_nibble | {3'b000, status_low & read_answered};
      qspi_io_oe  <= {4{transmit_enable}};
      if (status_low) read_valid <= read_answered;
    end
  end

  // QUEUE WORDS
  // A queue word counts as read only after its last nibble has been clocked,
  // so a frame cut inside a word returns that word again in the next frame.
  // The queue must not jump its read pointer between the status byte and a
  // load, nor while a word is in flight.
  logic word_done;

  assign word_done       = is_queue_read && clock_index >= 5'(QUEUE_WORD + 7)
                        && nibble_index == 3'(QUEUE_WORD - 1);
  assign queue_advance   = word_done && queue_in_flight;
  assign queue_streaming = queue_in_flight
                        || (is_queue_read && past_address
                            && (clock_index <= 5'(QUEUE_WORD - 1) || nibble_index == 3'(QUEUE_WORD - 1)));

  always_ff @(posedge qspi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      queue_in_flight <= 1'b0;
      queue_length    <= '0;
    end else if (load_queue) begin
      queue_in_flight <= queue_word_valid;
      queue_length    <= queue_word[22:16];
    end
  end

  // SNAPSHOT WORDS
  // As for the queue, a word counts as read only once its last nibble has
  // been clocked.
  assign snap_check   = is_snap_read && clock_index == 5'd7;
  assign snap_address = word_in[22:0];
  assign snap_advance = is_snap_read && clock_index >= 5'(QUEUE_WORD + 7)
                     && nibble_index == 3'(QUEUE_WORD - 1) && snap_in_flight;

  always_ff @(posedge qspi_sclk or posedge frame_reset) begin
    if (frame_reset)    snap_in_flight <= 1'b0;
    else if (snap_load) snap_in_flight <= snap_word_valid;
  end

  // CLK_SYS62 SIDE
  // These registers belong to the quad-SPI reset and keep running through a
  // clk_sys62 reset, so the two ends of every crossing always reset together.
  logic [WRITE_BITS:0] fifo_write_sync, fifo_read_pointer;
  logic                fifo_empty;
  logic [55:0]         fifo_head;
  logic                read_toggle_sync, read_seen, read_pending;
  logic [23:0]         pending_address;
  logic                busy_read, busy_write, busy_token;
  logic                refuse_event, refused_pending, refused_echo;

  for (genvar i = 0; i <= WRITE_BITS; i++) begin : g_fifo_write_sync
    sync_bit stage (.clk(clk_sys62), .rst(rst_link), .d(fifo_write_gray[i]), .q(fifo_write_sync[i]));
  end

  sync_bit read_stage (.clk(clk_sys62), .rst(rst_link), .d(read_toggle), .q(read_toggle_sync));
  sync_bit echo_stage (.clk(clk_sys62), .rst(rst_link), .d(refused_seen), .q(refused_echo));

  assign fifo_empty      = fifo_read_pointer == gray_to_binary(fifo_write_sync);
  assign fifo_head       = fifo_memory[fifo_read_pointer[WRITE_BITS-1:0]];
  assign request_valid   = bus_ready && (!fifo_empty || read_pending);
  assign request_write   = !fifo_empty;
  assign request_address = fifo_empty ? pending_address : fifo_head[55:32];
  assign request_data    = fifo_head[31:0];

  // Refusals are words that meet the bus in reset, a write lost in flight
  // by a reset, and writes never acked. The toggle moves again only after
  // SCLK has echoed it, so two refusals between SCLK edges never cancel.
  assign refuse_event = (!bus_ready && (!fifo_empty || busy_write)) || (request_done && request_failed && busy_write);

  always_ff @(posedge clk_sys62 or posedge rst_link) begin
    if (rst_link) begin
      fifo_read_pointer <= '0;
      fifo_read_gray    <= '0;
      refused_toggle    <= 1'b0;
      refused_pending   <= 1'b0;
      busy_write        <= 1'b0;
    end else begin
      if ((!bus_ready && !fifo_empty) || (request_taken && request_write)) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
        fifo_read_gray    <= binary_to_gray(fifo_read_pointer + 1'b1);
      end
      if (refused_toggle == refused_echo && (refused_pending || refuse_event)) begin
        refused_toggle  <= ~refused_toggle;
        refused_pending <= 1'b0;
      end else if (refuse_event) begin
        refused_pending <= 1'b1;
      end
      if (request_taken && request_write) busy_write <= 1'b1;
      else if (request_done || !bus_ready) busy_write <= 1'b0;
    end
  end

  // A new request withdraws the answer to the one before it, so the answer
  // token can only ever equal the latest request once that one is served.
  always_ff @(posedge clk_sys62 or posedge rst_link) begin
    if (rst_link) begin
      read_seen       <= 1'b0;
      read_pending    <= 1'b0;
      pending_address <= '0;
      busy_read       <= 1'b0;
      busy_token      <= 1'b0;
      read_done_token <= 1'b0;
      read_data       <= '0;
    end else begin
      if (request_taken && !request_write) begin
        read_pending <= 1'b0;
        busy_read    <= 1'b1;
        busy_token   <= read_seen;
      end

      if (request_done && busy_read) begin
        busy_read <= 1'b0;
        if (!request_failed && busy_token == read_seen) begin
          read_done_token <= busy_token;
          read_data       <= request_rdata;
        end
      end

      if (read_toggle_sync != read_seen) begin
        read_seen       <= read_toggle_sync;
        read_pending    <= 1'b1;
        pending_address <= read_address;
        read_done_token <= read_seen;
      end

      if (!bus_ready) begin
        read_pending <= 1'b0;
        busy_read    <= 1'b0;
      end
    end
  end

endmodule

// Snapshot read-back stream: prefetch FIFO from the SDRAM controller to the quad-SPI reader.
module snap_prefetch (
    // CONTROLLER SIDE
    input  logic        clk_sys125,
    input  logic        rst_sys125,
    input  logic        fill_enable,       // SDRAM ready, no capture armed or running
    output logic        fetch_valid,
    output logic [20:0] fetch_burst,
    input  logic        fetch_taken,
    input  logic        read_valid,
    input  logic [15:0] read_data,

    // READER SIDE
    input  logic        qspi_sclk,
    input  logic        rst_qspi,
    input  logic        frame_reset,       // rst_qspi or CS_N high
    input  logic        check,             // SNAP_READ address complete at this edge
    input  logic [22:0] address,
    input  logic        load,              // a word is loaded for transmission
    input  logic        in_flight,
    input  logic        advance,
    output logic        ok,
    output logic [31:0] word,
    output logic        word_valid
);

  localparam int DEPTH        = 1024;      // two DP16KD in 1024 x 18, one clock per port
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int READY_WORDS  = 64;
  localparam int BURST_WORDS  = 4;         // 32-bit words from one burst of eight
  localparam logic [4:0] FLUSH_CYCLES = 5'd16;

  typedef logic [ADDRESS_BITS:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // RESETS
  // Either side's reset resets both ends, so the FIFO is empty on both
  // sides and the stream invalid when they come back. The reader's copy
  // releases on SCLK edges, early in the next frame.
  logic rst_fill, rst_reader;

  reset_sync fill_reset   (.clk(clk_sys125), .reset_in(rst_sys125 | rst_qspi), .reset_out(rst_fill));
  reset_sync reader_reset (.clk(qspi_sclk),  .reset_in(rst_qspi | rst_sys125), .reset_out(rst_reader));

  // STORAGE
  logic [31:0]          memory [DEPTH];
  logic                 memory_write;
  logic [31:0]          memory_data;
  pointer_t             write_pointer, read_address;

  always_ff @(posedge clk_sys125) begin
    if (memory_write) memory[write_pointer[ADDRESS_BITS-1:0]] <= memory_data;
  end

  always_ff @(posedge qspi_sclk) begin
    word <= memory[read_address[ADDRESS_BITS-1:0]];
  end

  // CROSSING REGISTERS
  logic        seek_toggle;                 // qspi_sclk
  (* keep *) logic [22:0] held_seek_address;   // qspi_sclk, held while the seek is pending
  pointer_t    read_gray;                   // qspi_sclk
  logic        acknowledge_toggle;          // qspi_sclk
  logic        visible_toggle;              // clk_sys125
  (* keep *) pointer_t held_limit;             // clk_sys125, held until acknowledged
  (* keep *) logic     held_epoch, held_valid;  // clk_sys125, held until acknowledged

  logic        seek_sync, acknowledge_sync, visible_sync;
  pointer_t    read_gray_sync;

  sync_bit seek_stage        (.clk(clk_sys125), .rst(rst_fill),   .d(seek_toggle),        .q(seek_sync));
  sync_bit acknowledge_stage (.clk(clk_sys125), .rst(rst_fill),   .d(acknowledge_toggle), .q(acknowledge_sync));
  sync_bit visible_stage     (.clk(qspi_sclk),  .rst(rst_reader), .d(visible_toggle),     .q(visible_sync));

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_read_sync
    sync_bit stage (.clk(clk_sys125), .rst(rst_fill), .d(read_gray[i]), .q(read_gray_sync[i]));
  end

  // FILL
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_FLUSH,
    FILL_STREAM
  } fill_t;

  fill_t       fill_state;
  logic        seek_seen, served_epoch, stream_valid;
  logic [20:0] next_burst;
  logic [2:0]  skip_left;
  logic [2:0]  landed_count;
  logic [5:0]  bursts_in_flight;
  logic [4:0]  flush_count;
  logic        high_valid;
  logic [15:0] high_half;
  pointer_t    read_pointer_at_fill, used;
  logic        burst_landed, room;

  // Room is judged on registered counts and keeps one burst more in hand,
  // because it is a cycle old when a burst is taken.
  always_ff @(posedge clk_sys125 or posedge rst_fill) begin
    if (rst_fill) begin
      read_pointer_at_fill <= '0;
      used                 <= '0;
      room                 <= 1'b0;
    end else begin
      read_pointer_at_fill <= gray_to_binary(read_gray_sync);
      used                 <= write_pointer - read_pointer_at_fill;
      room                 <= 32'(used) + BURST_WORDS * 32'(bursts_in_flight) + 2 * BURST_WORDS <= DEPTH;
    end
  end

  assign fetch_valid = fill_enable && fill_state == FILL_STREAM && room;
  assign fetch_burst          = next_burst;
  assign burst_landed         = read_valid && landed_count == 3'd7;
  assign memory_write         = read_valid && skip_left == '0 && high_valid;
  assign memory_data          = {high_half, read_data};

  always_ff @(posedge clk_sys125 or posedge rst_fill) begin
    if (rst_fill) begin
      fill_state       <= FILL_IDLE;
      seek_seen        <= 1'b0;
      served_epoch     <= 1'b0;
      stream_valid     <= 1'b0;
      next_burst       <= '0;
      skip_left        <= '0;
      landed_count     <= '0;
      bursts_in_flight <= '0;
      flush_count      <= '0;
      high_valid       <= 1'b0;
      high_half        <= '0;
      write_pointer    <= '0;
    end else begin
      if (fetch_taken) next_burst <= next_burst + 21'd1;
      if (fetch_taken && !burst_landed)      bursts_in_flight <= bursts_in_flight + 6'd1;
      else if (!fetch_taken && burst_landed) bursts_in_flight <= bursts_in_flight - 6'd1;

      // words of a burst; the first ones after a seek may lie before its address
      if (read_valid) begin
        landed_count <= landed_count + 3'd1;
        if (skip_left != '0) begin
          skip_left <= skip_left - 3'd1;
        end else begin
          high_valid <= !high_valid;
          high_half  <= read_data;
        end
      end
      if (memory_write) write_pointer <= write_pointer + 1'b1;

      case (fill_state)
        FILL_IDLE, FILL_STREAM: begin
          if (fill_enable && seek_sync != seek_seen) begin
            fill_state   <= FILL_FLUSH;
            seek_seen    <= seek_sync;
            stream_valid <= 1'b0;
            flush_count  <= FLUSH_CYCLES;
          end
        end
        FILL_FLUSH: begin
          if (flush_count != '0) flush_count <= flush_count - 5'd1;
          if (flush_count == '0 && bursts_in_flight == '0 && !fetch_taken) begin
            // The reader is frozen while its seek is pending, so its pointer
            // has settled through the synchronizer and the address is held.
            fill_state    <= FILL_STREAM;
            write_pointer <= read_pointer_at_fill;
            next_burst    <= held_seek_address[22:2];
            skip_left     <= {held_seek_address[1:0], 1'b0};
            landed_count  <= '0;
            high_valid    <= 1'b0;
            served_epoch  <= seek_seen;
            stream_valid  <= 1'b1;
          end
        end
        default: fill_state <= FILL_IDLE;
      endcase

      // A capture takes the SDRAM, and its samples replace what the stream
      // holds, even where a seek has just finished.
      if (!fill_enable) stream_valid <= 1'b0;
    end
  end

  // HAND-OVER TO THE READER
  always_ff @(posedge clk_sys125 or posedge rst_fill) begin
    if (rst_fill) begin
      visible_toggle <= 1'b0;
      held_limit     <= '0;
      held_epoch     <= 1'b0;
      held_valid     <= 1'b0;
    end else if (visible_toggle == acknowledge_sync
                 && (held_limit != write_pointer || held_epoch != served_epoch || held_valid != stream_valid)) begin
      visible_toggle <= ~visible_toggle;
      held_limit     <= write_pointer;
      held_epoch     <= served_epoch;
      held_valid     <= stream_valid;
    end
  end

  // READER
  pointer_t    read_pointer, limit;
  logic        epoch, valid;
  logic [22:0] stream_address;
  logic        pending, level_ready;

  assign pending      = epoch != seek_toggle;
  assign level_ready  = limit - read_pointer >= pointer_t'(READY_WORDS);
  assign read_address = read_pointer + pointer_t'(in_flight);
  assign word_valid   = ok && read_address != limit;

  always_ff @(posedge qspi_sclk or posedge rst_reader) begin
    if (rst_reader) begin
      acknowledge_toggle <= 1'b0;
      limit              <= '0;
      epoch              <= 1'b0;
      valid              <= 1'b0;
      read_pointer       <= '0;
      read_gray          <= '0;
      stream_address     <= '0;
      seek_toggle        <= 1'b0;
      held_seek_address  <= '0;
    end else begin
      if (visible_sync != acknowledge_toggle) begin
        acknowledge_toggle <= visible_sync;
        limit              <= held_limit;
        epoch              <= held_epoch;
        valid              <= held_valid;
      end

      if (check && !pending && !(valid && address == stream_address)) begin
        seek_toggle       <= ~seek_toggle;
        held_seek_address <= address;
        stream_address    <= address;
      end

      if (advance) begin
        read_pointer   <= read_pointer + 1'b1;
        read_gray      <= binary_to_gray(read_pointer + 1'b1);
        stream_address <= stream_address + 23'd1;
      end
    end
  end

  // A frame streams only from the stream's next word, and stops for good at
  // the first word that is not there.
  logic frame_or_reader_reset;

  assign frame_or_reader_reset = frame_reset | rst_reader;

  always_ff @(posedge qspi_sclk or posedge frame_or_reader_reset) begin
    if (frame_or_reader_reset) begin
      ok <= 1'b0;
    end else if (check) begin
      ok <= !pending && valid && address == stream_address && level_ready;
    end else if (load && !word_valid) begin
      ok <= 1'b0;
    end
  end

endmodule

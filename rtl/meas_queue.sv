// Measurement queue from the loop engine on clk_sys62 to the quad-SPI reader.
module meas_queue (
    // WRITE SIDE
    input  logic        clk_sys62,
    input  logic        rst_sys62,
    input  logic        rst_link,          // rst_qspi held into clk_sys62
    input  logic [31:0] q_data,
    input  logic        q_valid,
    input  logic        q_last,
    output logic        q_ready,
    output logic [10:0] level,             // committed words not yet read
    output logic        epoch_dropped,     // one-cycle pulse
    output logic [15:0] dropped,           // epochs dropped since the clk_sys62 reset, wrapping

    // READ SIDE
    input  logic        qspi_sclk,
    input  logic        rst_qspi,
    input  logic        read_in_flight,
    input  logic [6:0]  read_length,       // length field of the word in flight
    input  logic        read_advance,
    input  logic        read_streaming,
    output logic [31:0] read_word,
    output logic        read_word_valid,
    output logic        read_not_empty
);

  import chorus_pkg::REC_MARKER;

  localparam int DEPTH        = 1024;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int EPOCH_WORDS  = 723;       // 24 x (2 x 11 + 8) + 3, worst-case epoch
  localparam logic [ADDRESS_BITS:0] ADMIT_LIMIT = (ADDRESS_BITS + 1)'(DEPTH - EPOCH_WORDS);
  localparam int RESERVE      = 16;        // old words a reader can still fetch after a flush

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

  // RESET HANDSHAKE
  // Each side learns of the other side's reset through a synchronized level.
  logic writer_active;   // clk_sys62 logic out of reset, seen by the link registers
  logic link_active;     // quad-SPI reset released, seen by the admission logic

  sync_bit writer_stage (.clk(clk_sys62), .rst(rst_link),  .d(!rst_sys62), .q(writer_active));
  sync_bit link_stage   (.clk(clk_sys62), .rst(rst_sys62), .d(!rst_link),  .q(link_active));

  // STORAGE
  // Two DP16KD in 1024 x 18, write port on clk_sys62, registered read on SCLK.
  logic [31:0] memory [DEPTH];
  logic        write_enable;
  logic [31:0] write_data;
  pointer_t    write_pointer, read_address;

  always_ff @(posedge clk_sys62) begin
    if (write_enable) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge qspi_sclk) begin
    read_word <= memory[read_address[ADDRESS_BITS-1:0]];
  end

  // ADMISSION
  pointer_t   read_seen, read_floor;
  pointer_t   used;
  logic       live;                   // low from the instant rst_sys62 asserts
  logic       header_next;
  logic [1:0] marker_word;            // position in a marker record, 0 outside one
  logic       admitting;
  logic [15:0] dropped_total;         // since the clk_sys62 reset, wrapping
  logic       is_marker, admit_marker, accept, count_word;
  logic [15:0] dropped_next;          // with the TICs the marker reports lost in the read-out

  assign used         = write_pointer - read_floor;
  assign is_marker    = header_next && q_data[31:28] == REC_MARKER;
  assign admit_marker = link_active && used <= ADMIT_LIMIT;
  assign accept       = q_valid && q_ready;
  assign q_ready      = !admitting || used != pointer_t'(DEPTH) || is_marker;
  assign write_enable = accept && live && writer_active && (is_marker ? admit_marker : admitting);
  assign count_word   = !header_next && marker_word == 2'd2;
  assign dropped_next = dropped_total + q_data[31:16];
  assign write_data   = count_word ? {dropped_next, q_data[15:0]} : q_data;
  assign dropped      = dropped_total;

  // Records before the first marker after a reset belong to an epoch whose
  // marker never arrived, so they are dropped without being counted.
  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      live          <= 1'b0;
      header_next   <= 1'b1;
      marker_word   <= '0;
      admitting     <= 1'b0;
      dropped_total <= '0;
      epoch_dropped <= 1'b0;
    end else begin
      live          <= 1'b1;
      epoch_dropped <= 1'b0;
      if (accept) begin
        header_next <= q_last;
        if (is_marker)                                   marker_word <= 2'd1;
        else if (header_next)                            marker_word <= 2'd0;
        else if (marker_word != 2'd0 && marker_word != 2'd3) marker_word <= marker_word + 2'd1;

        if (is_marker) begin
          admitting <= admit_marker;
          if (!admit_marker) begin
            dropped_total <= dropped_total + 16'd1;
            epoch_dropped <= 1'b1;
          end
        end

        // whether or not the marker was admitted
        if (count_word && q_data[31:16] != 16'd0) begin
          dropped_total <= dropped_next;
          epoch_dropped <= 1'b1;
        end
      end
      if (!link_active) admitting <= 1'b0;
    end
  end

  // WRITE POINTERS AND COMMIT
  // The reader sees the write pointer only through a held value and a toggle,
  // and only at record ends. A Gray pointer would not do here, because a
  // commit moves it by a whole record at once.
  pointer_t   commit_pointer, flush_point, flush_next, flush_taken;
  (* keep *) pointer_t visible_pointer;   // held until acknowledged
  pointer_t   read_pointer, read_gray, read_limit, read_gray_sync;
  logic       visible_toggle, visible_sync;
  (* keep *) logic visible_flush;         // held with visible_pointer
  logic       acknowledge_toggle, acknowledge_sync;
  logic       flush_pending, flush_wait, read_frozen;
  logic [1:0] settle_count;

  sync_bit acknowledge_stage (.clk(clk_sys62), .rst(rst_link), .d(acknowledge_toggle), .q(acknowledge_sync));

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_read_sync
    sync_bit stage (.clk(clk_sys62), .rst(rst_link), .d(read_gray[i]), .q(read_gray_sync[i]));
  end

  // Lowest word the reader can still fetch. Once it has taken a flush it
  // reads from the flush point, while its synchronized pointer is ignored.
  assign read_floor = read_frozen && !flush_wait ? flush_taken : read_seen;

  // A clk_sys62 reset starts the queue again at most RESERVE words past the
  // reader, so only the record it may still finish stands in the way of new
  // words, however full the queue was.
  assign flush_next = commit_pointer - read_floor > pointer_t'(RESERVE) ? read_floor + pointer_t'(RESERVE)
                                                                       : commit_pointer;

  always_ff @(posedge clk_sys62 or posedge rst_link) begin
    if (rst_link) begin
      write_pointer   <= '0;
      commit_pointer  <= '0;
      visible_pointer <= '0;
      visible_toggle  <= 1'b0;
      visible_flush   <= 1'b0;
      flush_pending   <= 1'b0;
      flush_point     <= '0;
      flush_taken     <= '0;
      flush_wait      <= 1'b0;
      read_frozen     <= 1'b0;
      settle_count    <= '0;
      read_seen       <= '0;
    end else begin
      // a clk_sys62 reset drops the partial record and empties the reader
      if (!writer_active) begin
        write_pointer  <= flush_next;
        commit_pointer <= flush_next;
        flush_pending  <= 1'b1;
        flush_point    <= flush_next;
      end else if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        if (q_last) commit_pointer <= write_pointer + 1'b1;
      end

      // The reader jumps its pointer when it takes a flush, so the Gray copy
      // is ignored until that jump has settled through the synchronizer.
      if (flush_wait && visible_toggle == acknowledge_sync) begin
        flush_wait   <= 1'b0;
        settle_count <= '0;
      end else if (read_frozen && !flush_wait) begin
        settle_count <= settle_count + 2'd1;
        if (settle_count == 2'd3) read_frozen <= 1'b0;
      end

      if (visible_toggle == acknowledge_sync) begin
        if (flush_pending) begin
          visible_pointer <= flush_point;
          flush_taken     <= flush_point;
          visible_flush   <= 1'b1;
          visible_toggle  <= ~visible_toggle;
          flush_pending   <= 1'b0;
          flush_wait      <= 1'b1;
          read_frozen     <= 1'b1;
        end else if (visible_pointer != commit_pointer) begin
          visible_pointer <= commit_pointer;
          visible_flush   <= 1'b0;
          visible_toggle  <= ~visible_toggle;
        end
      end

      if (!read_frozen || (!flush_wait && settle_count == 2'd3)) read_seen <= gray_to_binary(read_gray_sync);
    end
  end

  // The host sees the flushed queue at once.
  assign level = commit_pointer - (flush_pending || read_frozen ? flush_point : read_seen);

  // READER
  sync_bit visible_stage (.clk(qspi_sclk), .rst(rst_qspi), .d(visible_toggle), .q(visible_sync));

  // The reader follows record boundaries in the words it hands out. A flush
  // is taken at the first edge with no word in flight, and the record count
  // is cleared with it, so a record that an earlier frame cut is never
  // continued. A frame that is streaming when the flush arrives runs on to
  // the end of its record, so the host never sees a record cut short.
  logic [6:0] record_left;
  logic       flush_waiting, flush_allowed, boundary_next;

  assign flush_waiting = visible_sync != acknowledge_toggle && visible_flush;
  assign flush_allowed = !read_streaming;
  assign boundary_next = read_in_flight ? (record_left == 7'd0 ? read_length <= 7'd1 : record_left == 7'd1)
                                        : record_left == 7'd0;

  always_ff @(posedge qspi_sclk or posedge rst_qspi) begin
    if (rst_qspi) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      read_limit         <= '0;
      acknowledge_toggle <= 1'b0;
      record_left        <= '0;
    end else begin
      if (read_advance) begin
        if (record_left != 7'd0)      record_left <= record_left - 7'd1;
        else if (read_length != 7'd0) record_left <= read_length - 7'd1;
      end

      if (visible_sync != acknowledge_toggle && (flush_allowed || !visible_flush)) begin
        acknowledge_toggle <= visible_sync;
        read_limit         <= visible_pointer;
        if (visible_flush) begin
          read_pointer <= visible_pointer;
          read_gray    <= binary_to_gray(visible_pointer);
          record_left  <= '0;
        end
      end
      if (read_advance) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= binary_to_gray(read_pointer + 1'b1);
      end
    end
  end

  assign read_address    = read_pointer + pointer_t'(read_in_flight);
  assign read_word_valid = read_address != read_limit && !(flush_waiting && (!read_in_flight || boundary_next));
  assign read_not_empty  = read_pointer != read_limit && !flush_waiting;

endmodule

// Collects latched dump and TIC frames from the channels onto one word stream into the dump buffer.
module dump_readout #(
    parameter int CHANNELS = 24,
    parameter int REGIONS  = 5,
    parameter int ROOM     = 64,      // free buffer words needed to start a frame
    parameter int STAGES   = 9        // channel stages from its leaf to its event register
) (
    input  logic        clk,
    input  logic        rst,

    // fan-out source and the read-out's own leaf of the sample tree
    input  logic        source_tic,
    input  logic        tic_lost,          // a TIC that met the gate closed
    input  logic [47:0] source_count,
    output logic        tic_open,          // no TIC is owed
    output logic        tic_open_released, // fewer than 16 TICs are owed, to pass after a release
    input  logic        leaf_tic,
    input  logic        leaf_valid,

    // clock-loss release: the hold's report at the first valid sample after it,
    // and the mark on the last valid sample before it
    input  logic        source_release,
    input  logic        leaf_release,
    input  logic [31:0] report_frozen,
    input  logic [31:0] report_advance,
    output logic        release_full,      // the queue of release reports is full

    // channels
    output logic [CHANNELS-1:0] read_start,
    output logic [CHANNELS-1:0] read_tic,
    input  logic [31:0]         read_word [CHANNELS],
    input  logic [CHANNELS-1:0] dump_event,
    input  logic [CHANNELS-1:0] tic_event,

    // dump buffer write side
    output logic        fifo_write,
    output logic        fifo_last,
    output logic [31:0] fifo_data,
    input  logic [11:0] fifo_free
);

  import chorus_pkg::*;

  // Every channel drives zero unless it is being read, so the words are
  // merged by a registered OR tree: one OR per region next to its channels,
  // then one central OR. A chain through 24 channels would be as cheap but 24
  // cycles long, and the tree keeps each hop to a region's width.

  localparam logic [1:0] KIND_RELEASE = 2'd0;
  localparam logic [1:0] KIND_DUMP    = 2'd1;
  localparam logic [1:0] KIND_TIC     = 2'd2;
  localparam logic [1:0] KIND_MARKER  = 2'd3;

  function automatic int region_of(input int channel);
    return channel * REGIONS / CHANNELS;
  endfunction

  // TIC GATE
  // A TIC enters the sample tree only while the previous TIC has been read
  // out completely, so a dropped TIC is dropped everywhere alike. After a
  // clock-loss release the source lets TICs in while earlier ones are owed,
  // because the events of a TIC in the last samples before a stop wait in
  // the channel stages through the hold. The TIC counts, the lost counts,
  // the TIC sets and the channels' TIC latches are queues of TIC_SLOTS.
  //
  // The owed TICs are counted in a thermometer code, so that the gate is a
  // single bit of it. The gate takes a finished TIC a cycle late, which
  // keeps the scheduler's done condition off the path.
  localparam int TIC_SLOTS = 16;

  logic [TIC_SLOTS-1:0] owed, owed_next;    // bit k: more than k TICs owed
  logic                 tic_done, gate_done;
  logic [3:0]           slot_in, slot_out;  // TIC of the next source TIC, of the TIC being sent
  logic [47:0]          tic_counts [TIC_SLOTS];
  logic [47:0]          tic_count;

  assign tic_count = tic_counts[slot_out];

  always_comb begin
    case ({source_tic, gate_done})
      2'b10:   owed_next = {owed[TIC_SLOTS-2:0], 1'b1};
      2'b01:   owed_next = {1'b0, owed[TIC_SLOTS-1:1]};
      default: owed_next = owed;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owed              <= '0;
      gate_done         <= 1'b0;
      tic_open          <= 1'b1;
      tic_open_released <= 1'b1;
      slot_in           <= '0;
      slot_out          <= '0;
    end else begin
      owed              <= owed_next;
      gate_done         <= tic_done;
      tic_open          <= !owed_next[0];
      tic_open_released <= !owed_next[TIC_SLOTS-1];
      if (source_tic) slot_in  <= slot_in + 4'd1;
      if (tic_done)   slot_out <= slot_out + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (source_tic) tic_counts[slot_in] <= source_count;
  end

  // TIC AND RELEASE REPLICA
  // The same stage count as a channel from its leaf to its event register,
  // so the marker and release events arrive with the channels' events of
  // the same sample.
  logic [STAGES:1] replica, release_replica;
  logic            replica_event, release_replica_event;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      replica               <= '0;
      release_replica       <= '0;
      replica_event         <= 1'b0;
      release_replica_event <= 1'b0;
    end else begin
      if (leaf_valid) begin
        replica         <= {replica[STAGES-1:1], leaf_tic};
        release_replica <= {release_replica[STAGES-1:1], leaf_release};
      end
      replica_event         <= leaf_valid && replica[STAGES];
      release_replica_event <= leaf_valid && release_replica[STAGES];
    end
  end

  // RELEASE REPORTS
  // V and ADVANCE of each release are queued as its first valid sample
  // enters the sample tree and leave with its release frame. A mark waits in
  // the replica through a later hold, because the replica moves on valid
  // samples only, so up to STAGES marks can wait there at once. The hold
  // unit releases no hold while RELEASE_LIMIT reports wait. The limit lies
  // above STAGES + 1, so marks stuck in the replica alone never hold a
  // release back, which would leave both waiting for ever.
  localparam int RELEASE_DEPTH = 16;
  localparam int RELEASE_LIMIT = 12;

  logic [63:0] reports [RELEASE_DEPTH];
  logic [3:0]  report_write, report_read;
  logic [4:0]  report_count;
  logic [31:0] loss_frozen, loss_advance;
  logic        send_release, report_taken;

  always_ff @(posedge clk) begin
    if (source_release) reports[report_write] <= {report_advance, report_frozen};
    if (report_taken)   {loss_advance, loss_frozen} <= reports[report_read];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      report_write <= '0;
      report_read  <= '0;
      report_count <= '0;
      release_full <= 1'b0;
    end else begin
      if (source_release) report_write <= report_write + 4'd1;
      if (report_taken)   report_read  <= report_read + 4'd1;
      report_count <= report_count + 5'(source_release) - 5'(report_taken);
      release_full <= report_count >= 5'(RELEASE_LIMIT);
    end
  end

  // EVENTS
  // Two register stages, the regional and the central one, as for the words.
  logic [CHANNELS-1:0] dump_event_1, dump_event_2, tic_event_1, tic_event_2;
  logic                marker_event_1, marker_event_2, release_event_1, release_event_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dump_event_1    <= '0;
      dump_event_2    <= '0;
      tic_event_1     <= '0;
      tic_event_2     <= '0;
      marker_event_1  <= 1'b0;
      marker_event_2  <= 1'b0;
      release_event_1 <= 1'b0;
      release_event_2 <= 1'b0;
    end else begin
      dump_event_1    <= dump_event;
      dump_event_2    <= dump_event_1;
      tic_event_1     <= tic_event;
      tic_event_2     <= tic_event_1;
      marker_event_1  <= replica_event;
      marker_event_2  <= marker_event_1;
      release_event_1 <= release_replica_event;
      release_event_2 <= release_event_1;
    end
  end

  // SCHEDULER
  // Markers and releases are barriers in the stream. They are queued in the
  // order of their events, and each dump is tagged with the number of
  // barriers before it. A dump goes out once every barrier before it has
  // gone, and a barrier once no dump before it waits. A TIC barrier sends
  // its marker and then the TIC frames of the channels that took the TIC.
  // In one cycle a marker event comes before a release event, because it
  // belongs to V, and a dump event comes after both, because its boundary
  // is the sample after them.
  //
  // A one-hot token walks the channels, two cycles per channel: the first
  // registers whether the channel has a frame waiting, the second sends it
  // once the previous frame has left and the buffer has room. A full round
  // takes 48 cycles, far below the frame rate.
  localparam int BARRIERS = TIC_SLOTS + RELEASE_DEPTH;

  typedef enum logic [1:0] {NORMAL, MARKER, TICS, RELEASE} phase_t;

  phase_t              phase;
  logic [CHANNELS-1:0] dump_pending, tic_pending, token, candidates, cleared, cleared_dump, cleared_tic;
  logic [CHANNELS-1:0] in_turn;            // the pending dump has no barrier left before it
  logic [CHANNELS-1:0] tic_sets [TIC_SLOTS];
  logic [3:0]          marker_in;
  logic [4:0]          token_channel;
  logic [4:0]          busy;
  logic                acting, hit, room, slot_free, send, send_marker;
  logic [1:0]          send_kind;
  logic [5:0]          barriers_in, barriers_out, barriers_now, dump_barrier [CHANNELS];
  logic                barrier_release [BARRIERS];
  logic                barrier_waiting, head_release;
  logic                turn_empty, was_normal;    // of the cycle before

  assign slot_free       = busy == '0;
  assign barriers_now    = barriers_in + 6'(marker_event_2) + 6'(release_event_2);
  assign barrier_waiting = barriers_in != barriers_out;
  assign head_release    = barrier_release[barriers_out[4:0]];

  always_ff @(posedge clk) begin
    if (marker_event_2)  barrier_release[barriers_in[4:0]] <= 1'b0;
    if (release_event_2) barrier_release[5'(barriers_in + 6'(marker_event_2))] <= 1'b1;
    if (marker_event_2)  tic_sets[marker_in] <= tic_event_2;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : tags
    always_ff @(posedge clk) begin
      if (dump_event_2[c]) dump_barrier[c] <= barriers_now;
    end
    assign in_turn[c] = dump_barrier[c] == barriers_out;
  end

  assign candidates   = phase == TICS ? tic_pending : phase == NORMAL ? dump_pending & in_turn : '0;
  assign send         = acting && hit && slot_free && room && (phase == NORMAL || phase == TICS);
  assign send_marker  = slot_free && room && phase == MARKER;
  assign send_release = slot_free && room && phase == RELEASE;
  assign send_kind    = phase == TICS ? KIND_TIC : KIND_DUMP;
  assign cleared      = send ? token : '0;
  assign cleared_dump = send_kind == KIND_DUMP ? cleared : '0;
  assign cleared_tic  = send_kind == KIND_TIC ? cleared : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase         <= NORMAL;
      turn_empty    <= 1'b1;
      was_normal    <= 1'b1;
      dump_pending  <= '0;
      tic_pending   <= '0;
      barriers_in   <= '0;
      barriers_out  <= '0;
      marker_in     <= '0;
      token         <= CHANNELS'(1);
      token_channel <= '0;
      acting        <= 1'b0;
      hit           <= 1'b0;
      room          <= 1'b0;
      busy          <= '0;
    end else begin
      room         <= fifo_free >= 12'(ROOM);
      turn_empty   <= (dump_pending & in_turn) == '0;
      was_normal   <= phase == NORMAL;
      dump_pending <= (dump_pending & ~cleared_dump) | dump_event_2;
      tic_pending  <= send_marker ? tic_sets[slot_out] : tic_pending & ~cleared_tic;
      barriers_in  <= barriers_now;
      if (marker_event_2) marker_in <= marker_in + 4'd1;

      // a hit waits for its slot; anything else moves the token on
      if (!acting) begin
        hit    <= |(candidates & token);
        acting <= 1'b1;
      end else if (send || !hit) begin
        token         <= {token[CHANNELS-2:0], token[CHANNELS-1]};
        token_channel <= token_channel == 5'(CHANNELS - 1) ? '0 : token_channel + 5'd1;
        acting        <= 1'b0;
      end

      if (send)              busy <= send_kind == KIND_TIC ? 5'(TIC_FRAME_WORDS - 1) : 5'(DUMP_WORDS - 1);
      else if (send_marker)  busy <= 5'(MARKER_WORDS - 1);
      else if (send_release) busy <= 5'(RELEASE_WORDS - 1);
      else if (!slot_free)   busy <= busy - 5'd1;

      // A hit taken in NORMAL is sent before the phase moves on, because
      // the phase moves only when no dump of this turn waits. That is
      // judged a cycle late to shorten the path. It still holds, because
      // the turn is the same as a cycle ago once the phase has stayed
      // NORMAL, and a dump event behind a waiting barrier is never in turn.
      case (phase)
        NORMAL:  if (barrier_waiting && was_normal && turn_empty && !(acting && hit)) begin
                   if (head_release) phase <= RELEASE;
                   else              phase <= MARKER;
                 end
        MARKER:  if (send_marker) phase <= TICS;
        TICS:    if (tic_done) phase <= NORMAL;
        default: if (send_release) phase <= NORMAL;
      endcase

      if (tic_done || send_release) barriers_out <= barriers_out + 6'd1;
    end
  end

  // LOST TICS
  // The marker of a TIC carries the TICs lost since the TIC before it. The
  // count is taken as the TIC passes the gate, not when its marker leaves,
  // because TICs lost while the marker waits for room come after it. A TIC
  // passes only with the gate open and is lost only with it closed, so the
  // two never meet in one cycle.
  logic [15:0] tics_lost, marker_lost, lost_counts [TIC_SLOTS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             tics_lost <= '0;
    else if (source_tic) tics_lost <= '0;
    else if (tic_lost)   tics_lost <= tics_lost + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (source_tic) lost_counts[slot_in] <= tics_lost;
  end

  assign marker_lost = lost_counts[slot_out];

  // COMMAND FAN-OUT
  logic [CHANNELS-1:0] command;
  logic                command_tic;
  logic [CHANNELS:0]   regional_command [REGIONS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command     <= '0;
      command_tic <= 1'b0;
    end else begin
      command     <= cleared;
      command_tic <= send_kind == KIND_TIC;
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : command_regions
    logic [CHANNELS:0] copy;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) copy <= '0;
      else     copy <= {command_tic, command};
    end

    assign regional_command[r] = copy;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : command_leaves
    assign read_start[c] = regional_command[region_of(c)][c];
    assign read_tic[c]   = regional_command[region_of(c)][CHANNELS];
  end

  // WORD FAN-IN
  logic [31:0] regional_word [REGIONS];
  logic [31:0] central_word;

  for (genvar r = 0; r < REGIONS; r++) begin : word_regions
    always_ff @(posedge clk) begin
      logic [31:0] merged;
      merged = '0;
      for (int c = 0; c < CHANNELS; c++)
        if (region_of(c) == r) merged |= read_word[c];
      regional_word[r] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] merged;
    merged = '0;
    for (int r = 0; r < REGIONS; r++) merged |= regional_word[r];
    central_word <= merged;
  end

  // FRAME DESCRIPTOR
  // Word j of a frame sent in cycle n reaches the central OR in cycle
  // n + 6 + j: command, regional command, channel sequencer, channel word,
  // regional OR, central OR. The descriptor follows five stages behind.
  logic [4:0]  delayed_start;
  logic [1:0]  delayed_kind [5];
  logic [4:0]  delayed_channel [5];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) delayed_start <= '0;
    else     delayed_start <= {delayed_start[3:0], send || send_marker || send_release};
  end

  always_ff @(posedge clk) begin
    delayed_kind[0]    <= send_marker ? KIND_MARKER : send_release ? KIND_RELEASE : send_kind;
    delayed_channel[0] <= token_channel;
    for (int k = 1; k < 5; k++) begin
      delayed_kind[k]    <= delayed_kind[k - 1];
      delayed_channel[k] <= delayed_channel[k - 1];
    end
  end

  // word now in central_word
  logic       word_active;
  logic [1:0] word_kind;
  logic [4:0] word_channel, word_index;

  function automatic logic [4:0] frame_last(input logic [1:0] kind);
    case (kind)
      KIND_DUMP:    frame_last = 5'(DUMP_WORDS - 1);
      KIND_TIC:     frame_last = 5'(TIC_FRAME_WORDS - 1);
      KIND_RELEASE: frame_last = 5'(RELEASE_WORDS - 1);
      default:      frame_last = 5'(MARKER_WORDS - 1);
    endcase
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_active <= 1'b0;
      word_index  <= '0;
    end else if (delayed_start[4]) begin
      word_active <= 1'b1;
      word_index  <= '0;
    end else if (word_active) begin
      word_active <= word_index != frame_last(word_kind);
      word_index  <= word_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (delayed_start[4]) begin
      word_kind    <= delayed_kind[4];
      word_channel <= delayed_channel[4];
    end
  end

  // The gate reopens only once the words of the last TIC frame have been
  // formed, because a new TIC rewrites tic_count, which fills words 1 and 2
  // of every TIC frame, as well as the channels' latches.
  assign tic_done = phase == TICS && tic_pending == '0 && slot_free && delayed_start == '0 && !word_active;

  // A release frame takes its report as its words are formed, because a
  // second release frame can be sent before the first one's words.
  assign report_taken = delayed_start[4] && delayed_kind[4] == KIND_RELEASE;

  // FRAME WORDS
  // Type, channel and length join the header, the TIC count makes the rest
  // of the TIC frame, accumulators are sign-extended, and the upper count bits of a
  // dump are rebuilt from the current count, which is less than 2^31 samples
  // past the boundary.
  logic [31:0] word;
  logic        borrow;
  logic [15:0] count_high;

  always_comb begin
    word = central_word;
    case (word_kind)
      KIND_DUMP: begin
        if (word_index == 5'd0) word[31:16] = {REC_DUMP, word_channel, 7'(DUMP_WORDS)};
        if (word_index == 5'd2) word = {16'd0, count_high - 16'(borrow)};
        if (word_index >= 5'd3) word[31:28] = {4{central_word[27]}};
      end
      KIND_TIC: begin
        if (word_index == 5'd0) word[31:16] = {REC_TIC, word_channel, 7'(TIC_FRAME_WORDS)};
        if (word_index == 5'd1) word = tic_count[31:0];
        if (word_index == 5'd2) word = {16'd0, tic_count[47:32]};
      end
      KIND_RELEASE: begin
        case (word_index)
          5'd0:    word = {REC_RELEASE, 5'd0, 7'(RELEASE_WORDS), 16'd0};
          5'd1:    word = loss_frozen;
          default: word = loss_advance;
        endcase
      end
      default: begin
        case (word_index)
          5'd0:    word = {REC_MARKER, 5'd0, 7'(MARKER_WORDS), 16'd0};
          5'd1:    word = tic_count[31:0];
          default: word = {marker_lost, tic_count[47:32]};
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (word_index == 5'd1) begin
      borrow     <= central_word > source_count[31:0];
      count_high <= source_count[47:32];
    end
  end

  // BUFFER WRITE
  // Every word of a frame is offered to the buffer, which keeps the frame
  // only if it took all of them.
  logic out_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_write <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      fifo_write <= word_active;
      out_last   <= word_active && word_index == frame_last(word_kind);
    end
  end

  always_ff @(posedge clk) begin
    fifo_data <= word;
  end

  assign fifo_last = out_last;

endmodule

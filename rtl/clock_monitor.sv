// Sample-clock presence, rate and loss detection in clk_sys125, with the outage time for the hold.
module clock_monitor #(
    parameter int LATENCY_TICKS   = 5,    // fixed latency of the outage time, ticks
    parameter int LATENCY_SAMPLES = 9     // and clk_smp cycles
) (
    input  logic        clk_smp,
    input  logic        rst_smp,          // system reset only, never the sample domain's own
    input  logic        smp_domain_reset, // the sample domain's reset, asynchronous
    input  logic        clk_sys125,
    input  logic        rst_sys125,

    input  logic [47:0] count,            // synchronized sample count
    input  logic        count_changed,
    input  logic        clock_seen,       // the clock was once in range

    output logic        clock_good,       // four windows in range in a row
    output logic        clock_lost,       // two empty windows in a row
    output logic        hold_request,     // sets the sample domain's hold asynchronously
    output logic [31:0] elapsed_gray,     // outage in samples, Gray code
    output logic [47:0] held_base,        // count at the capture output when the clock stopped
    output logic [15:0] loss_count,
    output logic [31:0] loss_gap,
    output logic [23:0] ratio             // samples per tick, 2^-24 units
);

  localparam logic [23:0] RATIO_NOMINAL = 24'd16106127;   // 120/125
  localparam logic [17:0] WINDOW_LOW    = 18'd106496;     // 101.6 MHz
  localparam logic [17:0] WINDOW_HIGH   = 18'd131071;     // just below 125 MHz
  localparam logic [4:0]  ARM_TICKS     = 5'd16;

  // DIVIDE BY EIGHT
  logic [2:0] divider;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) divider <= '0;
    else         divider <= divider + 3'd1;
  end

  // SYNCHRONIZE THE TOGGLE
  logic [2:0] toggle_sync;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) toggle_sync <= '0;
    else            toggle_sync <= {toggle_sync[1:0], divider[2]};
  end

  // SAMPLE-DOMAIN RESET SEEN HERE
  // Asserted at once with the sample domain's reset and released three ticks
  // after it, so the counter's return to zero is never taken for a stop.
  logic smp_reset_seen;

  reset_sync smp_reset_stage (
      .clk       (clk_sys125),
      .reset_in  (smp_domain_reset),
      .reset_out (smp_reset_seen)
  );

  // 1 US WINDOWS
  // 120 MHz gives 15 rising toggle edges per 125 ticks; 13..17 is in range.
  logic [6:0] tick;
  logic [4:0] edges;
  logic [2:0] good_run;
  logic [1:0] empty_run;
  logic       window_end, window_in_range;
  logic       lost_event;                   // the second empty window in a row ends

  assign window_end      = tick == 7'd124;
  assign window_in_range = edges >= 5'd13 && edges <= 5'd17;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      tick       <= '0;
      edges      <= '0;
      good_run   <= '0;
      empty_run  <= '0;
      clock_good <= 1'b0;
      clock_lost <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      lost_event <= window_end && edges == '0 && empty_run == 2'd1;
      if (window_end) begin
        tick  <= '0;
        edges <= {4'd0, toggle_sync[2] & ~toggle_sync[1]};
        if (window_in_range) begin
          empty_run <= '0;
          if (good_run == 3'd3) clock_good <= 1'b1;
          else                  good_run   <= good_run + 3'd1;
        end else begin
          good_run <= '0;
          if (edges == '0 && empty_run != 2'd2) empty_run <= empty_run + 2'd1;
          if (edges == '0 && empty_run == 2'd1) begin
            clock_lost <= 1'b1;
            clock_good <= 1'b0;
          end
        end
        if (edges != '0) clock_lost <= 1'b0;
      end else begin
        tick <= tick + 7'd1;
        if (toggle_sync[2] & ~toggle_sync[1] && edges != 5'h1f) edges <= edges + 5'd1;
      end
    end
  end

  // STATE
  // RUN: the counter runs and the checks are armed after ARM_TICKS.
  // HOLD: the sample domain is held; four windows in range end it.
  // WAIT: the request is dropped; the first change of the count is the release.
  typedef enum logic [1:0] {RUN, HOLD, WAIT} state_t;

  state_t      state;
  logic [4:0]  armed_ticks;
  logic        armed, loss;
  logic [2:0]  good_after;
  logic [26:0] shortfall;
  logic [31:0] gap;
  logic        restart;
  logic [47:0] quiet_count;               // the count one tick ago

  assign armed = state == RUN && armed_ticks == ARM_TICKS;
  // The empty-window trigger is taken as an event, because the level stays
  // set into the first window after a clock that returns.
  assign loss  = armed && (shortfall > {3'd2, 24'd0} || lost_event);

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      state        <= RUN;
      armed_ticks  <= '0;
      good_after   <= '0;
      hold_request <= 1'b0;
      held_base    <= '0;
      loss_count   <= '0;
      loss_gap     <= '0;
    end else begin
      case (state)
        RUN: begin
          if (!clock_seen || smp_reset_seen)  armed_ticks <= '0;
          else if (armed_ticks != ARM_TICKS) armed_ticks <= armed_ticks + 5'd1;
          if (loss) begin
            state        <= HOLD;
            hold_request <= 1'b1;
            held_base    <= quiet_count + 48'd1;
            loss_count   <= loss_count + 16'd1;
            good_after   <= '0;
          end
        end

        HOLD: begin
          if (window_end) good_after <= window_in_range ? good_after + 3'd1 : 3'd0;
          if (smp_reset_seen) begin
            state        <= RUN;
            hold_request <= 1'b0;
            armed_ticks  <= '0;
          end else if (good_after == 3'd4) begin
            state        <= WAIT;
            hold_request <= 1'b0;
          end
        end

        default: begin
          if (smp_reset_seen) begin
            state       <= RUN;
            armed_ticks <= '0;
          end else if (count_changed) begin
            state       <= RUN;
            armed_ticks <= '0;
            loss_gap    <= gap + 32'd1;
          end else if (lost_event) begin
            state        <= HOLD;
            hold_request <= 1'b1;
            good_after   <= '0;
          end
        end
      endcase
    end
  end

  // SHORTFALL AND GAP
  // Both restart at every change of the count while it runs. Through a hold
  // the count stands still, so the gap counts on from the last change. A
  // clock that returns on the tick of the loss must not restart them, and the
  // count at the loss is the one from before that change.
  assign restart = state == RUN && count_changed && !loss;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      shortfall   <= '0;
      gap         <= '0;
      quiet_count <= '0;
    end else begin
      quiet_count <= count;
      if (restart) begin
        shortfall <= '0;
        gap       <= '0;
      end else begin
        if (!shortfall[26]) shortfall <= shortfall + {3'd0, ratio};
        if (gap != '1)      gap       <= gap + 32'd1;
      end
    end
  end

  // OUTAGE IN SAMPLES
  // acc = 2^23 + LATENCY_SAMPLES * 2^24 + (LATENCY_TICKS + ticks since the
  // last change) * ratio. Its integer part rises by at most one per tick,
  // because the ratio is below one, so it crosses as a Gray code.
  // The latency product is built from shifts and registered twice, because
  // the ratio changes only once per window.
  function automatic logic [55:0] times_latency(input logic [23:0] value);
    logic [55:0] sum;
    sum = '0;
    for (int k = 0; k < 8; k++)
      if (LATENCY_TICKS[k]) sum = sum + (56'(value) << k);
    return sum;
  endfunction

  logic [55:0] acc, acc_start, latency_product;
  logic [31:0] elapsed;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      latency_product <= '0;
      acc_start       <= '0;
      acc             <= '0;
      elapsed_gray    <= '0;
    end else begin
      latency_product <= times_latency(ratio);
      acc_start       <= 56'(1 << 23) + 56'(LATENCY_SAMPLES << 24) + latency_product;
      if (restart) acc <= acc_start;
      else                               acc <= acc + 56'(ratio);
      elapsed_gray <= elapsed ^ (elapsed >> 1);
    end
  end

  assign elapsed = acc[55:24];

  // RATE RATIO
  // Samples per 2^17 ticks, shifted to 2^-24 units. A window counts only when
  // the checks were armed all through it.
  logic [16:0] window_tick;
  logic [17:0] window_start, window_samples;
  logic        window_clean;

  assign window_samples = count[17:0] - window_start;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      window_tick  <= '0;
      window_start <= '0;
      window_clean <= 1'b0;
      ratio        <= RATIO_NOMINAL;
    end else begin
      window_tick <= window_tick + 17'd1;
      if (window_tick == '1) begin
        if (window_clean && armed && window_samples >= WINDOW_LOW && window_samples <= WINDOW_HIGH)
          ratio <= {window_samples[16:0], 7'd0};
        window_start <= count[17:0];
        window_clean <= armed;
      end else if (!armed) begin
        window_clean <= 1'b0;
      end
    end
  end

endmodule

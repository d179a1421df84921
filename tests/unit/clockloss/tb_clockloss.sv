`timescale 1ps / 1ps
// Clock monitor, sample-domain hold and counter block against ADC clock stops.
module tb_clockloss;

  localparam real TICK_PS    = 8000.0;
  localparam real NOMINAL_PS = 8333.0;           // 120.005 MHz, whole picoseconds
  localparam real BOUND      = 2.4;              // samples, specification
  localparam real LIMIT_NS   = 10000.0;          // requirement

  // CLOCKS
  logic clk_sys125 = 1'b0;
  logic clk_smp    = 1'b0;
  real  smp_period = NOMINAL_PS;
  real  stop_ps    = 0.0;
  real  stop_edge;                               // last rising edge before the stop
  logic [47:0] stop_count;
  bit   stop_begun = 1'b0;
  int   seed;

  always #(TICK_PS / 2) clk_sys125 = ~clk_sys125;

  // Each rising edge moves by up to 25 ps at random; the mean period stays exact.
  int jitter, last_jitter = 0;

  always begin
    jitter = int'($urandom() % 51) - 25;
    #(smp_period / 2 - 0.5 + jitter - last_jitter);
    last_jitter = jitter;
    clk_smp = 1'b1;
    #(smp_period / 2 + 0.5);
    clk_smp = 1'b0;
    if (stop_ps > 0.0) begin
      stop_edge  = last_edge;
      stop_count = last_count;
      stop_begun = 1'b1;
      #(stop_ps);
      stop_ps = 0.0;
    end
  end

  // RESETS
  logic system_reset = 1'b1;
  logic lone_smp = 1'b0, lone_sys125 = 1'b0;     // resets of one domain alone
  logic rst_sys125, rst_smp, rst_smp_config, clock_seen;

  reset_sync sys125_sync (.clk(clk_sys125), .reset_in(system_reset | lone_sys125), .reset_out(rst_sys125));
  reset_sync smp_config_sync (.clk(clk_smp), .reset_in(system_reset), .reset_out(rst_smp_config));
  reset_sync smp_sync (.clk(clk_smp), .reset_in(system_reset | ~clock_seen | lone_smp), .reset_out(rst_smp));

  // DESIGN
  logic [23:0] tic_period;
  logic [3:0]  smp_i, smp_q;
  logic        smp_tic, smp_valid, frozen, step_exact, held, catch_up;
  logic [47:0] smp_count, next_count, target;
  logic [47:0] count_sys125, held_base;
  logic        count_changed, clock_good, clock_lost, hold_request;
  logic [31:0] elapsed_gray, loss_gap;
  logic [15:0] loss_count;
  logic [23:0] ratio;
  logic [31:0] report_frozen, report_advance;
  logic        release_full = 1'b0;             // the read-out's queue of release reports
  logic [23:0] report_held;
  logic [7:0]  report_sequence;

  always_ff @(posedge clk_sys125 or posedge system_reset) begin
    if (system_reset)    clock_seen <= 1'b0;
    else if (clock_good) clock_seen <= 1'b1;
  end

  count_xing count_sync (
      .clk_smp    (clk_smp),
      .rst_smp    (rst_smp),
      .smp_count  (smp_count),
      .clk_sys125 (clk_sys125),
      .rst_sys125 (rst_sys125),
      .count      (count_sys125),
      .changed    (count_changed)
  );

`ifdef PLANT_LATENCY
  clock_monitor #(.LATENCY_SAMPLES(12)) monitor (
`else
  clock_monitor monitor (
`endif
      .clk_smp          (clk_smp),
      .rst_smp          (rst_smp_config),
      .smp_domain_reset (rst_smp),
      .clk_sys125       (clk_sys125),
      .rst_sys125       (rst_sys125),
      .count            (count_sys125),
      .count_changed    (count_changed),
      .clock_seen       (clock_seen),
      .clock_good       (clock_good),
      .clock_lost       (clock_lost),
      .hold_request     (hold_request),
      .elapsed_gray     (elapsed_gray),
      .held_base        (held_base),
      .loss_count       (loss_count),
      .loss_gap         (loss_gap),
      .ratio            (ratio)
  );

  sample_hold hold (
      .clk_smp         (clk_smp),
      .rst_smp         (rst_smp),
      .rst_report      (rst_smp_config),
      .hold_request    (hold_request),
      .elapsed_gray    (elapsed_gray),
      .held_base       (held_base),
      .frozen          (frozen),
      .step_exact      (step_exact),
      .release_full    (release_full),
      .smp_count       (smp_count[31:0]),
      .next_count      (next_count[31:0]),
      .held            (held),
      .catch_up        (catch_up),
      .target          (target),
      .report_frozen   (report_frozen),
      .report_advance  (report_advance),
      .report_held     (report_held),
      .report_sequence (report_sequence)
  );

  capture sample_capture (
      .clk_smp      (clk_smp),
      .rst_smp      (rst_smp),
      .lane_pad     (4'd0),
      .lane_delay   (40'd0),
      .tic_period   (tic_period),
      .smp_hold     (held),
      .catch_up     (catch_up),
      .catch_target (target),
      .smp_i        (smp_i),
      .smp_q        (smp_q),
      .smp_tic      (smp_tic),
      .smp_valid    (smp_valid),
      .smp_count    (smp_count),
      .next_count   (next_count),
      .frozen       (frozen),
      .step_exact   (step_exact)
  );

  // CHECKS
  int  passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // EDGE OBSERVER
  // Every clk_smp edge: the count must rise by one between valid samples, a
  // TIC must fall exactly on the multiples of the period, and an invalid
  // sample must keep the count.
  real         last_edge, edge_time, valid_edge;
  logic [47:0] last_count, valid_count, last_valid_count;
  bit          last_valid, seen_valid;
  int          invalid_run, tic_errors, count_errors;
  bit          releasing;
  real         release_edge;
  logic [47:0] release_count;
  int          release_invalid;

  bit reset_before;

  always @(posedge clk_smp) begin
    edge_time     = $realtime;
    reset_before  = rst_smp;
    #1;
    if (!rst_smp && !reset_before) begin
      if (smp_valid) begin
        if (seen_valid && smp_count != valid_count + 1 && invalid_run == 0) begin
          if (count_errors < 5) $display("count %0d after %0d at %.1f ns", smp_count, valid_count, edge_time / 1000.0);
          count_errors++;
        end
        if (smp_tic != (smp_count % tic_period == 0)) begin
          if (tic_errors < 5) $display("TIC %0d at count %0d, %.1f ns", smp_tic, smp_count, edge_time / 1000.0);
          tic_errors++;
        end
        if (invalid_run != 0 && !releasing) begin
          releasing       = 1;
          release_edge    = edge_time;
          release_count   = smp_count;
          release_invalid = invalid_run;
        end
        invalid_run = 0;
        valid_count = smp_count;
        valid_edge  = edge_time;
        seen_valid  = 1;
      end else begin
        if (invalid_run == 0) last_valid_count = valid_count;
        if (smp_tic) tic_errors++;
        if (smp_count != last_count) count_errors++;
        invalid_run++;
      end
    end
    if (rst_smp) begin
      seen_valid  = 0;
      invalid_run = 0;
    end
    last_count = smp_count;
    last_edge  = edge_time;
  end

  real hold_time;
  always @(posedge held) hold_time = $realtime;

  // STOP AND MEASURE
  real errors[$];
  real worst_detect = 0.0;
  real worst_error  = 0.0;

  int undetected = 0;
  real longest_undetected = 0.0;

  task automatic stop_and_measure(input real length_ps, input real return_period_ps,
                                  input real return_for_ps, input string name, input bit must_detect = 1);
    real         elapsed, advance_true, error, detect;
    logic [47:0] base_count;
    int          losses;
    // the clock stops after a falling edge, as the front end stops it
    losses     = loss_count;
    releasing  = 0;
    hold_time  = 0.0;
    stop_begun = 0;
    stop_ps    = length_ps;
    wait (stop_begun);
    base_count = stop_count;
    #(length_ps);
    smp_period = return_period_ps;
    #(return_for_ps);
    smp_period = NOMINAL_PS;
    fork
      wait (releasing);
      #(200_000_000);
    join_any
    disable fork;
    if (!releasing && !must_detect && loss_count == losses) begin
      // a stop inside the crossing's jitter is not a loss; the count runs on
      undetected++;
      if (length_ps > longest_undetected) longest_undetected = length_ps;
      return;
    end
    if (!releasing) begin
      check(0, $sformatf("%s: no release within 200 us (held %0d, request %0d, monitor state %0d, catch-up %0d, target %0d, next count %0d, losses %0d)",
                         name, held, hold_request, monitor.state, catch_up, target, next_count, loss_count));
      return;
    end
    repeat (4) @(posedge clk_smp);
    elapsed      = release_edge - stop_edge;
    advance_true = elapsed / NOMINAL_PS;
    error        = $itor(release_count - base_count) - advance_true;
    detect       = hold_time - stop_edge;
    errors.push_back(error);
    if (detect > worst_detect) worst_detect = detect;
    if (error < 0 ? -error > worst_error : error > worst_error) worst_error = error < 0 ? -error : error;
    $display("%s: stop %.1f ns, detected %.1f ns after the last edge, advance %0d, true %.2f, error %.2f samples, held %0d",
             name, length_ps / 1000.0, detect / 1000.0, release_count - base_count, advance_true, error,
             release_invalid);
    check(loss_count == losses + 1, $sformatf("%s: one loss declared", name));
    check(detect > 0 && detect < LIMIT_NS * 1000.0, $sformatf("%s: detected within 10 us", name));
    check(error < BOUND && error > -BOUND, $sformatf("%s: advance error %.2f within %.1f samples", name, error, BOUND));
    // A stop that ends before it is detected lets a few samples through.
    check(report_frozen == 32'(last_valid_count) && last_valid_count >= base_count + 1 && last_valid_count <= base_count + 8,
          $sformatf("%s: LOSS_FROZEN %0d is V = %0d", name, report_frozen, last_valid_count));
    check(report_advance == 32'(release_count - last_valid_count - 1),
          $sformatf("%s: LOSS_ADVANCE %0d is R - V - 1", name, report_advance));
    check(report_held == 24'(release_invalid), $sformatf("%s: LOSS_HELD %0d is the %0d invalid samples", name,
                                                         report_held, release_invalid));
  endtask

  // SEQUENCE
  real length, error_sum;
  int  period_choice;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period=%d", period_choice)) period_choice = 1000;
    tic_period = 24'(period_choice);
    #(200_000);
    system_reset = 1'b0;

    // clock in range, then two ratio windows with no loss
    #(2_300_000_000);
    check(loss_count == 0, "no loss on a running clock with jitter over 2.3 ms");
    check($itor(ratio) > 16777216.0 * TICK_PS / NOMINAL_PS - 256 && $itor(ratio) < 16777216.0 * TICK_PS / NOMINAL_PS + 256,
          $sformatf("ratio %0d within 256 of the clock's", ratio));
    check(count_errors == 0 && tic_errors == 0, "count and TIC in step before any stop");

    // the specification's cases
    stop_and_measure(1_500_000.0, NOMINAL_PS, 0.0, "1.5 us stop");
    #(20_000_000);
    stop_and_measure(20_000_000.0, 8772.0, 20_000_000.0, "20 us stop, back at 114 MHz");
    #(20_000_000);
    stop_and_measure(5_000_000_000.0, NOMINAL_PS, 0.0, "5 ms stop");
    #(20_000_000);
    stop_and_measure(100_000.0, NOMINAL_PS, 0.0, "100 ns stop");
    #(20_000_000);

    // short stops at random phases: from 24 ns every stop must be caught
    for (int trial = 0; trial < 40; trial++) begin
      length = 2_000.0 + $itor($urandom() % 30_000);
      stop_and_measure(length, NOMINAL_PS, 0.0, $sformatf("short stop %0d", trial), length >= 24_000.0);
      #(1_000_000 + $urandom() % 1_000_000);
    end
    $display("%0d short stops not declared, the longest %.1f ns", undetected, longest_undetected / 1000.0);

    // random lengths, so the stop and the return fall at every phase of both clocks
    for (int trial = 0; trial < 60; trial++) begin
      length = 30_000.0 + $itor($urandom() % 3_000_000);
      stop_and_measure(length, NOMINAL_PS, 0.0, $sformatf("random stop %0d", trial));
      #(2_000_000 + $urandom() % 5_000_000);
    end

    // A full queue of release reports in the read-out holds the release back
    // well past its armed cycle, and the advance still covers the outage.
    release_full = 1'b1;
    fork
      stop_and_measure(3_000_000.0, NOMINAL_PS, 0.0, "stop while the release reports are full");
      begin
        #(43_000_000);
        check(held && !releasing, "no release while the release reports are full");
        release_full = 1'b0;
      end
    join
    #(20_000_000);

    // LONE RESETS
    // A sample-domain reset during a hold ends it: the count restarts from
    // zero and no report is made.
    begin
      int losses, sequence_before;
      losses          = loss_count;
      sequence_before = report_sequence;
      stop_begun      = 0;
      stop_ps         = 3_000_000.0;
      wait (stop_begun);
      #(1_000_000);
      check(held && hold_request, "hold set before the lone sample-domain reset");
      lone_smp = 1'b1;
      #(300_000);
      lone_smp = 1'b0;
      #(30_000_000);
      check(!held && !hold_request && monitor.state == 0, "lone sample-domain reset ends the hold");
      check(report_sequence == sequence_before, "no report after a hold ended by a reset");
      check(loss_count == losses + 1, "one loss for the stop, none for the reset");
      check(smp_count < 48'd10000, $sformatf("count %0d restarted from zero", smp_count));

      // a lone sample-domain reset while the clock runs is no loss
      lone_smp = 1'b1;
      #(300_000);
      lone_smp = 1'b0;
      #(30_000_000);
      check(loss_count == losses + 1, "no loss from a lone sample-domain reset on a running clock");

      // a lone clk_sys125 reset while the clock runs is no loss
      lone_sys125 = 1'b1;
      #(300_000);
      lone_sys125 = 1'b0;
      #(30_000_000);
      check(loss_count == 0 && !held, "no loss from a lone clk_sys125 reset on a running clock");
    end

    // A clk_sys125 reset during a hold keeps the sample domain held until the
    // monitor, running again, declares a new loss and releases it.
    begin
      int sequence_before;
      sequence_before = report_sequence;
      releasing       = 0;
      stop_begun      = 0;
      stop_ps         = 3_000_000.0;
      wait (stop_begun);
      #(1_000_000);
      lone_sys125 = 1'b1;
      #(300_000);
      lone_sys125 = 1'b0;
      #(1_000_000);
      check(held, "held on after a lone clk_sys125 reset during the hold");
      fork
        wait (releasing);
        #(100_000_000);
      join_any
      disable fork;
      check(releasing && report_sequence == 8'(sequence_before + 1) && loss_count == 1,
            $sformatf("released after a new loss (released %0d, losses %0d)", releasing, loss_count));
      #(10_000_000);
    end

    check(count_errors == 0, $sformatf("count steps by one between valid samples (%0d errors)", count_errors));
    check(tic_errors == 0, $sformatf("TIC on exactly the multiples of the period (%0d errors)", tic_errors));
    $display("worst detection %.1f ns after the last edge, worst advance error %.2f samples over %0d stops",
             worst_detect / 1000.0, worst_error, errors.size());
    foreach (errors[k]) error_sum += errors[k];
    $display("mean advance error %.3f samples", error_sum / errors.size());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

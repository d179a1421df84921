// Sample-domain side of the clock-loss hold: hold flag, release on held cycles, target count and report.
module sample_hold (
    input  logic        clk_smp,
    input  logic        rst_smp,          // the sample domain's reset
    input  logic        rst_report,       // system reset

    input  logic        hold_request,     // clk_sys125, sets the hold asynchronously
    input  logic [31:0] elapsed_gray,     // clk_sys125, outage in samples
    input  logic [47:0] held_base,        // clk_sys125, held from the loss on

    input  logic        frozen,           // the counter block is frozen this cycle
    input  logic        step_exact,       // its last step reached the target
    input  logic        release_full,     // the read-out takes no further release report
    input  logic [31:0] smp_count,
    input  logic [31:0] next_count,

    output logic        held,
    output logic        catch_up,
    output logic [47:0] target,

    output logic [31:0] report_frozen,    // V, the last valid count before the hold
    output logic [31:0] report_advance,   // R - V - 1
    output logic [23:0] report_held,      // samples marked invalid
    output logic [7:0]  report_sequence
);

  localparam logic [23:0] RELEASE_DELAY = 24'd32;

  // HOLD FLAG AND SYNCHRONIZER
  // The request sets the flag and both stages at once, without a clock, so
  // the first edge back already finds them set. The release of the request
  // passes the two stages.
  (* async_reg = "true" *) logic hold_meta;
  (* async_reg = "true" *) logic hold_sync;
  logic                          held_flag, armed, release_now;

  always_ff @(posedge clk_smp or posedge hold_request) begin
    if (hold_request) begin
      hold_meta <= 1'b1;
      hold_sync <= 1'b1;
    end else begin
      hold_meta <= 1'b0;
      hold_sync <= hold_meta;
    end
  end

  always_ff @(posedge clk_smp or posedge hold_request) begin
    if (hold_request)                held_flag <= 1'b1;
    else if (rst_smp || release_now) held_flag <= 1'b0;
  end

  // The flag has no reset of its own, so the domain reset masks it until the
  // first edge has cleared it.
  assign held = held_flag && !rst_smp;

  // REQUEST SEEN
  // The count at the loss is read only after the request has passed a plain
  // synchronizer, so it has settled by then. Seen stays set to the release.
  logic request_sync, request_seen;

  sync_bit seen_stage (.clk(clk_smp), .rst(rst_smp), .d(hold_request), .q(request_sync));

  always_ff @(posedge clk_smp) begin
    if (rst_smp || !held)  request_seen <= 1'b0;
    else if (request_sync) request_seen <= 1'b1;
  end

  assign catch_up = held && request_seen;

  // OUTAGE AND TARGET
  (* async_reg = "true" *) logic [31:0] elapsed_meta;
  (* async_reg = "true" *) logic [31:0] elapsed_sync;
  logic [31:0] elapsed_binary, elapsed;

  always_ff @(posedge clk_smp) begin
    elapsed_meta <= elapsed_gray;
    elapsed_sync <= elapsed_meta;
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_binary
    assign elapsed_binary[bit_index] = ^elapsed_sync[31:bit_index];
  end

  // The count at the loss is copied once it has settled, so the sum below
  // starts from a register of this domain.
  logic [47:0] base;

  always_ff @(posedge clk_smp) begin
    if (!request_seen) base <= held_base;
    elapsed <= elapsed_binary;
    target  <= base + 48'(elapsed);
  end

  // HELD CYCLES AND RELEASE
  logic [23:0] held_cycles, release_at;

  always_ff @(posedge clk_smp) begin
    if (rst_smp || (!held && !frozen)) held_cycles <= '0;
    else if (frozen && held_cycles != '1) held_cycles <= held_cycles + 24'd1;
  end

  always_ff @(posedge clk_smp or posedge hold_request) begin
    if (hold_request)          armed <= 1'b0;
    else if (rst_smp || !held) armed <= 1'b0;
    else if (!hold_sync)       armed <= 1'b1;
  end

  always_ff @(posedge clk_smp) begin
    if (!armed) release_at <= held_cycles + RELEASE_DELAY;
  end

  // A release waits while the read-out's queue of release reports is full.
  assign release_now = held && armed && held_cycles >= release_at && step_exact && !release_full;

  // REPORT
  // Taken on the last frozen edge after the release, when the next count is
  // the target and the frozen count is still V.
  always_ff @(posedge clk_smp or posedge rst_report) begin
    if (rst_report) begin
      report_frozen   <= '0;
      report_advance  <= '0;
      report_held     <= '0;
      report_sequence <= '0;
    end else if (frozen && !held && !rst_smp) begin
      report_frozen   <= smp_count;
      report_advance  <= next_count - smp_count - 32'd1;
      report_held     <= held_cycles + 24'd1;
      report_sequence <= report_sequence + 8'd1;
    end
  end

endmodule

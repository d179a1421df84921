// ADC lane capture, deskew, sample counter and TIC.
module capture (
    input  logic        clk_smp,
    input  logic        rst_smp,
    input  logic [3:0]  lane_pad,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0] lane_delay,     // per lane: [6:0] tap, [7] reserved, [9:8] slip
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [23:0] tic_period,
    input  logic        smp_hold,       // clock-loss hold flag, set asynchronously
    input  logic        catch_up,       // step the held count towards the target
    input  logic [47:0] catch_target,
    output logic [3:0]  smp_i,
    output logic [3:0]  smp_q,
    output logic        smp_tic,
    output logic        smp_valid,
    output logic [47:0] smp_count,
    output logic [47:0] next_count,
    output logic        frozen,
    output logic        step_exact
);

  // I/O CELLS
  localparam logic [6:0] START_TAP = 7'd39;   // the DELAYF's configured tap in lane_input

  logic [3:0] rise, fall;
  logic [3:0] delay_load_n, delay_move, delay_down;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_input io_cell (
        .pad          (lane_pad[lane]),
        .clk          (clk_smp),
        .delay_load_n (delay_load_n[lane]),
        .delay_move   (delay_move[lane]),
        .delay_down   (delay_down[lane]),
        .rise         (rise[lane]),
        .fall         (fall[lane])
    );
  end

  // DELAY TAP CONTROL
  // A new tap reloads the delay to its start tap and then steps it up or
  // down, two cycles a step. The applied tap resets to a value no register
  // can hold, so every lane reloads once after a reset and a move that the
  // reset cut short never leaves the delay away from its register.
  localparam logic [6:0] UNKNOWN_TAP = 7'h7F;

  for (genvar lane = 0; lane < 4; lane++) begin : g_tap
    logic [6:0] target, applied, steps;
    logic       moving;

    assign target = (lane_delay[10*lane +: 7] > 7'd63) ? 7'd63 : lane_delay[10*lane +: 7];

    always_ff @(posedge clk_smp or posedge rst_smp) begin
      if (rst_smp) begin
        applied             <= UNKNOWN_TAP;
        steps               <= '0;
        moving              <= 1'b0;
        delay_load_n[lane]  <= 1'b1;
        delay_move[lane]    <= 1'b0;
        delay_down[lane]    <= 1'b0;
      end else begin
        delay_load_n[lane] <= 1'b1;
        delay_move[lane]   <= 1'b0;
        if (!moving && target != applied) begin
          delay_load_n[lane] <= 1'b0;
          delay_down[lane]   <= target < START_TAP;
          applied            <= target;
          steps              <= (target < START_TAP) ? START_TAP - target : target - START_TAP;
          moving             <= 1'b1;
        end else if (moving) begin
          if (steps == '0) moving <= 1'b0;
          else if (!delay_move[lane]) begin
            delay_move[lane] <= 1'b1;
            steps            <= steps - 7'd1;
          end
        end
      end
    end
  end

  // WHOLE-SAMPLE SLIP
  logic [3:0] rise_slipped, fall_slipped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slip
    logic [3:0] rise_line, fall_line;
    logic [1:0] slip;

    assign slip = lane_delay[10*lane+8 +: 2];

    always_ff @(posedge clk_smp) begin
      rise_line <= {rise_line[2:0], rise[lane]};
      fall_line <= {fall_line[2:0], fall[lane]};
      rise_slipped[lane] <= rise_line[slip];
      fall_slipped[lane] <= fall_line[slip];
    end
  end

  // SAMPLE COUNTER AND TIC
  // The period is taken at the first sample and then after every TIC, so a
  // new period takes effect after the next TIC.
  logic [23:0] tic_phase, period, period_clamped;
  logic        started;

  assign period_clamped = (tic_period < 24'd1000) ? 24'd1000 : tic_period;

  // HOLD STEPPER
  // While held, the next count and TIC phase move towards the target, one
  // step in three cycles: read the distance, clip it at the next TIC
  // boundary, add it. A boundary passed this way fires no TIC.
  logic [1:0]  step_phase;
  logic [47:0] distance;
  logic [23:0] remaining, step;
  logic        step_wrap, step_hit;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) begin
      smp_i      <= '0;
      smp_q      <= '0;
      smp_tic    <= 1'b0;
      smp_valid  <= 1'b1;
      smp_count  <= '0;
      next_count <= '0;
      tic_phase  <= '0;
      period     <= 24'd120000;
      started    <= 1'b0;
      frozen     <= 1'b0;
      step_phase <= '0;
      step_exact <= 1'b0;
      distance   <= '0;
      remaining  <= '0;
      step       <= '0;
      step_wrap  <= 1'b0;
      step_hit   <= 1'b0;
    end else begin
      smp_i  <= rise_slipped;
      smp_q  <= fall_slipped;
      frozen <= smp_hold;

      // The hold reaches the counter through frozen, one register, so no
      // counter bit ever sees the flag change inside a cycle.
      if (!frozen) begin
        smp_valid  <= 1'b1;
        smp_tic    <= (tic_phase == '0);
        smp_count  <= next_count;
        next_count <= next_count + 48'd1;
        started    <= 1'b1;
        if (!started) period <= period_clamped;
        if (started && tic_phase == period - 24'd1) begin
          tic_phase <= '0;
          period    <= period_clamped;
        end else begin
          tic_phase <= tic_phase + 24'd1;
        end
        step_phase <= '0;
        step_exact <= 1'b0;
      end else begin
        smp_valid <= 1'b0;
        smp_tic   <= 1'b0;
        if (!catch_up) begin
          step_phase <= '0;
          step_exact <= 1'b0;
        end else begin
          case (step_phase)
            2'd0: begin
              distance   <= catch_target - next_count;
              remaining  <= period - tic_phase;
              step_exact <= 1'b0;
              step_phase <= 2'd1;
            end
            2'd1: begin
              if (distance[47] || distance == '0) begin
                step      <= '0;
                step_wrap <= 1'b0;
                step_hit  <= !distance[47];
              end else if (distance[47:24] == '0 && distance[23:0] < remaining) begin
                step      <= distance[23:0];
                step_wrap <= 1'b0;
                step_hit  <= 1'b1;
              end else begin
                step      <= remaining;
                step_wrap <= 1'b1;
                step_hit  <= 1'b0;
              end
              step_phase <= 2'd2;
            end
            default: begin
              next_count <= next_count + 48'(step);
              if (step_wrap) begin
                tic_phase <= '0;
                period    <= period_clamped;
              end else begin
                tic_phase <= tic_phase + step;
              end
              step_exact <= step_hit;
              step_phase <= 2'd0;
            end
          endcase
        end
      end
    end
  end

endmodule

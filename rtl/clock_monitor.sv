// Sample-clock presence and range check in clk_sys125.
module clock_monitor (
    input  logic clk_smp,
    input  logic rst_smp,      // system reset only, never the sample domain's own
    input  logic clk_sys125,
    input  logic rst_sys125,
    output logic clock_good,   // four windows in range in a row
    output logic clock_lost    // two empty windows in a row
);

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

  // 1 US WINDOWS
  // 120 MHz gives 15 rising toggle edges per 125 ticks; 13..17 is in range.
  logic [6:0] tick;
  logic [4:0] edges;
  logic [2:0] good_run;
  logic [1:0] empty_run;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      tick       <= '0;
      edges      <= '0;
      good_run   <= '0;
      empty_run  <= '0;
      clock_good <= 1'b0;
      clock_lost <= 1'b0;
    end else begin
      if (tick == 7'd124) begin
        tick  <= '0;
        edges <= {4'd0, toggle_sync[2] & ~toggle_sync[1]};
        if (edges >= 5'd13 && edges <= 5'd17) begin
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

endmodule

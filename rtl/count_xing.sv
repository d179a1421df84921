// Gray-coded crossing of the 48-bit sample counter into clk_sys125.
module count_xing (
    input  logic        clk_smp,
    input  logic        rst_smp,
    input  logic [47:0] smp_count,

    input  logic        clk_sys125,
    input  logic        rst_sys125,
    output logic [47:0] count,        // binary, three ticks behind the Gray register
    output logic        changed       // count differs from the previous tick's
);

  // GRAY REGISTER
  // The Gray bits leave a register of their own so that one increment changes
  // exactly one wire. A jump of the counter (the clock-loss advance) changes
  // several at once, and the synchronized value is then unreliable for one tick.
  logic [47:0] gray;

  always_ff @(posedge clk_smp or posedge rst_smp) begin
    if (rst_smp) gray <= '0;
    else         gray <= smp_count ^ (smp_count >> 1);
  end

  // SYNCHRONIZER
  (* async_reg = "true" *) logic [47:0] gray_meta;
  (* async_reg = "true" *) logic [47:0] gray_sync;

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      gray_meta <= '0;
      gray_sync <= '0;
    end else begin
      gray_meta <= gray;
      gray_sync <= gray_meta;
    end
  end

  // GRAY TO BINARY
  logic [47:0] binary;

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_binary
    assign binary[bit_index] = ^gray_sync[47:bit_index];
  end

  always_ff @(posedge clk_sys125 or posedge rst_sys125) begin
    if (rst_sys125) begin
      count   <= '0;
      changed <= 1'b0;
    end else begin
      count   <= binary;
      changed <= binary != count;
    end
  end

endmodule

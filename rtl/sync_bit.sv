// Two-flop synchronizer for one level signal entering the clock domain of clk.
module sync_bit #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

  // ASYNC_REG: keep both stages in one slice and never retime or merge them,
  // because the first stage is expected to go metastable.
  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic stable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule

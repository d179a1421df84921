// Reset synchronizer: asynchronous assertion, release on the third clock edge.
module reset_sync (
    input  logic clk,
    input  logic reset_in,     // active high, any domain
    output logic reset_out
);

  logic [2:0] stages;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) stages <= '1;
    else          stages <= {stages[1:0], 1'b0};
  end

  assign reset_out = stages[2];

endmodule

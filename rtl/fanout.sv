// Registered fan-out of one source word to regional copies and then to one copy per leaf.
module fanout #(
    parameter int WIDTH      = 8,
    parameter int LEAVES     = 24,
    parameter int REGIONS    = 5,
    parameter bit LEAF_STAGE = 1'b1   // 0: leaves take the regional copy directly
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] source,
    output logic [WIDTH-1:0] leaf [LEAVES]
);

  // Every copy is its own variable and carries keep, so synthesis never
  // merges the identical registers back into one, which would undo the
  // tree. Copies written as elements of one array are merged all the same.

  // REGIONAL COPIES
  logic [WIDTH-1:0] regional [REGIONS];

  for (genvar r = 0; r < REGIONS; r++) begin : regions
    logic [WIDTH-1:0] copy;

    (* keep *)
    always_ff @(posedge clk) copy <= source;

    assign regional[r] = copy;
  end

  // LEAF COPIES
  for (genvar n = 0; n < LEAVES; n++) begin : leaves
    localparam int REGION = n * REGIONS / LEAVES;

    if (LEAF_STAGE) begin : registered
      logic [WIDTH-1:0] copy;

      (* keep *)
      always_ff @(posedge clk) copy <= regional[REGION];

      assign leaf[n] = copy;
    end else begin : direct
      assign leaf[n] = regional[REGION];
    end
  end

endmodule

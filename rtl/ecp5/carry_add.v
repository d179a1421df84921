// Adder on a chain of CCU2C cells whose LUTs also form each bit's operand from three inputs.
module carry_add #(
    parameter integer WIDTH = 8,
    // Propagate of bit inputs {d, c, b, a}. The carry cell takes its generate
    // from INIT[3:0] as a function of a and b, so INIT[3:0] must read a,
    // which holds whenever the operand is zero for c = d = 0.
    parameter [15:0]  INIT  = 16'h596A
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] sum,
    output wire             carry
);

`ifdef CARRY_WORD_MODEL
  // Simulation only: the chain is an adder of a and the operand that the LUT
  // forms, because the generate reads a (see INIT above). One word-wide add
  // simulates several times faster than the cells.
  wire [WIDTH-1:0] operand;

  genvar k;
  generate
    for (k = 0; k < WIDTH; k = k + 1) begin : operand_bits
      assign operand[k] = INIT[{d[k], c[k], b[k], a[k]}] ^ a[k];
    end
  endgenerate

  assign {carry, sum} = {1'b0, a} + {1'b0, operand};
`else
  localparam integer CELLS = (WIDTH + 1) / 2;

  wire [2*CELLS-1:0] a_wide, b_wide, c_wide, d_wide, sum_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [CELLS:0]     chain;           // the top carry is unused for an odd width
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain[0] = 1'b0;
  assign a_wide[WIDTH-1:0] = a;
  assign b_wide[WIDTH-1:0] = b;
  assign c_wide[WIDTH-1:0] = c;
  assign d_wide[WIDTH-1:0] = d;

  genvar n;
  generate
    for (n = 0; n < CELLS; n = n + 1) begin : cells
      CCU2C #(
          .INIT0     (INIT),
          .INIT1     (INIT),
          .INJECT1_0 ("NO"),
          .INJECT1_1 ("NO")
      ) carry_cell (
          .CIN  (chain[n]),
          .A0   (a_wide[2*n]),
          .B0   (b_wide[2*n]),
          .C0   (c_wide[2*n]),
          .D0   (d_wide[2*n]),
          .A1   (a_wide[2*n+1]),
          .B1   (b_wide[2*n+1]),
          .C1   (c_wide[2*n+1]),
          .D1   (d_wide[2*n+1]),
          .S0   (sum_wide[2*n]),
          .S1   (sum_wide[2*n+1]),
          .COUT (chain[n+1])
      );
    end
  endgenerate

  // An odd width leaves a spare half with zero inputs, whose sum is the carry.
  assign sum = sum_wide[WIDTH-1:0];
  generate
    if (WIDTH % 2 == 1) begin : odd
      assign a_wide[WIDTH] = 1'b0;
      assign b_wide[WIDTH] = 1'b0;
      assign c_wide[WIDTH] = 1'b0;
      assign d_wide[WIDTH] = 1'b0;
      assign carry = sum_wide[WIDTH];
    end else begin : even
      assign carry = chain[CELLS];
    end
  endgenerate
`endif

endmodule

// Candidate-mask search over a pilot's secondary code, four chips per cycle.
module loop_secondary (
    input  logic        clk,
    input  logic [2:0]  operation,
    input  logic [31:0] data,            // state RAM word
    input  logic [6:0]  length,          // M
    input  logic [6:0]  index,           // chip index for the chip output
    input  logic        transition,
    input  logic        mask_valid,      // 0 = every candidate still open
    output logic [31:0] mask_word,       // new mask word after eight steps
    output logic        none_left,
    output logic        one_left,
    output logic [6:0]  found,
    output logic        chip             // chip at the index, combinational
);

  // OPERATIONS
  localparam logic [2:0] OP_LAST_CHIP = 3'd1;   // chip M-1 of the code
  localparam logic [2:0] OP_LAST_MASK = 3'd2;   // candidate M-1, restarts the search
  localparam logic [2:0] OP_CODE      = 3'd3;   // code word
  localparam logic [2:0] OP_MASK      = 3'd4;   // old mask word
  localparam logic [2:0] OP_STEP      = 3'd5;   // four candidates

  logic [6:0] last;
  logic [4:0] select;
  assign last   = length - 7'd1;
  assign select = (operation == OP_LAST_CHIP || operation == OP_LAST_MASK) ? last[4:0] : index[4:0];
  assign chip   = data[select];

  logic unused_high;
  assign unused_high = ^{last[6:5], index[6:5]};

  // CANDIDATES i = position .. position+3
  // Each is the candidate i-1 of the old mask, kept when the code changes
  // between chips i-1 and i exactly when the prompt changed sign.
  logic [31:0] code, mask;
  logic        code_carry, mask_carry;   // chip and candidate i-1 of the lowest i
  logic [6:0]  position;
  logic [1:0]  count;                    // 0, 1 or more candidates
  logic [3:0]  previous_code, previous_mask, limit, fresh;
  logic [7:0]  remaining;
  logic [2:0]  ones;

  assign previous_code = {code[2:0], code_carry};
  assign previous_mask = {mask[2:0], mask_carry};
  assign remaining     = {1'b0, length} - {1'b0, position};
  always_comb begin
    for (int j = 0; j < 4; j++) limit[j] = !remaining[7] && remaining > 8'(j);
  end
  assign fresh = previous_mask & ~(code[3:0] ^ previous_code ^ {4{transition}}) & limit;
  assign ones  = 3'(fresh[0]) + 3'(fresh[1]) + 3'(fresh[2]) + 3'(fresh[3]);

  assign none_left = (count == 2'd0);
  assign one_left  = (count == 2'd1);

  always_ff @(posedge clk) begin
    case (operation)
      OP_LAST_CHIP: code_carry <= chip;
      OP_LAST_MASK: begin
        mask_carry <= mask_valid ? chip : 1'b1;
        count      <= 2'd0;
        position   <= 7'd0;
      end
      OP_CODE: code <= data;
      OP_MASK: mask <= mask_valid ? data : 32'hFFFF_FFFF;
      OP_STEP: begin
        code       <= code >> 4;
        mask       <= mask >> 4;
        code_carry <= code[3];
        mask_carry <= mask[3];
        mask_word  <= {fresh, mask_word[31:4]};
        position   <= position + 7'd4;
        if (ones != 3'd0) begin
          if (count == 2'd0 && ones == 3'd1) begin
            count <= 2'd1;
            found <= position | {5'd0, fresh[2] | fresh[3], fresh[1] | fresh[3]};
          end else begin
            count <= 2'd2;
          end
        end
      end
      default: ;
    endcase
  end

endmodule

// Search front end: bin oscillators, carrier and subcarrier wipe-off, half-chip sums and requantized pairs.
module search_front (
    input  logic        clk,
    input  logic        rst,

    input  logic [3:0]  sample_i,
    input  logic [3:0]  sample_q,
    input  logic        sample_valid,
    input  logic [47:0] sample_count,

    input  logic        begin_sweep,        // this sample is the first of bin 0
    input  logic        halt,               // stop at once (stop command, detection)
    input  logic [31:0] next_carr_word,     // words of the next bin to start
    input  logic [31:0] next_code_word,
    input  logic [26:0] final_half,         // last half chip of the bin
    input  logic        switch_armed,
    input  logic        last_bin,           // no bin follows: stop at the switch
    input  logic [3:0]  pair_shift,

    output logic        switched,           // a new bin started, or the last one ended
    output logic        active,

    output logic        pair_valid,
    output logic [26:0] pair_half,          // half chip whose first sample completed the pair
    output logic        pair_first,         // pair 0 of a bin, completed at half chip 2
    output logic [47:0] pair_count,         // count of that sample
    output logic [11:0] pair_level          // 3 bits per row
);

  // OSCILLATORS
  logic [31:0] carr_word, code_word;
  logic [31:0] theta, fraction;
  logic        chip_odd;
  logic [26:0] half;
  logic        at_switch, switch_ready;

  logic        take, restart, regular_boundary, switch_now;
  logic [31:0] fraction_use, theta_sum;
  logic [5:0]  carrier_index_use;
  logic        chip_odd_use;
  logic [32:0] fraction_sum;

  // The compare is registered. It may lag half by a cycle, because
  // boundaries are at least five samples apart. The restart takes a copy
  // that also holds the running and not-last-bin terms, so it is one LUT from
  // flip-flops. Those terms change only at a halt, when no sample is taken,
  // or two cycles after a bin starts.
  always_ff @(posedge clk) begin
    at_switch    <= switch_armed && half == final_half;
    switch_ready <= switch_armed && half == final_half && active && !last_bin;
  end

  assign take        = sample_valid && (active || begin_sweep) && !halt;
  assign switch_now  = active && regular_boundary && at_switch;
  assign restart     = begin_sweep || (regular_boundary && switch_ready);

  assign carrier_index_use = restart ? 6'd0 : theta[31:26];
  assign fraction_use      = restart ? 32'd0 : fraction;
  assign chip_odd_use      = restart ? 1'b0 : chip_odd;

  // A restart loads the new bin's words, which is its first step from zero,
  // so the adders start from flip-flops and the restart selects after them.
  assign theta_sum    = theta + carr_word;
  assign fraction_sum = {1'b0, fraction} + {1'b0, code_word};

  logic [26:0] half_now;
  assign half_now = restart ? 27'd0 : half + 27'(regular_boundary);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active   <= 1'b0;
      switched <= 1'b0;
    end else begin
      switched <= take && switch_now;
      if (halt)                          active <= 1'b0;
      else if (begin_sweep && sample_valid) active <= 1'b1;
      else if (take && switch_now && last_bin) active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !(switch_now && last_bin)) begin
      theta     <= restart ? next_carr_word : theta_sum;
      fraction  <= restart ? next_code_word : fraction_sum[31:0];
      chip_odd  <= !restart && (chip_odd ^ fraction_sum[32]);
      // the next sample crosses a half chip when its top fraction bit flips
      regular_boundary <= restart ? next_code_word[31] : fraction_sum[31] ^ fraction[31];
      if (restart) begin
        carr_word <= next_carr_word;
        code_word <= next_code_word;
      end
      half      <= half_now;
    end
  end

  // STAGE 1: STATE OF THE SAMPLE
  logic        valid1, boundary1;
  logic [26:0] half1;
  logic [5:0]  carrier_index1;
  logic [31:0] fraction1;
  logic        chip_odd1;
  logic [3:0]  code_i1, code_q1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid1 <= 1'b0;
    else     valid1 <= take && !(switch_now && last_bin);
  end

  always_ff @(posedge clk) begin
    boundary1      <= restart || regular_boundary;
    half1          <= half_now;
    carrier_index1 <= carrier_index_use;
    fraction1      <= fraction_use;
    chip_odd1      <= chip_odd_use;
    code_i1        <= sample_i;
    code_q1        <= sample_q;
  end

  // Counts of the last four half-chip starts, read back when the pair
  // leaves the pipeline. The count is written from stage 1, so the write
  // enable starts from flip-flops.
  logic [47:0] boundary_count [4];
  logic [47:0] count1;

  always_ff @(posedge clk) count1 <= sample_count;

  always_ff @(posedge clk) begin
    if (valid1 && boundary1) boundary_count[half1[1:0]] <= count1;
  end

  // STAGE 2: TABLES AND SUBCARRIER INDEX
  logic        valid2, boundary2;
  logic [26:0] half2;
  logic signed [5:0] cos2, sin2;
  logic signed [4:0] level_i2, level_q2;
  logic [2:0]  sub_index2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] triple;              // only bits 32:30 reach the subcarrier index
  /* verilator lint_on UNUSEDSIGNAL */

  assign triple = {2'b00, fraction1} + {1'b0, fraction1, 1'b0};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid2 <= 1'b0;
    else     valid2 <= valid1;
  end

  always_ff @(posedge clk) begin
    boundary2  <= boundary1;
    half2      <= half1;
    cos2       <= carrier_cos(carrier_index1);
    sin2       <= carrier_sin(carrier_index1);
    level_i2   <= 5'(signed'({1'b0, code_i1, 1'b0})) - 5'sd15;
    level_q2   <= 5'(signed'({1'b0, code_q1, 1'b0})) - 5'sd15;
    sub_index2 <= triple[32:30] + {chip_odd1, 2'b00};
  end

  // STAGE 3 TO 4: CARRIER PRODUCTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product_ic, product_qs, product_qc, product_is;   // 11 bits hold every product
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] wide_i, wide_q, wide_cos, wide_sin;

  assign wide_i   = 18'(level_i2);
  assign wide_q   = 18'(level_q2);
  assign wide_cos = 18'(cos2);
  assign wide_sin = 18'(sin2);

  multiplier multiply_ic (.clk(clk), .enable(1'b1), .a(wide_i), .b(wide_cos), .product(product_ic));
  multiplier multiply_qs (.clk(clk), .enable(1'b1), .a(wide_q), .b(wide_sin), .product(product_qs));
  multiplier multiply_qc (.clk(clk), .enable(1'b1), .a(wide_q), .b(wide_cos), .product(product_qc));
  multiplier multiply_is (.clk(clk), .enable(1'b1), .a(wide_i), .b(wide_sin), .product(product_is));

  logic        valid3, valid4, boundary3, boundary4;
  logic [26:0] half3, half4;
  logic [2:0]  sub_index3, sub_index4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) {valid3, valid4} <= '0;
    else     {valid3, valid4} <= {valid2, valid3};
  end

  always_ff @(posedge clk) begin
    {boundary3, boundary4}   <= {boundary2, boundary3};
    {half3, half4}           <= {half2, half3};
    {sub_index3, sub_index4} <= {sub_index2, sub_index3};
  end

  // STAGE 5: CARRIER WIPE-OFF
  logic        valid5, boundary5;
  logic [26:0] half5;
  logic [2:0]  sub_index5;
  logic signed [7:0] bi5, bq5;
  logic signed [10:0] sum_i, sum_q;

  assign sum_i = 11'(signed'(product_ic[10:0])) + 11'(signed'(product_qs[10:0])) + 11'sd4;
  assign sum_q = 11'(signed'(product_qc[10:0])) - 11'(signed'(product_is[10:0])) + 11'sd4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid5 <= 1'b0;
    else     valid5 <= valid4;
  end

  always_ff @(posedge clk) begin
    boundary5  <= boundary4;
    half5      <= half4;
    sub_index5 <= sub_index4;
    bi5        <= 8'(sum_i >>> 3);
    bq5        <= 8'(sum_q >>> 3);
  end

  // STAGE 6: SUBCARRIER PRODUCTS
  logic        valid6, boundary6;
  logic [26:0] half6;
  logic signed [9:0] product6 [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid6 <= 1'b0;
    else     valid6 <= valid5;
  end

  always_ff @(posedge clk) begin
    boundary6   <= boundary5;
    half6       <= half5;
    product6[0] <= scale(bi5, sub_cos(sub_index5));
    product6[1] <= scale(bq5, sub_cos(sub_index5));
    product6[2] <= scale(bi5, sub_sin(sub_index5));
    product6[3] <= scale(bq5, sub_sin(sub_index5));
  end

  // STAGE 7: HALF-CHIP SUMS AND PAIRS
  logic signed [16:0] half_sum [4];
  logic signed [16:0] previous_sum [4];
  logic signed [17:0] pair7 [4];
  logic        valid7;
  logic [26:0] half7;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid7 <= 1'b0;
    else     valid7 <= valid6 && boundary6 && |half6[26:1];
  end

  // A boundary starts the sum afresh. The carry cells' own LUTs drop the old
  // sum there, so no gate stands in front of the adder.
  logic [16:0] half_next [4];

  for (genvar row = 0; row < 4; row++) begin : half_adders
    /* verilator lint_off UNUSEDSIGNAL */
    logic carry;                          // a half-chip sum fits 17 bits
    /* verilator lint_on UNUSEDSIGNAL */

    choose_adder_17 adder (
        .a     (17'(product6[row])),
        .b     ({17{boundary6}}),
        .c     (17'd0),
        .d     (half_sum[row]),
        .sum   (half_next[row]),
        .carry (carry)
    );
  end

  always_ff @(posedge clk) begin
    if (valid6) begin
      for (int row = 0; row < 4; row++) begin
        half_sum[row] <= half_next[row];
        if (boundary6) begin
          pair7[row]        <= 18'(previous_sum[row]) + 18'(half_sum[row]);
          previous_sum[row] <= half_sum[row];
        end
      end
    end
    half7 <= half6;
  end

  // STAGE 8 TO 9: REQUANTIZATION
  // P >>> PAIR_SHIFT lies within -4..3 exactly when the bits of P from
  // PAIR_SHIFT + 2 upwards all equal its sign, so only three bits of the
  // shift and that test are built. The mask of those bits is registered,
  // because PAIR_SHIFT changes only at a start, 64 samples or more before the
  // first pair.
  logic        valid8;
  logic [26:0] half8;
  logic [16:0] upper;                 // bit positions at and above PAIR_SHIFT + 2
  logic [2:0]  low8 [4];
  logic [3:0]  over8, sign8;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 17; b++) upper[b] <= 5'(b) >= 5'(pair_shift) + 5'd2;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid8     <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      valid8     <= valid7 && !halt;
      pair_valid <= valid8 && !halt;
    end
  end

  always_ff @(posedge clk) begin
    half8 <= half7;
    for (int row = 0; row < 4; row++) begin
      low8[row]  <= 3'(pair7[row] >>> pair_shift);
      over8[row] <= |((pair7[row][16:0] ^ {17{pair7[row][17]}}) & upper);
      sign8[row] <= pair7[row][17];
    end
    pair_half  <= half8;
    pair_first <= half8 == 27'd2;
    pair_count <= boundary_count[half8[1:0]];
    for (int row = 0; row < 4; row++) begin
      if (over8[row]) pair_level[3 * row +: 3] <= sign8[row] ? 3'b100 : 3'b011;
      else            pair_level[3 * row +: 3] <= low8[row];
    end
  end

  // TABLES
  // Carrier table of the channel, round(31 cos(2 pi (k + 0.5) / 64)) and the sine.
  function automatic logic signed [5:0] carrier_cos(input logic [5:0] index);
    case (index)
      6'd0: return 6'sd31;
      6'd1: return 6'sd31;
      6'd2: return 6'sd30;
      6'd3: return 6'sd29;
      6'd4: return 6'sd28;
      6'd5: return 6'sd27;
      6'd6: return 6'sd25;
      6'd7: return 6'sd23;
      6'd8: return 6'sd21;
      6'd9: return 6'sd18;
      6'd10: return 6'sd16;
      6'd11: return 6'sd13;
      6'd12: return 6'sd10;
      6'd13: return 6'sd8;
      6'd14: return 6'sd5;
      6'd15: return 6'sd2;
      6'd16: return -6'sd2;
      6'd17: return -6'sd5;
      6'd18: return -6'sd8;
      6'd19: return -6'sd10;
      6'd20: return -6'sd13;
      6'd21: return -6'sd16;
      6'd22: return -6'sd18;
      6'd23: return -6'sd21;
      6'd24: return -6'sd23;
      6'd25: return -6'sd25;
      6'd26: return -6'sd27;
      6'd27: return -6'sd28;
      6'd28: return -6'sd29;
      6'd29: return -6'sd30;
      6'd30: return -6'sd31;
      6'd31: return -6'sd31;
      6'd32: return -6'sd31;
      6'd33: return -6'sd31;
      6'd34: return -6'sd30;
      6'd35: return -6'sd29;
      6'd36: return -6'sd28;
      6'd37: return -6'sd27;
      6'd38: return -6'sd25;
      6'd39: return -6'sd23;
      6'd40: return -6'sd21;
      6'd41: return -6'sd18;
      6'd42: return -6'sd16;
      6'd43: return -6'sd13;
      6'd44: return -6'sd10;
      6'd45: return -6'sd8;
      6'd46: return -6'sd5;
      6'd47: return -6'sd2;
      6'd48: return 6'sd2;
      6'd49: return 6'sd5;
      6'd50: return 6'sd8;
      6'd51: return 6'sd10;
      6'd52: return 6'sd13;
      6'd53: return 6'sd16;
      6'd54: return 6'sd18;
      6'd55: return 6'sd21;
      6'd56: return 6'sd23;
      6'd57: return 6'sd25;
      6'd58: return 6'sd27;
      6'd59: return 6'sd28;
      6'd60: return 6'sd29;
      6'd61: return 6'sd30;
      6'd62: return 6'sd31;
      default: return 6'sd31;
    endcase
  endfunction

  function automatic logic signed [5:0] carrier_sin(input logic [5:0] index);
    case (index)
      6'd0: return 6'sd2;
      6'd1: return 6'sd5;
      6'd2: return 6'sd8;
      6'd3: return 6'sd10;
      6'd4: return 6'sd13;
      6'd5: return 6'sd16;
      6'd6: return 6'sd18;
      6'd7: return 6'sd21;
      6'd8: return 6'sd23;
      6'd9: return 6'sd25;
      6'd10: return 6'sd27;
      6'd11: return 6'sd28;
      6'd12: return 6'sd29;
      6'd13: return 6'sd30;
      6'd14: return 6'sd31;
      6'd15: return 6'sd31;
      6'd16: return 6'sd31;
      6'd17: return 6'sd31;
      6'd18: return 6'sd30;
      6'd19: return 6'sd29;
      6'd20: return 6'sd28;
      6'd21: return 6'sd27;
      6'd22: return 6'sd25;
      6'd23: return 6'sd23;
      6'd24: return 6'sd21;
      6'd25: return 6'sd18;
      6'd26: return 6'sd16;
      6'd27: return 6'sd13;
      6'd28: return 6'sd10;
      6'd29: return 6'sd8;
      6'd30: return 6'sd5;
      6'd31: return 6'sd2;
      6'd32: return -6'sd2;
      6'd33: return -6'sd5;
      6'd34: return -6'sd8;
      6'd35: return -6'sd10;
      6'd36: return -6'sd13;
      6'd37: return -6'sd16;
      6'd38: return -6'sd18;
      6'd39: return -6'sd21;
      6'd40: return -6'sd23;
      6'd41: return -6'sd25;
      6'd42: return -6'sd27;
      6'd43: return -6'sd28;
      6'd44: return -6'sd29;
      6'd45: return -6'sd30;
      6'd46: return -6'sd31;
      6'd47: return -6'sd31;
      6'd48: return -6'sd31;
      6'd49: return -6'sd31;
      6'd50: return -6'sd30;
      6'd51: return -6'sd29;
      6'd52: return -6'sd28;
      6'd53: return -6'sd27;
      6'd54: return -6'sd25;
      6'd55: return -6'sd23;
      6'd56: return -6'sd21;
      6'd57: return -6'sd18;
      6'd58: return -6'sd16;
      6'd59: return -6'sd13;
      6'd60: return -6'sd10;
      6'd61: return -6'sd8;
      6'd62: return -6'sd5;
      default: return -6'sd2;
    endcase
  endfunction

  function automatic logic signed [3:0] sub_cos(input logic [2:0] index);
    case (index)
      3'd0, 3'd7: return 4'sd5;
      3'd1, 3'd6: return 4'sd2;
      3'd2, 3'd5: return -4'sd2;
      default:    return -4'sd5;
    endcase
  endfunction

  function automatic logic signed [3:0] sub_sin(input logic [2:0] index);
    case (index)
      3'd1, 3'd2: return 4'sd5;
      3'd0, 3'd3: return 4'sd2;
      3'd4, 3'd7: return -4'sd2;
      default:    return -4'sd5;
    endcase
  endfunction

  function automatic logic signed [9:0] scale(input logic signed [7:0] value, input logic signed [3:0] factor);
    logic signed [9:0] wide;
    wide = 10'(value);
    case (factor)
      4'sd5:   return (wide <<< 2) + wide;
      4'sd2:   return wide <<< 1;
      -4'sd2:  return -(wide <<< 1);
      default: return -((wide <<< 2) + wide);
    endcase
  endfunction

endmodule

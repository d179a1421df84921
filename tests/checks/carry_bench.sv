// Random words through the carry-cell adders, printed for comparison.
module carry_bench;

  localparam int VECTORS = 4000;

  logic [32:0] a, b, c, d;
  wire  [32:0] sum_choose, sum_signed;
  wire         carry_choose, carry_signed;

  carry_add #(.WIDTH(33), .INIT(`CHOOSE_INIT)) choose (
      .a(a), .b(b), .c(c), .d(d), .sum(sum_choose), .carry(carry_choose));

  carry_add #(.WIDTH(29), .INIT(16'hA55A)) signed_sum (
      .a(a[28:0]), .b(b[28:0]), .c(c[28:0]), .d(d[28:0]), .sum(sum_signed[28:0]), .carry(carry_signed));

  assign sum_signed[32:29] = '0;

  initial begin
    for (int n = 0; n < VECTORS; n++) begin
      a = {$urandom, $urandom};
      b = {$urandom, $urandom};
      c = n % 3 == 0 ? '0 : {$urandom, $urandom};
      d = n % 5 == 0 ? '0 : {$urandom, $urandom};
      #1;
      $display("%09h %b %08h %b", sum_choose, carry_choose, sum_signed[28:0], carry_signed);
    end
    $finish;
  end

endmodule

// Sum a + (b ? c : d) of 10 bits on carry cells.
module choose_adder_10 (
    input  wire [9:0]  a,
    input  wire [9:0]  b,
    input  wire [9:0]  c,
    input  wire [9:0]  d,
    output wire [9:0]  sum,
    output wire        carry
);

  carry_add #(.WIDTH(10), .INIT(16'h596A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

// Sum a + (b ? c : d) of 15 bits on carry cells.
module choose_adder_15 (
    input  wire [14:0] a,
    input  wire [14:0] b,
    input  wire [14:0] c,
    input  wire [14:0] d,
    output wire [14:0] sum,
    output wire        carry
);

  carry_add #(.WIDTH(15), .INIT(16'h596A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

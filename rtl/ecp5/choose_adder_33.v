// Sum a + (b ? c : d) of 33 bits on carry cells.
module choose_adder_33 (
    input  wire [32:0] a,
    input  wire [32:0] b,
    input  wire [32:0] c,
    input  wire [32:0] d,
    output wire [32:0] sum,
    output wire        carry
);

  carry_add #(.WIDTH(33), .INIT(16'h596A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

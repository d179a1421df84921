// Sum a + (c xor d) of 29 bits on carry cells.
module signed_adder_29 (
    input  wire [28:0] a,
    input  wire [28:0] b,
    input  wire [28:0] c,
    input  wire [28:0] d,
    output wire [28:0] sum,
    output wire        carry
);

  carry_add #(.WIDTH(29), .INIT(16'hA55A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

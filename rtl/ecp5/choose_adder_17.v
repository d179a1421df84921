// Sum a + (b ? c : d) of 17 bits on carry cells.
module choose_adder_17 (
    input  wire [16:0] a,
    input  wire [16:0] b,
    input  wire [16:0] c,
    input  wire [16:0] d,
    output wire [16:0] sum,
    output wire        carry
);

  carry_add #(.WIDTH(17), .INIT(16'h596A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

// Sum a + (b ? c : d) of 16 bits on carry cells.
module choose_adder_16 (
    input  wire [15:0] a,
    input  wire [15:0] b,
    input  wire [15:0] c,
    input  wire [15:0] d,
    output wire [15:0] sum,
    output wire        carry
);

  carry_add #(.WIDTH(16), .INIT(16'h596A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

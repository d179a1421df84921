// Sum a + (b ? c : d) of 32 bits on carry cells.
module choose_adder_32 (
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [31:0] c,
    input  wire [31:0] d,
    output wire [31:0] sum,
    output wire        carry
);

  carry_add #(.WIDTH(32), .INIT(16'h596A)) cells (.a(a), .b(b), .c(c), .d(d), .sum(sum), .carry(carry));

endmodule

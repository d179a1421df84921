// Two copies of a multiply-accumulate unit with a block RAM, for the floorplan check.
module accumulate_unit (
    input  logic        clk,
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic [31:0] y
);

  logic [15:0] a_reg, b_reg, read_data;
  logic [31:0] product, sum;
  logic [15:0] memory [1024];
  logic [9:0]  address;

  always_ff @(posedge clk) begin
    a_reg   <= a;
    b_reg   <= b;
    product <= a_reg * b_reg;
    sum     <= sum + product;
    address <= address + 10'd1;
    memory[address] <= a;
    read_data <= memory[address ^ 10'h155];
    y <= sum ^ {read_data, read_data};
  end

endmodule

module two_units (
    input  logic        clk,
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic [31:0] y0,
    output logic [31:0] y1
);

  accumulate_unit left_unit (.clk, .a, .b, .y(y0));
  accumulate_unit right_unit (.clk, .a(~b), .b(a ^ 16'h5a5a), .y(y1));

endmodule

// One code memory of 16,384 chips, written from the register bus and read by the code oscillator.
module code_ram
  import chorus_pkg::*;
(
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [13:0] write_address,
    input  logic        write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [13:0] read_address,
    output logic        read_data
);

  logic memory [CODE_DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_data <= memory[read_address];
  end

endmodule

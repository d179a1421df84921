// True dual-port block RAM with a registered read on each port.
module loop_ram #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 1024
) (
    input  logic                     clk,

    input  logic                     a_enable,
    input  logic                     a_write,
    input  logic [$clog2(DEPTH)-1:0] a_address,
    input  logic [WIDTH-1:0]         a_wdata,
    output logic [WIDTH-1:0]         a_q,

    input  logic                     b_enable,
    input  logic                     b_write,
    input  logic [$clog2(DEPTH)-1:0] b_address,
    input  logic [WIDTH-1:0]         b_wdata,
    output logic [WIDTH-1:0]         b_q
);

  // A read of a word that the other port writes in the same cycle returns
  // undefined data. The users never do this, and the attribute lets yosys map
  // two write ports onto DP16KD.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // Block RAM powers up cleared, and simulation starts from the same state.
  initial begin
    for (int i = 0; i < DEPTH; i++) memory[i] = '0;
  end

  // A read output holds its last value through writes and idle cycles. The
  // ports are written from separate processes so that neither has priority.
  always_ff @(posedge clk) begin
    if (a_enable) begin
      if (a_write) memory[a_address] <= a_wdata;
      else         a_q <= memory[a_address];
    end
  end

  always_ff @(posedge clk) begin
    if (b_enable) begin
      if (b_write) memory[b_address] <= b_wdata;
      else         b_q <= memory[b_address];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (a_enable && b_enable && a_address == b_address && (a_write || b_write))
      $error("loop_ram: both ports access word %0d with a write", a_address);
  end
`endif

endmodule

// TIC gate and release mark at the sample source of the channel array.
module tic_gate (
    input  logic clk,
    input  logic rst,
    input  logic smp_tic,
    input  logic smp_valid,
    input  logic tic_open,             // no TIC is owed
    input  logic tic_open_released,    // fewer than 16 TICs are owed
    output logic tic_passes,           // the TIC at the source now enters the sample tree
    output logic source_tic,
    output logic tic_lost,
    output logic source_release        // the first valid sample after invalid ones
);

  // A TIC passes while no TIC is owed, or after a release sample has come
  // since the last TIC that passed, which includes a TIC on that sample.
  logic valid_before, releasing, released;

  assign releasing  = smp_valid && !valid_before;
  assign tic_passes = smp_tic && smp_valid && (tic_open || (tic_open_released && (released || releasing)));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source_tic     <= 1'b0;
      tic_lost       <= 1'b0;
      source_release <= 1'b0;
      valid_before   <= 1'b1;
      released       <= 1'b0;
    end else begin
      source_tic     <= tic_passes;
      tic_lost       <= smp_tic && smp_valid && !tic_passes;
      source_release <= releasing;
      valid_before   <= smp_valid;
      if (tic_passes)     released <= 1'b0;
      else if (releasing) released <= 1'b1;
    end
  end

endmodule

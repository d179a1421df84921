// Unit testbench of the CORDIC: one (y, x, half-turn) triple per line in, one angle per line out.
module tb_loop_cordic;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        load_y = 1'b0, load_x = 1'b0, half_turn = 1'b0;
  logic [25:0] value = '0;
  logic        busy;
  logic [15:0] angle;

  always #8 clk = !clk;

  loop_cordic dut (
      .clk       (clk),
      .rst       (rst),
      .load_y    (load_y),
      .load_x    (load_x),
      .half_turn (half_turn),
      .value     (value),
      .busy      (busy),
      .angle     (angle)
  );

  initial begin
    string path, out_path;
    int    stimulus, out, code, cycles;
    int    y, x, half;

    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "no +out");
    stimulus = $fopen(path, "r");
    out      = $fopen(out_path, "w");
    repeat (2) @(negedge clk);
    rst = 1'b0;
    while (!$feof(stimulus)) begin
      code = $fscanf(stimulus, "%d %d %d", y, x, half);
      if (code != 3) break;
      @(negedge clk);
      load_y = 1'b1;
      value  = 26'(y);
      @(negedge clk);
      load_y    = 1'b0;
      load_x    = 1'b1;
      half_turn = half[0];
      value     = 26'(x);
      @(negedge clk);
      load_x = 1'b0;
      cycles = 1;
      while (busy) begin
        @(negedge clk);
        cycles++;
      end
      $fdisplay(out, "%0d %0d", $signed(angle), cycles);
    end
    $fclose(out);
    $finish;
  end

endmodule

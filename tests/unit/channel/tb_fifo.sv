`timescale 1ns / 1ps

// Dual-clock FIFO against a scoreboard: fill to full, random traffic, and a reset of each side in mid-traffic.
module tb_fifo;

  localparam int WIDTH      = 32;
  localparam int ADDR_WIDTH = 6;
  localparam int DEPTH      = 1 << ADDR_WIDTH;

  // CLOCKS
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  always #4.1667 wr_clk = ~wr_clk;
  always #8.0 rd_clk = ~rd_clk;

  // DEVICE UNDER TEST
  logic                 wr_rst = 1'b1, rd_rst = 1'b1;
  logic                 wr_en = 1'b0;
  logic [WIDTH-1:0]     wr_data = '0;
  logic                 wr_full;
  logic [ADDR_WIDTH:0]  wr_free;
  logic [WIDTH-1:0]     rd_data;
  logic                 rd_valid;
  logic                 rd_ready = 1'b0;

  async_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) dut (.*);

  // SCOREBOARD
  logic [WIDTH-1:0] expected [$];
  int errors = 0, words_read = 0, words_written = 0, full_seen = 0;
  int phase = 0;                // 0 fill, 1 random, 2 write reset, 3 read reset, 4 drain
  int read_percent = 0;
  int write_percent = 100;
  logic [WIDTH-1:0] next_word = 32'h1000_0000;

  // WRITE SIDE
  // Transfers are recorded on the clock edge that makes them; inputs change
  // on the falling edge.
  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      expected.push_back(wr_data);
      words_written++;
    end
  end

  always @(negedge wr_clk) begin
    if (wr_full && !dut.wr_reset) full_seen++;
    if (wr_full && wr_free > 1) begin
      $error("full with %0d words free", wr_free);
      errors++;
    end
    wr_en = !wr_rst && ($urandom_range(99) < write_percent);
    if (wr_en) begin
      wr_data   = next_word;
      next_word = next_word + 1;
    end
  end

  // READ SIDE
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        $error("read %08x from an empty FIFO", rd_data);
        errors++;
      end else begin
        if (rd_data != expected[0]) begin
          $error("read %08x, expected %08x", rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      words_read++;
    end
  end

  always @(negedge rd_clk) rd_ready = $urandom_range(99) < read_percent;

  // A reset on either side empties the FIFO; nothing written before it may come out.
  task automatic lone_reset(bit write_side);
    if (write_side) begin
      @(negedge wr_clk);
      wr_rst = 1'b1;
      expected.delete();
      repeat (16) @(negedge wr_clk);
      wr_rst = 1'b0;
    end else begin
      @(negedge rd_clk);
      rd_rst = 1'b1;
      expected.delete();
      repeat (16) @(negedge rd_clk);
      rd_rst = 1'b0;
    end
  endtask

  always @(posedge rd_clk) begin
    if ((wr_rst || rd_rst) && rd_valid && dut.rd_reset) begin
      $error("data valid while the read side is in reset");
      errors++;
    end
  end

  initial begin
    repeat (5) @(negedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;

    // fill with the reader stopped, then drain; two words wait in the read
    // side's registers on top of the memory
    write_percent = 100;
    read_percent  = 0;
    repeat (200) @(negedge rd_clk);
    if (expected.size() != DEPTH + 2) begin
      $error("filled to %0d words, expected %0d", expected.size(), DEPTH + 2);
      errors++;
    end
    read_percent = 100;
    repeat (200) @(negedge rd_clk);

    // random traffic both ways
    for (int round = 0; round < 40; round++) begin
      write_percent = $urandom_range(10, 100);
      read_percent  = $urandom_range(10, 100);
      repeat (500) @(negedge rd_clk);
    end

    // lone resets with the FIFO half full
    for (int round = 0; round < 6; round++) begin
      write_percent = 60;
      read_percent  = 20;
      repeat (100) @(negedge rd_clk);
      lone_reset(round % 2 == 0);
      write_percent = 50;
      read_percent  = 60;
      repeat (300) @(negedge rd_clk);
    end

    write_percent = 0;
    read_percent  = 100;
    repeat (300) @(negedge rd_clk);
    if (expected.size() != 0) begin
      $error("%0d words never came out", expected.size());
      errors++;
    end
    if (full_seen == 0) begin
      $error("the FIFO never reported full");
      errors++;
    end
    $display("%0d words written, %0d read", words_written, words_read);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule

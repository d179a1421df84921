`timescale 1ns / 1ps

// Update crossing through lone resets of either side, with the toggles at 1.
module tb_xing;

  import chorus_pkg::*;

  // CLOCKS
  logic clk_smp = 1'b0, clk_sys62 = 1'b0;
  always #4.1667 clk_smp = ~clk_smp;
  always #8.0 clk_sys62 = ~clk_sys62;

  // DEVICE UNDER TEST
  logic        rst_smp = 1'b1, rst_sys62 = 1'b1;
  upd_msg_t    upd_msg = '0;
  logic        upd_valid = 1'b0, upd_ready;
  logic [31:0] count = '0;
  logic        message_load, message_strobe;
  logic [2:0]  message_index, message_kind;
  logic [31:0] message_word;
  logic [4:0]  message_channel;
  logic [7:0]  message_target;

  update_xing dut (.*);

  always_ff @(posedge clk_smp) count <= rst_smp ? '0 : count + 32'd1;

  // RECEIVED MESSAGES
  int          strobes = 0, failures = 0;
  logic [31:0] words [8];
  logic [31:0] last_words [8];
  logic [2:0]  word_index;
  logic        word_due = 1'b0;

  always_ff @(posedge clk_smp) begin
    word_due   <= message_load;
    word_index <= message_index;
    if (word_due) words[word_index] <= message_word;
    if (message_strobe) begin
      strobes <= strobes + 1;
      for (int k = 0; k < 7; k++) last_words[k] <= words[k];
      last_words[7] <= message_word;
    end
  end

  // SENDING
  // The request is presented in the first cycle in which the crossing is
  // ready, so the first access after each reset is taken as well.
  task automatic send(input logic [31:0] carrier_word, input logic [31:0] subcarrier_word);
    @(negedge clk_sys62);
    while (!upd_ready) @(negedge clk_sys62);
    upd_msg        = '0;
    upd_msg.kind   = MSG_UPDATE;
    upd_msg.target = 8'd7;
    upd_msg.w_carr = carrier_word;
    upd_msg.w_sub  = subcarrier_word;
    upd_valid      = 1'b1;
    @(negedge clk_sys62);
    upd_valid = 1'b0;
  endtask

  task automatic expect_strobes(input int wanted, input string step);
    repeat (200) @(negedge clk_smp);
    if (strobes != wanted) begin
      $display("Error: %s, %0d messages out, %0d expected", step, strobes, wanted);
      failures++;
    end
  endtask

  task automatic expect_words(input logic [31:0] carrier_word, input logic [31:0] subcarrier_word,
                              input string step);
    if (last_words[0] != carrier_word || last_words[3] != subcarrier_word) begin
      $display("Error: %s, words %08x %08x, expected %08x %08x", step, last_words[0], last_words[3],
               carrier_word, subcarrier_word);
      failures++;
    end
  endtask

  initial begin
    repeat (8) @(negedge clk_sys62);
    rst_sys62 = 1'b0;
    repeat (8) @(negedge clk_smp);
    rst_smp = 1'b0;

    // one message leaves both toggles at 1
    send(32'h1111_0001, 32'h2222_0001);
    expect_strobes(1, "first message");
    expect_words(32'h1111_0001, 32'h2222_0001, "first message");

    // LONE clk_smp RESET
    @(negedge clk_smp) rst_smp = 1'b1;
    repeat (6) @(negedge clk_smp);
    rst_smp = 1'b0;
    expect_strobes(1, "after a lone clk_smp reset");
    send(32'h1111_0002, 32'h2222_0002);
    expect_strobes(2, "first message after the clk_smp reset");
    expect_words(32'h1111_0002, 32'h2222_0002, "first message after the clk_smp reset");

    // LONE clk_sys62 RESET
    send(32'h1111_0003, 32'h2222_0003);
    expect_strobes(3, "message before the clk_sys62 reset");
    @(negedge clk_sys62) rst_sys62 = 1'b1;
    repeat (4) @(negedge clk_sys62);
    rst_sys62 = 1'b0;
    expect_strobes(3, "after a lone clk_sys62 reset");
    send(32'h1111_0004, 32'h2222_0004);
    expect_strobes(4, "first message after the clk_sys62 reset");
    expect_words(32'h1111_0004, 32'h2222_0004, "first message after the clk_sys62 reset");

    // clk_sys62 RESET WHILE THE WORDS GO OUT
    send(32'h1111_0005, 32'h2222_0005);
    @(posedge message_load);
    @(negedge clk_sys62) rst_sys62 = 1'b1;
    repeat (4) @(negedge clk_sys62);
    rst_sys62 = 1'b0;
    expect_strobes(5, "message whose words started before a clk_sys62 reset");
    expect_words(32'h1111_0005, 32'h2222_0005, "message finished across a clk_sys62 reset");

    $display("%0d failures", failures);
    $finish;
  end

endmodule

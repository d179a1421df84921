`timescale 1ns / 1ps

// One channel takes a second TIC before its first TIC frame is read, and both frames must come out in turn.
module tb_tic_latch;
  import chorus_pkg::*;

  localparam int CHANNEL   = 5;
  localparam int ARM       = 100;        // start count
  localparam int CODE_LENGTH = 20;       // chips, so a dump every 40 samples
  localparam int LAST      = 1700;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_sys62 = 1'b0;
  always #4.167 clk_smp = ~clk_smp;
  always #8.0 clk_sys62 = ~clk_sys62;

  // DEVICE UNDER TEST
  logic        rst_smp = 1'b1;
  logic [3:0]  sample_i = '0, sample_q = '0;
  logic        sample_blank = 1'b0, sample_tic = 1'b0;
  logic [7:0]  sample_valid = '0;
  logic [31:0] sample_count = '0;
  logic        message_load = 1'b0, message_strobe = 1'b0;
  logic [2:0]  message_index = '0;
  logic [31:0] message_word = '0;
  logic [4:0]  message_channel = 5'(CHANNEL);
  logic [2:0]  message_kind = MSG_MISSED;
  logic [7:0]  message_target = '0;
  logic        read_start = 1'b0, read_tic = 1'b0;
  logic [31:0] read_word;
  logic        dump_event, tic_event, running;
  logic        code_write = 1'b0;
  logic [13:0] code_address = '0;
  logic [3:0]  code_data = '0;

  channel #(.CHANNEL(CHANNEL)) dut (.*);

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL %s", what);
  endtask

  // TIC PROBES
  // The header each TIC frame must carry, taken as the channel takes the
  // TIC. Each pair of TICs taken together must differ in index and flag, or
  // the case cannot tell the latches apart.
  logic [31:0] expected [$];
  logic [31:0] header;
  int          tics_taken = 0;

  always @(posedge clk_smp) begin
    if (dut.tic_take) begin
      header = {16'd0, dut.index, 2'd0, dut.overrun, 5'd0};
      if (tics_taken % 2 == 1 && (!expected[$][5] || header[5] || expected[$][15:8] == header[15:8]))
        fail($sformatf("TIC %0d takes header %08x after %08x, which differ too little", tics_taken, header,
                       expected[$]));
      expected.push_back(header);
      tics_taken++;
    end
  end

  // READ-OUT
  // Frames are read in event order, 19 or 3 words long with the first word
  // two cycles after the start, unless reads are held.
  int  pending [$];                     // 1 TIC, 0 dump
  bit  reads_held = 1'b0;
  bit  reading = 1'b0;
  bit  reading_tic;
  int  cycle = 0, start_cycle = -100;
  int  tic_frames = 0;

  always @(negedge clk_smp) begin
    int offset;
    cycle++;
    read_start = 1'b0;
    if (tic_event) pending.push_back(1);
    if (dump_event) pending.push_back(0);

    if (reading) begin
      offset = cycle - start_cycle - 2;
      if (reading_tic && offset == 0) begin
        if (expected.size() == 0) begin
          fail($sformatf("TIC frame %0d (%08x) with no TIC taken", tic_frames, read_word));
        end else begin
          logic [31:0] want;
          want = expected.pop_front();
          if (read_word != want)
            fail($sformatf("TIC frame %0d: header %08x (index %0d, flag %0d), expected %08x (index %0d, flag %0d)",
                           tic_frames, read_word, read_word[15:8], read_word[5], want, want[15:8], want[5]));
          else
            $display("TIC frame %0d: header %08x (index %0d, flag %0d)", tic_frames, read_word, read_word[15:8],
                     read_word[5]);
        end
        tic_frames++;
      end
      if (offset == (reading_tic ? TIC_FRAME_WORDS : DUMP_WORDS) - 1) reading = 1'b0;
    end else if (pending.size() > 0 && !reads_held && cycle > start_cycle + 21) begin
      reading_tic = pending.pop_front() == 1;
      read_start  = 1'b1;
      read_tic    = reading_tic;
      start_cycle = cycle;
      reading     = 1'b1;
    end
  end

  // STIMULUS
  int count = 0;

  task automatic next_sample();
    sample_valid = 8'hff;
    sample_count = 32'(count);
    sample_tic   = count == 1000 || count == 1100 || count == 1500 || count == 1504;
    sample_i     = 4'(count);
    sample_q     = 4'(count >> 4);
    @(negedge clk_smp);
    count++;
  endtask

  task automatic send_start();
    logic [31:0] words [8];
    words = '{32'h0123_4567, 32'(ARM - 3), 32'h8000_0000, 32'h0765_4321,
              {4'd0, 14'(-CODE_LENGTH), 14'd0}, 32'd0, 32'd0, 32'd0};
    message_kind = MSG_START;
    next_sample();
    for (int k = 0; k < 8; k++) begin
      message_load  = 1'b1;
      message_index = 3'(k);
      if (k > 0) message_word = words[k - 1];
      next_sample();
    end
    message_load   = 1'b0;
    message_word   = words[7];
    message_strobe = 1'b1;
    next_sample();
    message_strobe = 1'b0;
    message_kind   = MSG_MISSED;
  endtask

  // A missed command raises the overrun flag that the next TIC takes.
  task automatic send_missed();
    message_strobe = 1'b1;
    next_sample();
    message_strobe = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk_smp);
    rst_smp = 1'b0;
    repeat (4) @(negedge clk_smp);

    while (count < 10) next_sample();
    send_start();

    // Reads stop from 900, so the dump latch stays full and no dump clears
    // the flag raised at 950. The TICs at 1000 and 1100 are both taken
    // before the first TIC frame can be read.
    while (count < 900) next_sample();
    reads_held = 1'b1;
    while (count < 950) next_sample();
    send_missed();
    while (count < 1150) next_sample();
    reads_held = 1'b0;

    // two TICs 4 samples apart, as a release can bring them, with the flag
    // on the first
    while (count < 1497) next_sample();
    send_missed();
    while (count < LAST) next_sample();

    sample_valid = '0;
    repeat (300) @(negedge clk_smp);

    if (!running) fail("the channel never ran");
    if (tics_taken != 4) fail($sformatf("%0d TICs taken, 4 sent", tics_taken));
    if (tic_frames != tics_taken) fail($sformatf("%0d TIC frames read for %0d TICs", tic_frames, tics_taken));
    $display("%0d TIC frames read, %0d taken", tic_frames, tics_taken);
    $display("%0d failures", failures);
    $finish;
  end

endmodule

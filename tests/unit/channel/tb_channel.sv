`timescale 1ns / 1ps

// One channel driven sample by sample from a case folder; every frame read out goes to frames.txt.
module tb_channel;

  localparam int CHANNEL = 3;
  localparam int EXTRA   = 12;    // samples past the end so the last events leave the pipeline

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
  logic [2:0]  message_kind = '0;
  logic [7:0]  message_target = '0;
  logic        read_start = 1'b0, read_tic = 1'b0;
  logic [31:0] read_word;
  logic        dump_event, tic_event, running;
  logic        code_write = 1'b0;
  logic [13:0] code_address = '0;
  logic [3:0]  code_data = '0;

  channel #(.CHANNEL(CHANNEL)) dut (.*);

  // CASE FILES
  string       folder;
  int          total, tic_period;
  logic [3:0]  codes [16384];
  logic [7:0]  samples [$];
  logic [266:0] messages [int];   // strobe slot -> {kind, target, data}
  int          message_slots [$];
  int          holds [int];       // slot -> held cycles before it
  int          stall_first = -1, stall_last = -1;   // no read starts from these slots

  task automatic load_case();
    int file, slot, kind, target, value, count;
    logic [7:0][31:0] data;
    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=FOLDER");
    file = $fopen({folder, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/config.txt", folder);
    void'($fscanf(file, "%d %d", total, tic_period));
    $fclose(file);
    $readmemh({folder, "/codes.hex"}, codes);
    file = $fopen({folder, "/samples.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) samples.push_back(8'(value));
    $fclose(file);
    if (samples.size() < total) $fatal(1, "samples.hex holds %0d samples", samples.size());
    file = $fopen({folder, "/messages.txt"}, "r");
    while ($fscanf(file, "%d %d %h %h %h %h %h %h %h %h %h", slot, kind, target, data[0], data[1],
                   data[2], data[3], data[4], data[5], data[6], data[7]) == 11)
      messages[slot] = {3'(kind), 8'(target), data};
    $fclose(file);
    foreach (messages[slot]) message_slots.push_back(slot);
    file = $fopen({folder, "/holds.txt"}, "r");
    while ($fscanf(file, "%d %d", slot, count) == 2) holds[slot] = count;
    $fclose(file);
    file = $fopen({folder, "/stall.txt"}, "r");
    if (file != 0) begin
      void'($fscanf(file, "%d %d", stall_first, stall_last));
      $fclose(file);
    end
  endtask

  // SAMPLE DRIVER
  int  driven_slot = -1;    // slot presented in the cycle now ending, -1 when held
  int  next_slot = 0;
  int  held_left = -1;
  bit  loaded = 1'b0;
  int  drain = 0;

  task automatic present(int slot, bit valid);
    logic [7:0] byte_value;
    byte_value   = slot < samples.size() ? samples[slot] : 8'h00;
    sample_i     = byte_value[3:0];
    sample_q     = byte_value[7:4];
    sample_count = 32'(slot);
    sample_tic   = (slot % tic_period) == 0;
    sample_valid = {8{valid}};
    send_words(slot, valid);
    driven_slot = valid ? slot : -1;
  endtask

  // MESSAGE BUS
  // The header of a message goes out ten slots ahead of its strobe and the
  // words follow, one per cycle behind their index, and the strobe comes with
  // the sample of its slot. Held cycles only lengthen the wait for the strobe.
  logic [7:0][31:0] sending;
  int               send_step = -1;   // -1 idle, 0..7 index, 8 waiting for the strobe

  task automatic send_words(int slot, bit valid);
    message_load   = 1'b0;
    message_strobe = 1'b0;
    if (send_step < 0 && message_slots.size() > 0 && slot >= message_slots[0] - 10) begin
      {message_kind, message_target, sending} = messages[message_slots[0]];
      send_step = 0;
    end else if (send_step >= 0 && send_step < 8) begin
      message_load  = 1'b1;
      message_index = 3'(send_step);
      if (send_step > 0) message_word = sending[send_step - 1];
      send_step = send_step + 1;
    end else if (send_step == 8) begin
      message_word = sending[7];
      if (slot > message_slots[0]) $fatal(1, "message for slot %0d sent too late", message_slots[0]);
      if (valid && slot == message_slots[0]) begin
        message_strobe = 1'b1;
        void'(message_slots.pop_front());
        send_step = -1;
      end
    end
  endtask

  initial begin
    load_case();
    output_file = $fopen({folder, "/frames.txt"}, "w");

    for (int address = 0; address < 16384; address++) begin
      @(negedge clk_sys62);
      code_write   = 1'b1;
      code_address = 14'(address);
      code_data    = codes[address];
    end
    @(negedge clk_sys62);
    code_write = 1'b0;

    repeat (4) @(negedge clk_smp);
    rst_smp = 1'b0;
    repeat (4) @(negedge clk_smp);
    loaded = 1'b1;
  end

  // TIC PROBES
  // The channel latches no state at a TIC, so the bench takes the chip and
  // phases used for the TIC sample from its registers, where they stand when
  // the sample reaches stages 1 and 2.
  typedef struct {
    logic [31:0] chip, cfrac, sub_phase, carr_phase;
  } probe_t;

  probe_t probes [$];
  probe_t partial;

  always @(posedge clk_smp) begin
    if (dut.advance && dut.tic_pipe[1]) begin
      partial.cfrac      = dut.code_phase;
      partial.sub_phase  = dut.sub_phase;
      partial.carr_phase = dut.carr_phase;
    end
    if (dut.advance && dut.tic_pipe[2]) begin
      partial.chip = {2'd0, dut.chip, 16'd0};
      probes.push_back(partial);
    end
  end

  // READ-OUT
  // Events wait in a queue; a frame is read 19 or 3 words long, the first
  // word two cycles after the start.
  typedef struct {
    bit tic;
    int slot;
  } event_t;

  event_t pending [$];
  int     output_file;
  int     cycle = 0;
  int     start_cycle = -100;
  bit     reading = 1'b0;
  event_t current;
  logic [31:0] words [19];

  function automatic int frame_length(bit tic);
    return tic ? 3 : 19;
  endfunction

  always @(negedge clk_smp) begin
    int offset;
    if (loaded) begin
      cycle = cycle + 1;
      read_start = 1'b0;

      // The event belongs to the sample that stage 9 held, nine slots behind
      // the one presented in the cycle that raised it.
      if (tic_event) pending.push_back('{1'b1, driven_slot - 9});
      if (dump_event) pending.push_back('{1'b0, driven_slot - 9});

      if (read_word != 0 && !reading)
        $error("read word %08x outside a frame", read_word);

      if (reading) begin
        offset = cycle - start_cycle - 2;
        if (offset >= 0 && offset < frame_length(current.tic)) words[offset] = read_word;
        if (offset == frame_length(current.tic) - 1) begin
          $fwrite(output_file, "%s %0d", current.tic ? "T" : "D", current.slot);
          if (current.tic) begin
            probe_t probe;
            // the read-out fills words 1 and 2 of a TIC frame
            if (words[1] != 0 || words[2] != 0) $error("TIC frame words %08x %08x not zero", words[1], words[2]);
            if (probes.size() == 0) $error("TIC frame without a probe");
            else probe = probes.pop_front();
            $fwrite(output_file, " %08x %08x %08x %08x %08x", words[0], probe.chip, probe.cfrac,
                    probe.sub_phase, probe.carr_phase);
          end else begin
            for (int k = 0; k < frame_length(current.tic); k++) $fwrite(output_file, " %08x", words[k]);
          end
          $fwrite(output_file, "\n");
          reading = 1'b0;
        end
      end else if (pending.size() > 0 && cycle > start_cycle + 21 &&
                   !(next_slot >= stall_first && next_slot < stall_last)) begin
        current     = pending.pop_front();
        read_start  = 1'b1;
        read_tic    = current.tic;
        start_cycle = cycle;
        reading     = 1'b1;
      end

      // next sample, or a held cycle in front of it
      if (next_slot < total + EXTRA) begin
        if (held_left < 0) held_left = holds.exists(next_slot) ? holds[next_slot] : 0;
        if (held_left > 0) begin
          held_left = held_left - 1;
          present(next_slot, 1'b0);
        end else begin
          present(next_slot, 1'b1);
          next_slot = next_slot + 1;
          held_left = -1;
        end
      end else begin
        present(total + EXTRA, 1'b0);
        drain = drain + 1;
        if (drain > 300) begin
          if (pending.size() != 0 || reading) $error("read-out still busy at the end");
          $fclose(output_file);
          $finish;
        end
      end
    end
  end

endmodule

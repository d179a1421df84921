// Dump buffer reader that fills four frame slots in the state RAM scratch area.
module loop_frames (
    input  logic        clk,
    input  logic        rst,
    input  logic [31:0] dbuf_data,
    input  logic        dbuf_valid,
    output logic        dbuf_ready,
    input  logic        blocked,           // bus read owns the RAM port this cycle
    output logic        write,
    output logic [9:0]  address,
    output logic [31:0] wdata,
    output logic        loading,           // a frame is partly written
    output logic        frame_ready,
    output logic [1:0]  frame_slot,
    input  logic        frame_release
);

  logic [3:0] full;
  logic [1:0] write_slot;
  logic [6:0] word;
  logic [6:0] length;
  logic       accept, last_word;
  logic [6:0] header_length;

  assign dbuf_ready    = !rst && !full[write_slot] && !blocked;
  assign accept        = dbuf_valid && dbuf_ready;
  assign header_length = (dbuf_data[22:16] == 7'd0) ? 7'd1 : dbuf_data[22:16];
  assign last_word     = (word == 7'd0) ? (header_length == 7'd1) : (word == length - 7'd1);

  // Words past 23 are consumed and dropped, because the loop sequencer keeps
  // the delay check words in words 24 to 31 of the slots.
  assign write       = accept && word < 7'd24;
  assign address     = {3'b110, write_slot, word[4:0]};
  assign wdata       = dbuf_data;
  assign loading     = (word != 7'd0);
  assign frame_ready = full[frame_slot];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      full       <= '0;
      write_slot <= '0;
      frame_slot <= '0;
      word       <= '0;
      length     <= '0;
    end else begin
      if (accept) begin
        if (word == 7'd0) length <= header_length;
        if (last_word) begin
          word       <= '0;
          write_slot <= write_slot + 2'd1;
        end else begin
          word <= word + 7'd1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (accept && last_word && write_slot == 2'(s))        full[s] <= 1'b1;
        else if (frame_release && frame_slot == 2'(s))        full[s] <= 1'b0;
      end
      if (frame_release) frame_slot <= frame_slot + 2'd1;
    end
  end

endmodule

// Register-bus slave that spreads each code word over eight chip writes to one channel's code memories.
module code_writer (
    input  logic        clk,
    input  logic        rst,

    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [15:0] bus_addr,       // offset in the code-memory range
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    output logic [23:0] code_write,     // one enable per channel
    output logic [13:0] code_address,
    output logic [3:0]  code_data
);

  // Word w of channel c sits at 0x10000 + 2048*c + w and holds chips 8w to
  // 8w+7, four bits (one per code) for each chip.
  logic        busy;
  logic [2:0]  chip;
  logic [10:0] word_address;
  logic [31:0] word;
  logic [23:0] channel_select;

  assign bus_rdata = '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      chip       <= '0;
      bus_ack    <= 1'b0;
      code_write <= '0;
    end else begin
      bus_ack    <= 1'b0;
      code_write <= '0;

      if (busy) begin
        code_write <= channel_select;
        chip       <= chip + 3'd1;
        if (chip == 3'd7) begin
          busy    <= 1'b0;
          bus_ack <= 1'b1;
        end
      end else if (bus_sel && bus_we) begin
        code_write <= 24'(1) << bus_addr[15:11];
        busy       <= 1'b1;
        chip       <= 3'd1;
      end else if (bus_sel) begin
        bus_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && bus_sel && bus_we) begin
      word           <= bus_wdata;
      word_address   <= bus_addr[10:0];
      channel_select <= 24'(1) << bus_addr[15:11];
      code_address <= {bus_addr[10:0], 3'd0};
      code_data    <= bus_wdata[3:0];
    end else if (busy) begin
      code_address <= {word_address, chip};
      code_data    <= word[4 * chip +: 4];
    end
  end

endmodule

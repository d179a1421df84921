// Front-end SPI master, mode 0, with the front-end lock input.
module fe_spi (
    input  logic        clk_sys62,
    input  logic        rst_sys62,

    input  logic        bus_sel,
    input  logic        bus_we,
    input  logic [4:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,

    output logic        spi_sclk,
    output logic        spi_cs_n,
    output logic        spi_mosi,
    input  logic        spi_miso,         // asynchronous
    input  logic        fe_lock           // asynchronous
);

  localparam logic [4:0] ADDRESS_CONTROL = 5'h00;
  localparam logic [4:0] ADDRESS_DATA    = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS  = 5'h02;

  // SYNCHRONIZERS
  logic miso_sync, lock_sync;

  sync_bit miso_stage (.clk(clk_sys62), .rst(rst_sys62), .d(spi_miso), .q(miso_sync));
  sync_bit lock_stage (.clk(clk_sys62), .rst(rst_sys62), .d(fe_lock),  .q(lock_sync));

  // REGISTERS
  logic [4:0]  length_minus_one;
  logic [7:0]  half_minus_one;
  logic [31:0] received;
  logic        busy, done, ignored;
  logic        start;

  assign start = bus_sel && bus_we && bus_addr == ADDRESS_DATA && !busy;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      length_minus_one <= 5'd31;
      half_minus_one   <= 8'd3;
    end else if (bus_sel && bus_we && bus_addr == ADDRESS_CONTROL) begin
      length_minus_one <= bus_wdata[4:0];
      half_minus_one   <= bus_wdata[15:8];
    end
  end

  // FRAME
  // The frame advances one half period at a time. Half period b ends at edge
  // H*(b+1) from the start: odd boundaries raise SCLK, even ones lower it and
  // move MOSI on. MISO is taken from the synchronizer two edges after the
  // edge that raises SCLK, which is the edge at which its first stage sampled.
  logic [31:0] data_out, shift_in;
  logic [4:0]  bit_index;
  logic [5:0]  frame_length;
  logic [7:0]  frame_half, half_count;
  logic [6:0]  boundary;
  logic [1:0]  sample_delay;
  logic        half_done;

  assign half_done = half_count == frame_half;

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      ignored      <= 1'b0;
      spi_cs_n     <= 1'b1;
      spi_sclk     <= 1'b0;
      spi_mosi     <= 1'b0;
      data_out     <= '0;
      bit_index    <= '0;
      shift_in     <= '0;
      received     <= '0;
      frame_length <= '0;
      frame_half   <= '0;
      half_count   <= '0;
      boundary     <= '0;
      sample_delay <= '0;
    end else begin
      sample_delay <= {sample_delay[0], 1'b0};
      if (sample_delay[1]) shift_in <= {shift_in[30:0], miso_sync};

      if (bus_sel && bus_we && bus_addr == ADDRESS_DATA && busy) ignored <= 1'b1;

      if (start) begin
        busy         <= 1'b1;
        done         <= 1'b0;
        ignored      <= 1'b0;
        shift_in     <= '0;
        spi_cs_n     <= 1'b0;
        spi_mosi     <= bus_wdata[length_minus_one];
        data_out     <= bus_wdata;
        bit_index    <= length_minus_one;
        frame_length <= {1'b0, length_minus_one} + 6'd1;
        frame_half   <= half_minus_one;
        half_count   <= '0;
        boundary     <= 7'd1;
      end else if (busy) begin
        half_count <= half_done ? 8'd0 : half_count + 8'd1;
        if (half_done) begin
          boundary <= boundary + 7'd1;
          if (boundary == {frame_length, 1'b0} + 7'd2) begin
            busy     <= 1'b0;
            done     <= 1'b1;
            received <= shift_in;
          end else if (boundary == {frame_length, 1'b0} + 7'd1) begin
            spi_cs_n <= 1'b1;
          end else if (boundary == {frame_length, 1'b0}) begin
            spi_sclk <= 1'b0;
            spi_mosi <= 1'b0;
          end else if (boundary[0]) begin
            spi_sclk        <= 1'b1;
            sample_delay[0] <= 1'b1;
          end else begin
            spi_sclk  <= 1'b0;
            bit_index <= bit_index - 5'd1;
            spi_mosi  <= data_out[bit_index - 5'd1];
          end
        end
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    case (bus_addr)
      ADDRESS_CONTROL: read_value = {16'd0, half_minus_one, 3'd0, length_minus_one};
      ADDRESS_DATA:    read_value = received;
      ADDRESS_STATUS:  read_value = {23'd0, lock_sync, 5'd0, ignored, done, busy};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk_sys62 or posedge rst_sys62) begin
    if (rst_sys62) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_sel;
      bus_rdata <= (bus_sel && !bus_we) ? read_value : 32'd0;
    end
  end

endmodule

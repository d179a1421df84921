// SDR SDRAM model for the snapshot bench: CAS latency 3, bursts of 8, timing rules checked.
`timescale 1ns / 1ps

module sdram_model #(
    parameter int WORD_BITS = 20,         // words kept; higher address bits alias
    parameter int POWER_UP  = 25000
) (
    input  wire        sdram_clk,
    input  wire        sdram_cke,
    input  wire        sdram_cs_n,
    input  wire        sdram_ras_n,
    input  wire        sdram_cas_n,
    input  wire        sdram_we_n,
    input  wire [1:0]  sdram_ba,
    input  wire [12:0] sdram_a,
    input  wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq,
    input  wire        fpga_drives        // the FPGA's output enable, for contention
);

  // cycle counts of the design specification's parameter table
  localparam int T_RCD = 3, T_RP = 3, T_RAS = 6, T_RC = 9, T_RFC = 9, T_WR = 2, T_MRD = 2;
  localparam int REFRESH_LIMIT = 1030;

  bit [15:0] memory [1 << WORD_BITS];

  int  errors = 0;
  int  refreshes = 0, writes = 0, reads = 0, activates = 0, mode_loads = 0, masked_words = 0;
  int  max_refresh_gap = 0;
  longint edge_count = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%t SDRAM RULE: %s", $realtime, what);
  endtask

  // STATE
  longint cke_edge = -1, last_precharge = -100000, last_refresh = -1, last_mode = -100000;
  longint last_activate = -100000, last_burst = -100000, last_read = -100000;
  longint last_write_data = -100000;
  bit     row_open = 0, initialized = 0, mode_ok = 0;
  int     init_refreshes = 0;
  logic [12:0] open_row;
  logic [1:0]  open_bank;

  // read output
  logic [15:0] drive_value;
  bit          driving = 0;
  assign sdram_dq = driving ? drive_value : 16'hzzzz;

  // write burst in progress
  int          write_left = 0;
  logic [23:0] write_address;
  int          read_mask_from = -1;

  // read bursts scheduled: data edge -> address
  longint read_edge [$];
  logic [23:0] read_word_address [$];

  wire [2:0] command = {sdram_ras_n, sdram_cas_n, sdram_we_n};

  always @(posedge sdram_clk) begin
    #1;
    edge_count++;
    if (sdram_cke === 1'b1 && cke_edge < 0) cke_edge = edge_count;

    // WRITE DATA OF A BURST IN PROGRESS
    // A lone controller reset masks the rest of a burst it cuts.
    if (write_left > 0 && sdram_dqm === 2'b11) begin
      masked_words++;
      write_address = write_address + 1;
      write_left--;
    end else if (write_left > 0) begin
      if (sdram_dqm !== 2'b00) fail("DQM not low on a write data edge");
      if (!fpga_drives) fail("FPGA not driving on a write data edge");
      memory[write_address[WORD_BITS-1:0]] = sdram_dq;
      write_address = write_address + 1;
      write_left--;
      last_write_data = edge_count;
    end

    if (sdram_cs_n === 1'b0 && command != 3'b111) begin
      case (command)
        3'b010: begin   // PRECHARGE
          if (sdram_a[10] !== 1'b1) fail("PRECHARGE without A10");
          if (row_open && edge_count - last_activate < T_RAS) fail("tRAS");
          if (edge_count - last_write_data < T_WR) fail($sformatf("tWR: %0d edges after the last write word", edge_count - last_write_data));
          if (edge_count - last_read < 8) fail("PRECHARGE inside a read burst");
          if (!initialized && cke_edge >= 0 && edge_count - cke_edge < POWER_UP) fail("power-up wait");
          row_open = 0;
          last_precharge = edge_count;
        end
        3'b001: begin   // REFRESH
          if (row_open) fail("REFRESH with a row open");
          if (edge_count - last_precharge < T_RP) fail("tRP before REFRESH");
          if (last_refresh >= 0 && edge_count - last_refresh < T_RFC) fail("tRFC");
          if (initialized && last_refresh >= 0 && edge_count - last_refresh > REFRESH_LIMIT)
            fail($sformatf("refresh gap %0d", edge_count - last_refresh));
          if (initialized && last_refresh >= 0 && edge_count - last_refresh > max_refresh_gap)
            max_refresh_gap = int'(edge_count - last_refresh);
          last_refresh = edge_count;
          refreshes++;
          if (!initialized) init_refreshes++;
        end
        3'b000: begin   // LOAD MODE
          if (init_refreshes < 2 && !initialized) fail("LOAD MODE before two refreshes");
          if (edge_count - last_refresh < T_RFC) fail("tRFC before LOAD MODE");
          if (sdram_a !== 13'h033 || sdram_ba !== 2'b00) fail($sformatf("mode word %h", sdram_a));
          mode_ok = 1;
          initialized = 1;
          last_mode = edge_count;
          mode_loads++;
        end
        3'b011: begin   // ACTIVATE
          if (!mode_ok) fail("ACTIVATE before LOAD MODE");
          if (row_open) fail("ACTIVATE with a row open");
          if (edge_count - last_precharge < T_RP) fail("tRP");
          if (edge_count - last_refresh < T_RFC) fail("tRFC before ACTIVATE");
          if (edge_count - last_mode < T_MRD) fail("tMRD");
          if (edge_count - last_activate < T_RC) fail("tRC");
          row_open = 1;
          open_row = sdram_a;
          open_bank = sdram_ba;
          last_activate = edge_count;
          activates++;
        end
        3'b100, 3'b101: begin   // WRITE, READ
          if (!row_open || sdram_ba !== open_bank) fail("burst without its row open");
          if (edge_count - last_activate < T_RCD) fail("tRCD");
          if (edge_count - last_burst < 8) fail("bursts closer than 8 edges");
          if (sdram_a[10] !== 1'b0 || sdram_a[2:0] !== 3'b000) fail("burst column or auto precharge");
          last_burst = edge_count;
          if (command == 3'b100) begin
            if (edge_count - last_read < 12) fail("WRITE within 12 edges of a READ");
            if (sdram_dqm !== 2'b00) fail("DQM not low on a write data edge");
            if (!fpga_drives) fail("FPGA not driving on a write data edge");
            write_address = {open_row, open_bank, sdram_a[8:0]};
            memory[write_address[WORD_BITS-1:0]] = sdram_dq;
            write_address = write_address + 1;
            write_left = 7;
            last_write_data = edge_count;
            writes++;
          end else begin
            for (int i = 0; i < 8; i++) begin
              read_edge.push_back(edge_count + 3 + i);
              read_word_address.push_back({open_row, open_bank, sdram_a[8:0] + 9'(i)});
            end
            last_read = edge_count;
            reads++;
          end
        end
        default: fail($sformatf("unknown command %b", command));
      endcase
    end else if (sdram_cs_n !== 1'b0 && initialized) begin
      fail("chip select high after initialization");
    end

    // DQM unmasks the word two edges later
    if (read_edge.size() > 0 && read_edge[0] == edge_count + 2 && sdram_dqm !== 2'b00) fail("read word masked");
  end

  // READ DATA: driven tAC after the edge, held until tOH after the next
  logic [23:0] word_address;

  always @(posedge sdram_clk) begin
    #3;
    if (read_edge.size() > 0 && read_edge[0] == edge_count) begin
      word_address = read_word_address[0];
      drive_value = memory[word_address[WORD_BITS-1:0]];
      driving = 1;
      void'(read_edge.pop_front());
      void'(read_word_address.pop_front());
    end else begin
      driving = 0;
    end
    if (driving && fpga_drives) fail("bus contention");
  end

endmodule

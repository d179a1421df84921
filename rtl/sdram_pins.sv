// SDRAM pins: command, address, mask and write data leave from I/O-cell registers.
module sdram_pins (
    input  logic        clk_sys125,
    input  logic        pin_cke,
    input  logic        pin_cs_n,
    input  logic [2:0]  pin_command,
    input  logic [1:0]  pin_bank,
    input  logic [12:0] pin_address,
    input  logic        pin_mask,
    input  logic [15:0] pin_data,
    input  logic        pin_drive,
    output logic [15:0] pin_data_in,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    inout  wire  [15:0] sdram_dq
);

  // The forwarded clock is clk_sys125 inverted, so the SDRAM takes every
  // output half a period after it leaves.
  ddr_output clock_cell (.clk(clk_sys125), .rise(1'b0), .fall(1'b1), .pad(sdram_clk));

  ddr_output cke_cell (.clk(clk_sys125), .rise(pin_cke),        .fall(pin_cke),        .pad(sdram_cke));
  ddr_output cs_cell  (.clk(clk_sys125), .rise(pin_cs_n),       .fall(pin_cs_n),       .pad(sdram_cs_n));
  ddr_output ras_cell (.clk(clk_sys125), .rise(pin_command[2]), .fall(pin_command[2]), .pad(sdram_ras_n));
  ddr_output cas_cell (.clk(clk_sys125), .rise(pin_command[1]), .fall(pin_command[1]), .pad(sdram_cas_n));
  ddr_output we_cell  (.clk(clk_sys125), .rise(pin_command[0]), .fall(pin_command[0]), .pad(sdram_we_n));

  for (genvar index = 0; index < 2; index++) begin : g_bank
    ddr_output bank_cell (.clk(clk_sys125), .rise(pin_bank[index]), .fall(pin_bank[index]), .pad(sdram_ba[index]));
    ddr_output mask_cell (.clk(clk_sys125), .rise(pin_mask), .fall(pin_mask), .pad(sdram_dqm[index]));
  end

  for (genvar index = 0; index < 13; index++) begin : g_address
    ddr_output address_cell (.clk(clk_sys125), .rise(pin_address[index]), .fall(pin_address[index]),
                             .pad(sdram_a[index]));
  end

  for (genvar index = 0; index < 16; index++) begin : g_data
    sdram_data_pad data_cell (
        .clk       (clk_sys125),
        .write_bit (pin_data[index]),
        .drive     (pin_drive),
        .read_bit  (pin_data_in[index]),
        .pad       (sdram_dq[index])
    );
  end

endmodule

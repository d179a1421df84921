`timescale 1ps / 1ps

module tb_four_state;

  // BENCH SETTINGS
  localparam real REF_PERIOD_PS   = 100_000.0;
  localparam real ADC_PERIOD_PS   = 8_333.333;
  localparam time RESET_N_RELEASE = 1_000_000;
  localparam time PLL_LOCK_AT     = 2_000_000;
  localparam time RUN_LENGTH      = 40_000_000;

  // PINS
  logic        adc_clk = 1'b0;
  logic [3:0]  adc_lane = '0;
  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  wire  [3:0]  qspi_io;
  wire  [15:0] sdram_dq;
  logic        irq_n, pps_out;
  logic        fe_spi_sclk, fe_spi_cs_n, fe_spi_mosi;
  logic [1:0]  fe_gain, led;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;

  // The host is idle, so CS_N stays high and no one else drives the data
  // lines. A released line reads Z.
  chorus_top dut (
      .adc_clk     (adc_clk),
      .adc_lane    (adc_lane),
      .ref_clk     (ref_clk),
      .qspi_sclk   (1'b0),
      .qspi_cs_n   (1'b1),
      .qspi_io     (qspi_io),
      .irq_n       (irq_n),
      .pps_out     (pps_out),
      .event_in    (2'b00),
      .fe_spi_sclk (fe_spi_sclk),
      .fe_spi_cs_n (fe_spi_cs_n),
      .fe_spi_mosi (fe_spi_mosi),
      .fe_spi_miso (1'b0),
      .fe_gain     (fe_gain),
      .fe_lock     (1'b1),
      .reset_n     (reset_n),
      .led         (led),
      .sdram_clk   (sdram_clk),
      .sdram_cke   (sdram_cke),
      .sdram_cs_n  (sdram_cs_n),
      .sdram_ras_n (sdram_ras_n),
      .sdram_cas_n (sdram_cas_n),
      .sdram_we_n  (sdram_we_n),
      .sdram_ba    (sdram_ba),
      .sdram_a     (sdram_a),
      .sdram_dqm   (sdram_dqm),
      .sdram_dq    (sdram_dq)
  );

  // CLOCKS AND RESET
  always #(REF_PERIOD_PS / 2) ref_clk = ~ref_clk;

  initial begin
    #(ADC_PERIOD_PS * 0.37);
    forever begin
      adc_clk = 1'b1;
      adc_lane = $urandom;
      #(ADC_PERIOD_PS / 2);
      adc_clk = 1'b0;
      adc_lane = $urandom;
      #(ADC_PERIOD_PS / 2);
    end
  end

  initial #RESET_N_RELEASE reset_n = 1'b1;

  // PLL OUTPUTS
  // The PLL model leaves its clocks to the bench. Each output is a divided
  // VCO with its coarse phase, and the VCO follows from the instance's own
  // dividers with feedback from CLKOP.
  int vco_count = 0;
  real vco_period;

  function automatic logic divided(int divider, int cphase);
    return ((vco_count + cphase + 1) % divider) < divider / 2;
  endfunction

  initial begin
    #1;
    if (dut.pll.pll.feedback_op != 1) $fatal(1, "four-state: PLL feedback is not from CLKOP");
    vco_period = REF_PERIOD_PS * dut.pll.pll.clki_div / (dut.pll.pll.clkfb_div * dut.pll.pll.clkop_div);
    $display("four-state: VCO %.1f MHz", 1e6 / vco_period);
    forever begin
      #(vco_period);
      vco_count = vco_count + 1;
      dut.pll.pll.clkop_drive  = divided(dut.pll.pll.clkop_div, dut.pll.pll.clkop_cphase);
      dut.pll.pll.clkos_drive  = divided(dut.pll.pll.clkos_div, dut.pll.pll.clkos_cphase);
      dut.pll.pll.clkos2_drive = divided(dut.pll.pll.clkos2_div, dut.pll.pll.clkos2_cphase);
    end
  end

  initial #PLL_LOCK_AT dut.pll.pll.lock_drive = 1'b1;

  // DOMAIN RESETS
  // Outputs of a domain are checked from the release of its reset. The
  // quad-SPI frame reset stays asserted until the first frame, so its pins
  // are checked from the release of the board reset instead.
  time released_smp = 0, released_sys125 = 0, released_sys62 = 0, released_board = 0;
  bit  up_smp = 0, up_sys125 = 0, up_sys62 = 0, up_board = 0;

  always @(negedge dut.rst_smp)     if (!up_smp)    begin up_smp = 1;    released_smp = $time;    end
  always @(negedge dut.rst_sys125)  if (!up_sys125) begin up_sys125 = 1; released_sys125 = $time; end
  always @(negedge dut.rst_sys62)   if (!up_sys62)  begin up_sys62 = 1;  released_sys62 = $time;  end
  always @(negedge dut.board_reset) if (!up_board)  begin up_board = 1;  released_board = $time;  end

  // CHECKS
  int unknowns = 0;
  int checked = 0;

  function automatic bit has_unknown(input logic [15:0] value, input int width);
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1) return 1;
    return 0;
  endfunction

  function automatic string bits(input logic [15:0] value, input int width);
    string text = "";
    for (int index = width - 1; index >= 0; index--)
      text = {text, value[index] === 1'bz ? "z" : value[index] === 1'bx ? "x" : value[index] ? "1" : "0"};
    return text;
  endfunction

  // An output must be 0 or 1 on every bit.
  task automatic check_output(input string name, input logic [15:0] value, input int width);
    checked++;
    if (has_unknown(value, width)) begin
      unknowns++;
      if (unknowns <= 20) $display("four-state: UNKNOWN %s = %s at %.3f us", name, bits(value, width), $time / 1e6);
    end
  endtask

  // A data line may also be released, but never X, and the enable behind it
  // must be known.
  task automatic check_inout(input string name, input logic [15:0] value, input logic [15:0] enable,
                             input int width);
    checked++;
    for (int index = 0; index < width; index++) begin
      if (enable[index] !== 1'b0 && enable[index] !== 1'b1
          || enable[index] === 1'b1 && value[index] !== 1'b0 && value[index] !== 1'b1
          || enable[index] === 1'b0 && value[index] !== 1'bz) begin
        unknowns++;
        if (unknowns <= 20)
          $display("four-state: UNKNOWN %s[%0d] = %b, enable %b at %.3f us", name, index, value[index],
                   enable[index], $time / 1e6);
      end
    end
  endtask

  always @(posedge dut.clk_sys62 or negedge dut.clk_sys62) begin
    if (up_sys62) begin
      check_output("irq_n", irq_n, 1);
      check_output("led", led, 2);
      check_output("fe_gain", fe_gain, 2);
      check_output("fe_spi_sclk", fe_spi_sclk, 1);
      check_output("fe_spi_cs_n", fe_spi_cs_n, 1);
      check_output("fe_spi_mosi", fe_spi_mosi, 1);
    end
  end

  always @(posedge dut.clk_sys125 or negedge dut.clk_sys125) begin
    if (up_sys125) begin
      check_output("pps_out", pps_out, 1);
      check_output("sdram_clk", sdram_clk, 1);
      check_output("sdram_cke", sdram_cke, 1);
      check_output("sdram_cs_n", sdram_cs_n, 1);
      check_output("sdram_ras_n", sdram_ras_n, 1);
      check_output("sdram_cas_n", sdram_cas_n, 1);
      check_output("sdram_we_n", sdram_we_n, 1);
      check_output("sdram_ba", sdram_ba, 2);
      check_output("sdram_a", sdram_a, 13);
      check_output("sdram_dqm", sdram_dqm, 2);
      check_inout("sdram_dq", sdram_dq, {16{dut.snap.sdram.drive}}, 16);
    end
  end

  always @(posedge dut.clk_sys62) begin
    if (up_board) check_inout("qspi_io", qspi_io, dut.qspi_io_oe, 4);
  end

  // REPORT
  task automatic report(input string name, input logic [15:0] value, input int width, input string domain,
                        input time released);
    $display("four-state: port %-12s %-12s released %7.3f us  value %s", name, domain, released / 1e6,
             bits(value, width));
  endtask

  initial begin
    #RUN_LENGTH;
    report("irq_n", irq_n, 1, "clk_sys62", released_sys62);
    report("led", led, 2, "clk_sys62", released_sys62);
    report("fe_gain", fe_gain, 2, "clk_sys62", released_sys62);
    report("fe_spi_sclk", fe_spi_sclk, 1, "clk_sys62", released_sys62);
    report("fe_spi_cs_n", fe_spi_cs_n, 1, "clk_sys62", released_sys62);
    report("fe_spi_mosi", fe_spi_mosi, 1, "clk_sys62", released_sys62);
    report("pps_out", pps_out, 1, "clk_sys125", released_sys125);
    report("sdram_clk", sdram_clk, 1, "clk_sys125", released_sys125);
    report("sdram_cke", sdram_cke, 1, "clk_sys125", released_sys125);
    report("sdram_cs_n", sdram_cs_n, 1, "clk_sys125", released_sys125);
    report("sdram_ras_n", sdram_ras_n, 1, "clk_sys125", released_sys125);
    report("sdram_cas_n", sdram_cas_n, 1, "clk_sys125", released_sys125);
    report("sdram_we_n", sdram_we_n, 1, "clk_sys125", released_sys125);
    report("sdram_ba", sdram_ba, 2, "clk_sys125", released_sys125);
    report("sdram_a", sdram_a, 13, "clk_sys125", released_sys125);
    report("sdram_dqm", sdram_dqm, 2, "clk_sys125", released_sys125);
    report("sdram_dq", sdram_dq, 16, "clk_sys125", released_sys125);
    report("qspi_io", qspi_io, 4, "board reset", released_board);
    $display("four-state: qspi_io enables %b, quad-SPI frame reset %b", dut.qspi_io_oe, dut.rst_qspi);
    $display("four-state: clk_smp reset released at %.3f us", released_smp / 1e6);

    if (!up_smp || !up_sys125 || !up_sys62 || !up_board) begin
      $display("four-state: FAIL, a domain reset was never released (smp %0d, sys125 %0d, sys62 %0d, board %0d)",
               up_smp, up_sys125, up_sys62, up_board);
      $fatal(1);
    end
    if (unknowns != 0) begin
      $display("four-state: FAIL, %0d unknown values in %0d checks", unknowns, checked);
      $fatal(1);
    end
    $display("four-state: PASS, %0d checks with no unknown value", checked);
    $finish;
  end

endmodule

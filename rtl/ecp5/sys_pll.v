// System PLL: 10 MHz reference to 125, 62.5 and phase-shifted 125 MHz.
module sys_pll (
    input  wire ref_clk,
    output wire clk_sys125,
    output wire clk_sys62,
    output wire clk_sdram_rd,
    output wire locked
);

  // 10 MHz / 2 = 5 MHz at the phase detector, feedback /25 from CLKOP, VCO 500 MHz
  (* FREQUENCY_PIN_CLKI = "10" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "62.5" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .PLLRST_ENA      ("DISABLED"),
      .INTFB_WAKE      ("DISABLED"),
      .STDBY_ENABLE    ("DISABLED"),
      .DPHASE_SOURCE   ("DISABLED"),
      .OUTDIVIDER_MUXA ("DIVA"),
      .OUTDIVIDER_MUXB ("DIVB"),
      .OUTDIVIDER_MUXC ("DIVC"),
      .OUTDIVIDER_MUXD ("DIVD"),
      .CLKI_DIV        (2),
      .CLKFB_DIV       (25),
      .FEEDBK_PATH     ("CLKOP"),
      .CLKOP_ENABLE    ("ENABLED"),
      .CLKOP_DIV       (4),
      .CLKOP_CPHASE    (3),
      .CLKOP_FPHASE    (0),
      .CLKOS_ENABLE    ("ENABLED"),
      .CLKOS_DIV       (8),
      .CLKOS_CPHASE    (7),
      .CLKOS_FPHASE    (0),
      // one VCO period (2 ns, 90 degrees) after CLKOP for SDRAM read capture
      .CLKOS2_ENABLE   ("ENABLED"),
      .CLKOS2_DIV      (4),
      .CLKOS2_CPHASE   (4),
      .CLKOS2_FPHASE   (0)
  ) pll (
      .RST          (1'b0),
      .STDBY        (1'b0),
      .CLKI         (ref_clk),
      .CLKOP        (clk_sys125),
      .CLKOS        (clk_sys62),
      .CLKOS2       (clk_sdram_rd),
      .CLKOS3       (),
      .CLKFB        (clk_sys125),
      .CLKINTFB     (),
      .PHASESEL0    (1'b0),
      .PHASESEL1    (1'b0),
      .PHASEDIR     (1'b1),
      .PHASESTEP    (1'b1),
      .PHASELOADREG (1'b1),
      .PLLWAKESYNC  (1'b0),
      .ENCLKOP      (1'b0),
      .ENCLKOS      (1'b0),
      .ENCLKOS2     (1'b0),
      .ENCLKOS3     (1'b0),
      .LOCK         (locked),
      .INTLOCK      (),
      .REFCLK       ()
  );

endmodule

# ADC SAMPLE CLOCK AND LANES
# Complement balls follow the true ball (E2, E1, D1, B1, E3).
LOCATE COMP "adc_clk" SITE "F2";
IOBUF PORT "adc_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[0]" SITE "D2";
IOBUF PORT "adc_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[1]" SITE "C1";
IOBUF PORT "adc_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[2]" SITE "A2";
IOBUF PORT "adc_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "adc_lane[3]" SITE "F4";
IOBUF PORT "adc_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# SDRAM CLOCK, DATA AND MASKS
LOCATE COMP "sdram_clk" SITE "M3";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "P2";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "P1";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "N1";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "L1";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "M1";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "N2";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "L2";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "L3";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "P5";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "N4";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "N5";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "M4";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "L5";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "L4";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "K4";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "K1";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "N3";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "M5";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM ADDRESS AND COMMAND
LOCATE COMP "sdram_a[0]" SITE "N16";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "M17";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "N18";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "P17";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "N17";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "R16";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "R17";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "N19";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "N20";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "P19";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "P18";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "P20";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "R20";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "T20";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "U20";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "T19";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "R18";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "U19";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "T18";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "U18";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# REFERENCE CLOCK
LOCATE COMP "ref_clk" SITE "C18";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;

# HOST QUAD-SPI
LOCATE COMP "qspi_sclk" SITE "J20";
IOBUF PORT "qspi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_cs_n" SITE "K18";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "H20";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "qspi_io[1]" SITE "G20";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "qspi_io[2]" SITE "F20";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "qspi_io[3]" SITE "F19";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "irq_n" SITE "E20";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;

# TIMING
LOCATE COMP "pps_out" SITE "E19";
IOBUF PORT "pps_out" IO_TYPE=LVCMOS33;
LOCATE COMP "event_in[0]" SITE "D19";
IOBUF PORT "event_in[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "event_in[1]" SITE "C20";
IOBUF PORT "event_in[1]" IO_TYPE=LVCMOS33;

# FRONT END CONTROL
LOCATE COMP "fe_spi_sclk" SITE "K16";
IOBUF PORT "fe_spi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_spi_cs_n" SITE "K17";
IOBUF PORT "fe_spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_spi_mosi" SITE "J16";
IOBUF PORT "fe_spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_spi_miso" SITE "J17";
IOBUF PORT "fe_spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_gain[0]" SITE "H16";
IOBUF PORT "fe_gain[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_gain[1]" SITE "H17";
IOBUF PORT "fe_gain[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "fe_lock" SITE "H18";
IOBUF PORT "fe_lock" IO_TYPE=LVCMOS33;

# RESET AND STATUS
LOCATE COMP "reset_n" SITE "F16";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "E17";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "E18";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;

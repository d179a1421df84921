# SAMPLE CLOCK
FREQUENCY PORT "adc_clk" 120 MHz;

# REFERENCE, PLL OUTPUTS DERIVED BY THE TOOL
FREQUENCY PORT "ref_clk" 10 MHz;

# HOST
FREQUENCY PORT "qspi_sclk" 50 MHz;

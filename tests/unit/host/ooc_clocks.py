ctx.addClock("clk_sys62", 83)
ctx.addClock("qspi_sclk", 67)

`verilator_config
// simulation models of the device primitives are not design RTL
lint_off -file "*tests/tb/ecp5_models.sv"
// primitive outputs left open on purpose (CFLAG, INTLOCK, REFCLK, CLKOS3, CLKINTFB)
lint_off -rule PINCONNECTEMPTY -file "*rtl/ecp5/*"
// the sample-domain reset is also synchronized into clk_sys62 for the update crossing's reset handshake
lint_off -rule SYNCASYNCNET -file "*rtl/chorus_top.sv" -match "*rst_smp*"
// the DSP block's cascade, C and shift ports are not used
lint_off -rule PINMISSING -file "*rtl/ecp5/multiplier.v"
// the hold request sets the sample domain's hold asynchronously and also passes a plain synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/chorus_top.sv" -match "*hold_request*"

`verilator_config
// chorus_pkg also holds constants of other units, unused when the loop engine is linted alone.
lint_off -rule UNUSEDPARAM -file "*/chorus_pkg.sv"

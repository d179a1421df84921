`verilator_config
lint_off -rule UNUSEDPARAM -file "*/chorus_pkg.sv"

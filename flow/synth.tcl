# yosys -c flow/synth.tcl, with BUILD, TOP and FLATTEN in the environment
yosys -import

set build $::env(BUILD)
set top $::env(TOP)
set sources [lsort [glob rtl/*.sv]]
set sources [concat rtl/chorus_pkg.sv [lsearch -all -inline -not -exact $sources rtl/chorus_pkg.sv]]

# READ
foreach file [lsort [glob rtl/ecp5/*.v]] { read_verilog $file }
read_slang {*}$sources --top $top

# SYNTHESIZE
if {$::env(FLATTEN) eq "1"} {
  synth_ecp5 -nowidelut -top $top -json $build/$top.json
  tee -o $build/$top.stat.txt stat
} else {
  synth_ecp5 -nowidelut -noflatten -top $top
  tee -o $build/$top.hier.txt stat
}

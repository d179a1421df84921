#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/host}
seeds=${SEEDS:-"1 2 3 4"}
stage=${1:-all}
export TMPDIR=/tmp

cd "$root"
mkdir -p "$build"
rtl="rtl/chorus_pkg.sv rtl/sync_bit.sv rtl/qspi_target.sv rtl/meas_queue.sv rtl/global_regs.sv rtl/host_port.sv"

if [[ $stage == lint || $stage == all ]]; then
  verilator --lint-only -Wall tests/unit/host/lint.vlt $rtl --top-module host_port
fi

if [[ $stage == sim || $stage == all ]]; then
  iverilog -g2012 -o "$build/host_port_tb.vvp" -s host_port_tb $rtl tests/unit/host/host_port_tb.sv
  for seed in $seeds; do
    vvp -n "$build/host_port_tb.vvp" +seed="$seed" > "$build/sim_$seed.log" 2>&1 &
  done
  wait
  status=0
  for seed in $seeds; do
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim_$seed.log" | tail -1 || true)
    echo "seed $seed: ${summary:-no summary line}"
    grep -E '^read |^reads |^write FIFO|^old words' "$build/sim_$seed.log" || true
    if [[ ! $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
      grep -m 20 FAIL "$build/sim_$seed.log" || true
      status=1
    fi
  done
  [[ $status == 0 ]] || exit 1
fi

if [[ $stage == synth || $stage == all ]]; then
  yosys -q -l "$build/synth.log" -p "read_slang $rtl --top host_port; synth_ecp5 -nowidelut -top host_port -json $build/host_port.json; stat"
fi

if [[ $stage == ooc || $stage == all ]]; then
  if ! nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
      --json "$build/host_port.json" --pre-pack tests/unit/host/ooc_clocks.py \
      --report "$build/ooc_report.json" -l "$build/ooc.log" > /dev/null 2>&1; then
    tail -20 "$build/ooc.log"
    exit 1
  fi
  grep -E 'Max frequency|Max delay' "$build/ooc.log" | tail -4
fi

#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/snapshot}
export TMPDIR=/tmp

cd "$root"
mkdir -p "$build"
rtl="rtl/chorus_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/cfg_xing.sv rtl/async_fifo.sv rtl/qspi_target.sv
     rtl/meas_queue.sv rtl/global_regs.sv rtl/host_port.sv rtl/sdram_ctrl.sv rtl/snap_prefetch.sv rtl/snapshot.sv
     rtl/sdram_pins.sv rtl/ecp5/ddr_output.v rtl/ecp5/sdram_data_pad.v"

iverilog -g2012 -o "$build/tb_snapshot.vvp" -s tb_snapshot $rtl tests/tb/ecp5_models.sv \
  tests/unit/snapshot/sdram_model.sv tests/unit/snapshot/tb_snapshot.sv
vvp -n "$build/tb_snapshot.vvp" "$@" | tee "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1 || true)
if [[ ! $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "snapshot bench failed: ${summary:-no summary line}"
  exit 1
fi

#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/clockloss}
export TMPDIR=/tmp

cd "$root"
mkdir -p "$build"
rtl="rtl/reset_sync.sv rtl/sync_bit.sv rtl/count_xing.sv rtl/clock_monitor.sv rtl/sample_hold.sv rtl/capture.sv
     rtl/ecp5/lane_input.v tests/tb/ecp5_models.sv"

compile() {
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_clockloss \
    -Mdir "$build/$1" "${@:2}" tests/unit/clockloss/tb_clockloss.sv $rtl -o tb > "$build/$1.build.log" 2>&1 \
    || { tail -20 "$build/$1.build.log"; exit 1; }
}

run() {
  local name=$1 seed=$2 period=$3 log=$build/$1_$2_$3.log
  "$build/$name/tb" +seed="$seed" +period="$period" > "$log" 2>&1 || true
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || echo "no summary line"
}

compile bench
compile planted -DPLANT_LATENCY

status=0
for variant in "1 1000" "2 120000" "3 1000" "4 7919"; do
  set -- $variant
  summary=$(run bench "$1" "$2")
  echo "seed $1, TIC period $2: $summary"
  grep -E '^worst|^mean' "$build/bench_$1_$2.log" || true
  [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]] || { grep -m 10 FAIL "$build/bench_$1_$2.log" || true; status=1; }
done

# A monitor with three samples too many in its latency must fail the advance check.
summary=$(run planted 1 1000)
echo "planted latency error: $summary"
if [[ ! $summary =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
  echo "the planted latency error was not caught"
  status=1
fi
exit $status

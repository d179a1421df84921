#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/blanker}
export TMPDIR=/tmp

cd "$root"
mkdir -p "$build"
status=0

verilator --lint-only -Wall rtl/cfg_xing.sv rtl/blanker.sv --top-module blanker || status=1

# seed and clk_sys62 phase in ps
for run in "1 3100" "2 11900" "3 700" "4 15300"; do
  set -- $run
  python3 tests/unit/blanker/blanker_case.py --build "$build" --seed "$1" --sys-phase "$2" \
    > "$build/run_$1.log" 2>&1 &
done
wait
for seed in 1 2 3 4; do
  echo "seed $seed: $(tail -2 "$build/run_$seed.log" | tr '\n' ' ')"
  tail -1 "$build/run_$seed.log" | grep -qx passed || { grep FAIL "$build/run_$seed.log" | head; status=1; }
done

# a flipped expectation must fail
if python3 tests/unit/blanker/blanker_case.py --build "$build/planted" --plant > "$build/planted.log" 2>&1; then
  echo "planted flag flip was not caught"
  status=1
else
  echo "planted flag flip caught: $(grep -m1 FAIL "$build/planted.log")"
fi
exit $status

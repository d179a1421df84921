#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD:-$root/build/unit/timebase}
cd "$root"
mkdir -p "$work"

# scenarios with a coherent and a drifting ADC clock, then the planted faults
jobs=("--seed 1" "--seed 2" "--seed 3" "--seed 4 --drift" "--seed 5 --drift" "--seed 6")
plants=("--seed 1 --plant vernier" "--seed 1 --plant event_half")
status=0
index=0
for job in "${jobs[@]}" "${plants[@]}"; do
  python3 tests/unit/timebase/bench.py --work "$work" $job > "$work/run_$index.txt" 2>&1 &
  index=$((index + 1))
  if (( index % 3 == 0 )); then wait; fi
done
wait

index=0
for job in "${jobs[@]}"; do
  tail -n 1 "$work/run_$index.txt"
  grep -q ", 0 failures$" "$work/run_$index.txt" || { grep FAIL "$work/run_$index.txt" | head -5; status=1; }
  index=$((index + 1))
done
for job in "${plants[@]}"; do
  tail -n 1 "$work/run_$index.txt"
  if grep -qE ", [1-9][0-9]* failures$" "$work/run_$index.txt"; then
    echo "planted fault caught: $job"
  else
    echo "planted fault NOT caught: $job"
    status=1
  fi
  index=$((index + 1))
done
exit $status

#!/bin/bash
# Read-out with stub channels through holds, releases and buffer stalls, at several seeds.
# usage: tests/unit/readout/run.sh [BUILD_FOLDER]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$(mktemp -d)}
HERE=$ROOT/tests/unit/readout
RTL=$ROOT/rtl
mkdir -p "$BUILD"

verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_release -Mdir "$BUILD/obj" \
    "$RTL/chorus_pkg.sv" "$RTL/dump_readout.sv" "$HERE/tb_release.sv" > "$BUILD/build.log" 2>&1 \
    || { tail -20 "$BUILD/build.log"; exit 1; }

# Seed 4 holds V's TIC frames behind its release and brings the next TIC to
# the source two cycles after the gate reopens.
failed=0
passed=0
for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
    log=$BUILD/seed_$seed.log
    if timeout 300 "$BUILD/obj/Vtb_release" +seed="$seed" > "$log" 2>&1 &&
       grep -q "^seed $seed: " "$log" && grep -q "^0 failures$" "$log"; then
        passed=$((passed + 1))
    else
        echo "seed $seed FAILED"
        grep -m 10 "^FAIL" "$log" || tail -5 "$log"
        failed=$((failed + 1))
    fi
    grep "^seed $seed: " "$log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Search bank against model/search.py: detections with hand-off, a noise-only sweep, a missed start,
# a bad code length, a lone sample-domain reset in mid-sweep and a lone clk_sys62 reset after a detection.
# usage: tests/unit/search/run.sh [BUILD_FOLDER]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$(mktemp -d)}
HERE=$ROOT/tests/unit/search
RTL=$ROOT/rtl
mkdir -p "$BUILD"

SOURCES=("$RTL/ecp5/multiplier.v" "$RTL/ecp5/carry_add.v" "$RTL/ecp5/choose_adder_10.v" "$RTL/ecp5/choose_adder_17.v"
         "$ROOT/tests/tb/ecp5_models.sv")
for unit in sync_bit cfg_xing search_front search_lane search_core search_handoff search_bank; do
    SOURCES+=("$RTL/$unit.sv")
done

verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_search -Mdir "$BUILD/obj" \
    "${SOURCES[@]}" "$HERE/tb_search.sv" > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }

failed=0
passed=0
for name in ${CASES:-detect detect_late noise missed error reset_smp reset_sys62}; do
    folder=$BUILD/$name
    python3 "$HERE/search_case.py" make "$folder" --case "$name" > "$folder.model.txt"
    if "$BUILD/obj/Vtb_search" +case="$folder" > "$folder.sim.log" 2>&1 &&
       python3 "$HERE/search_case.py" check "$folder"; then
        passed=$((passed + 1))
    else
        echo "$name FAILED"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

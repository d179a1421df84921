#!/bin/bash
# Channel checks against model/channel.py: one channel on its own, then the whole array.
# usage: tests/unit/channel/run.sh [BUILD_FOLDER]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$(mktemp -d)}
HERE=$ROOT/tests/unit/channel
RTL=$ROOT/rtl
mkdir -p "$BUILD"

# the DSP multiplier and carry chain wrappers and their primitives' models
DEVICE_SOURCES=("$RTL/ecp5/multiplier.v" "$RTL/ecp5/carry_add.v" "$RTL"/ecp5/*_adder_*.v "$ROOT/tests/tb/ecp5_models.sv")

ARRAY_SOURCES=("${DEVICE_SOURCES[@]}")
for unit in chorus_pkg reset_sync sync_bit fanout code_ram channel update_xing code_writer \
            dump_readout tic_gate async_fifo channel_array; do
    ARRAY_SOURCES+=("$RTL/$unit.sv")
done

failed=0
passed=0

# DUAL-CLOCK FIFO
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_fifo -Mdir "$BUILD/fifo_obj" \
    "$RTL/reset_sync.sv" "$RTL/sync_bit.sv" "$RTL/async_fifo.sv" "$HERE/tb_fifo.sv" > "$BUILD/fifo_build.log" 2>&1
if "$BUILD/fifo_obj/Vtb_fifo" > "$BUILD/fifo.log" 2>&1 && grep -q "^1 passed, 0 failed" "$BUILD/fifo.log"; then
    passed=$((passed + 1))
else
    echo "fifo FAILED"
    failed=$((failed + 1))
fi

# UPDATE CROSSING THROUGH LONE RESETS
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_xing -Mdir "$BUILD/xing_obj" \
    "$RTL/chorus_pkg.sv" "$RTL/reset_sync.sv" "$RTL/sync_bit.sv" "$RTL/update_xing.sv" "$HERE/tb_xing.sv" \
    > "$BUILD/xing_build.log" 2>&1
if "$BUILD/xing_obj/Vtb_xing" > "$BUILD/xing.log" 2>&1 && grep -q "^0 failures" "$BUILD/xing.log"; then
    passed=$((passed + 1))
else
    echo "update crossing FAILED"
    failed=$((failed + 1))
fi

# ONE CHANNEL
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_channel -Mdir "$BUILD/channel_obj" \
    "${DEVICE_SOURCES[@]}" "$RTL/chorus_pkg.sv" "$RTL/code_ram.sv" "$RTL/channel.sv" "$HERE/tb_channel.sv" > "$BUILD/channel_build.log" 2>&1
for seed in 1 2 3; do
    case_folder=$BUILD/channel_case_$seed
    python3 "$HERE/channel_case.py" make "$case_folder" --seed $seed > /dev/null
    "$BUILD/channel_obj/Vtb_channel" +case="$case_folder" > "$case_folder/sim.log"
    if ! grep -q "Error" "$case_folder/sim.log" && python3 "$HERE/channel_case.py" check "$case_folder"; then
        passed=$((passed + 1))
    else
        echo "channel seed $seed FAILED"
        failed=$((failed + 1))
    fi
done

# A READ-OUT STALL OVER THREE DUMP BOUNDARIES: two dumps lost, the next one flags it
case_folder=$BUILD/channel_stall
python3 "$HERE/channel_case.py" make "$case_folder" --seed 2 --stall > /dev/null
"$BUILD/channel_obj/Vtb_channel" +case="$case_folder" > "$case_folder/sim.log"
if ! grep -q "Error" "$case_folder/sim.log" && python3 "$HERE/channel_case.py" check "$case_folder"; then
    passed=$((passed + 1))
else
    echo "channel with a read-out stall FAILED"
    failed=$((failed + 1))
fi

# TWO TICS TAKEN BEFORE THE FIRST TIC FRAME IS READ: both TIC latches, read in turn
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_tic_latch -Mdir "$BUILD/tic_latch_obj" \
    "${DEVICE_SOURCES[@]}" "$RTL/chorus_pkg.sv" "$RTL/code_ram.sv" "$RTL/channel.sv" "$HERE/tb_tic_latch.sv" \
    > "$BUILD/tic_latch_build.log" 2>&1
if "$BUILD/tic_latch_obj/Vtb_tic_latch" > "$BUILD/tic_latch.log" 2>&1 && grep -q "^0 failures" "$BUILD/tic_latch.log"; then
    passed=$((passed + 1))
else
    echo "TIC latches FAILED"
    grep "^FAIL" "$BUILD/tic_latch.log" || tail -5 "$BUILD/tic_latch_build.log"
    failed=$((failed + 1))
fi

# READ-OUT WITH ITS BUFFER HELD FULL: lost TICs counted in the next marker
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_readout -Mdir "$BUILD/readout_obj" \
    "$RTL/chorus_pkg.sv" "$RTL/dump_readout.sv" "$HERE/tb_readout.sv" > "$BUILD/readout_build.log" 2>&1
if "$BUILD/readout_obj/Vtb_readout" > "$BUILD/readout.log" 2>&1 && grep -q "^[1-9][0-9]* passed, 0 failed" "$BUILD/readout.log"; then
    passed=$((passed + 1))
else
    echo "read-out FAILED"
    failed=$((failed + 1))
fi

# ARRAY
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal --top-module tb_array -Mdir "$BUILD/array_obj" \
    "${ARRAY_SOURCES[@]}" "$HERE/tb_array.sv" > "$BUILD/array_build.log" 2>&1
# Seed 3 puts a dump boundary on a TIC sample and seed 2 one just after it, so
# a marker one stage early or late shows. Seed 2 also starts the count below
# 2^32, so it wraps the channels' 32-bit compare.
for seed in 2 3; do
    case_folder=$BUILD/array_case_$seed
    wrap=$([ "$seed" -eq 2 ] && echo --wrap || true)
    python3 "$HERE/array_case.py" make "$case_folder" --seed $seed $wrap > /dev/null
    "$BUILD/array_obj/Vtb_array" +case="$case_folder" > "$case_folder/sim.log"
    if ! grep -q "Error" "$case_folder/sim.log" && python3 "$HERE/array_case.py" check "$case_folder"; then
        passed=$((passed + 1))
    else
        echo "array seed $seed FAILED"
        failed=$((failed + 1))
    fi
done

# LONE RESETS IN MID-TRAFFIC, WITH THE BUFFER LOADED
for reset in sys62 smp; do
    case_folder=$BUILD/array_reset_$reset
    python3 "$HERE/array_case.py" make "$case_folder" --seed 1 > /dev/null
    "$BUILD/array_obj/Vtb_array" +case="$case_folder" +${reset}_reset=200000 > "$case_folder/sim.log"
    if ! grep -q "Error" "$case_folder/sim.log" && python3 "$HERE/array_case.py" check "$case_folder"; then
        passed=$((passed + 1))
    else
        echo "array with a lone $reset reset FAILED"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

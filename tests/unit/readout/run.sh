#!/bin/bash
# Read-out with stub channels through holds, releases and buffer stalls, at several seeds, then in the window after a release and with the barrier bench.
# usage: tests/unit/readout/run.sh [BUILD_FOLDER]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$(mktemp -d)}
HERE=$ROOT/tests/unit/readout
RTL=$ROOT/rtl
JOBS=${JOBS:-$(nproc)}
mkdir -p "$BUILD"

verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -j 0 --top-module tb_release -Mdir "$BUILD/obj" \
    "$RTL/chorus_pkg.sv" "$RTL/dump_readout.sv" "$RTL/tic_gate.sv" "$HERE/tb_release.sv" > "$BUILD/build.log" 2>&1 \
    || { tail -20 "$BUILD/build.log"; exit 1; }
verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -j 0 --top-module tb_barrier -Mdir "$BUILD/barrier_obj" \
    "$RTL/chorus_pkg.sv" "$RTL/dump_readout.sv" "$RTL/tic_gate.sv" "$HERE/tb_barrier.sv" > "$BUILD/barrier_build.log" 2>&1 \
    || { tail -20 "$BUILD/barrier_build.log"; exit 1; }

# Runs go to the background, at most JOBS at a time, and are judged in the
# order they were started once all have ended. A run without its exit status
# file was killed and fails.
runs=()

start() {
    local name=$1 binary=$2 seed=$3
    shift 3
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n || true; done
    rm -f "$BUILD/$name.status"
    ( timeout 300 "$binary" +seed="$seed" "$@" > "$BUILD/$name.log" 2>&1; echo $? > "$BUILD/$name.status" ) &
    runs+=("$name $seed")
}

run() {
    start "$1" "$BUILD/obj/Vtb_release" "${@:2}"
}

barrier() {
    start "$1" "$BUILD/barrier_obj/Vtb_barrier" "${@:2}"
}

# Seed 4 holds V's TIC frames behind its release and brings the next TIC to
# the source two cycles after the gate reopens.
for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
    run "seed_$seed" "$seed"
done

# Window runs end every hold 0 to 8 valid samples after a TIC and put the
# first TIC after R 0 to 40 samples on, while the buffer drains too fast to
# fill, so no TIC may be lost. The double-stop runs start half the holds
# right after the first TIC from the previous R, while the TIC before that
# release may still be owed. A hold lasts at least the four 1 us windows
# and the 32 held cycles that the hold unit waits after the clock returns.
WINDOW=(+window=1 +hold_min=512 +stall_rate=0 +drain_divider=1 +dump_min=2000 +dump_span=2000 +cycles=600000)
for seed in ${WINDOW_SEEDS:-11 12 13 14}; do
    run "window_$seed" "$seed" "${WINDOW[@]}"
done
for seed in ${DOUBLE_STOP_SEEDS:-21 22}; do
    run "double_stop_$seed" "$seed" "${WINDOW[@]}" +chain=50
done

# Burst runs follow every window hold with three runs of 1 to 3 valid
# samples, each holding a TIC, so four stops fall within nine valid samples
# and three or more TICs are owed at once.
for seed in ${BURST_SEEDS:-31 32}; do
    run "burst_$seed" "$seed" "${WINDOW[@]}" +burst=3 +no_loss=1
done

# Channels start and stop between TICs, so each TIC has its own set of
# channels and each TIC frame must read the latch of its own TIC.
for seed in ${STARTS_SEEDS:-1 2 3 4}; do
    run "starts_$seed" "$seed" +run_toggle=2000
done

# The buffer never fills and every hold lasts 4 us or more, so no TIC may be
# lost. Runs of as little as one valid sample between stops can keep two
# TICs in the channel stages through two releases, so the TIC after the
# second release meets two TICs owed.
ROOM=(+stall_rate=0 +drain_divider=1 +period=1000 +dump_min=20000 +dump_span=100000 +hold_min=480 +gap_min=1
      +no_loss=1 +cycles=8000000)
for seed in ${ROOM_SEEDS:-1 2}; do
    run "room_$seed" "$seed" "${ROOM[@]}"
done

# Barrier runs use stub channels that start and stop, so TIC sets differ and
# some are empty, and whose TIC latches are queues whose headers are checked.
# Chained holds put a TIC in runs of a few valid samples, so several TICs
# wait in the stages at once. The full runs release holds while
# release_full, which the hold unit never does, so that 16 TICs are owed and
# the 17th is lost. The reset runs reset the read-out in runs and in holds.
CHAIN=(+cycles=1200000 +chain=90 +chain_length=2 +toggle_rate=300 +all_stop=20)
ON_R=(+cycles=1200000 +chain=100 +tic_on_r=1 +hold_min=40 +toggle_rate=500)
STALL=(+cycles=1200000 +stall_rate=40000 +drain_divider=3 +dump_min=500 +dump_span=1000 +chain=70 +toggle_rate=1000)
FULL=(+cycles=1200000 +stall_rate=20000 +stall_max=400000 +drain_divider=4 +ignore_full=1 +release_cap=16 +chain=80
      +hold_min=40 +long_gap=1 +toggle_rate=500 +all_stop=10)
RESET=(+cycles=1200000 +reset_rate=30000 +chain=70 +stall_rate=100000 +drain_divider=2 +all_stop=10 +toggle_rate=400)
for seed in ${BARRIER_SEEDS:-31 32}; do
    barrier "barrier_chain_$seed" "$seed" "${CHAIN[@]}"
    barrier "barrier_on_r_$seed" "$seed" "${ON_R[@]}"
    barrier "barrier_stall_$seed" "$seed" "${STALL[@]}"
    barrier "barrier_full_$seed" "$seed" "${FULL[@]}"
    barrier "barrier_reset_$seed" "$seed" "${RESET[@]}"
done

wait

failed=0
passed=0
for entry in "${runs[@]}"; do
    read -r name seed <<< "$entry"
    log=$BUILD/$name.log
    if [ "$(cat "$BUILD/$name.status" 2>/dev/null)" = 0 ] &&
       grep -q "^seed $seed: " "$log" && grep -q "^0 failures$" "$log"; then
        passed=$((passed + 1))
    else
        echo "$name FAILED"
        grep -m 10 "^FAIL" "$log" || tail -5 "$log" || true
        failed=$((failed + 1))
    fi
    grep "^seed $seed: " "$log" | sed "s/^/$name /" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${TB_WORK:-/var/cache/chorus-work/tb}
obj=$work/obj
mkdir -p "$work"

# Modules are found by name in rtl/, so files of units still being written
# are not read. TB_STUB_UNITS names units taken from TB_STUBS instead.
sources=("$repo/rtl/chorus_pkg.sv" "$repo/rtl/chorus_top.sv" "$here/ecp5_models.sv")
for unit in ${TB_STUB_UNITS:-}; do
  echo "build: $unit from ${TB_STUBS:?TB_STUBS not set}" >&2
  sources+=("$TB_STUBS/$unit.sv")
done
for unit in channel_array loop_engine host_port; do
  if [ ! -f "$repo/rtl/$unit.sv" ] && [[ " ${TB_STUB_UNITS:-} " != *" $unit "* ]]; then
    echo "build: rtl/$unit.sv is missing" >&2
    exit 1
  fi
done

verilator --cc --exe --build -O3 -j "${TB_JOBS:-$(nproc)}" \
  --top-module chorus_top --pins-inout-enables ${TB_VERILATOR_FLAGS:-} \
  --x-assign ${TB_X_ASSIGN:-unique} --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -CFLAGS "-std=c++17" -MAKEFLAGS "OPT_FAST=${TB_OPT_FAST:--O2} OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  -y "$repo/rtl" -y "$repo/rtl/ecp5" +libext+.sv+.v \
  -Mdir "$obj" -o chorus_tb \
  "$here/tb.vlt" "${sources[@]}" "$here/harness.cpp" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log" >&2
  exit 1
}
echo "$obj/chorus_tb"

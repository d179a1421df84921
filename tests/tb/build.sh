#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${TB_WORK:-/var/cache/chorus-work/tb}
obj=$work/obj
mkdir -p "$work"

if [ -n "${TB_NETLIST:-}" ]; then
  # SYNTHESIZED NETLIST
  # Cells come from the installed yosys library, read where it is installed.
  # Its DP16KD is an empty box and Verilator cannot take its TRELLIS_IO on a
  # top-level pad, so the project's models are read first and win; they must
  # be the only modules declared twice. NO_INCLUDES keeps the
  # library from reading its flip-flop and I/O files twice.
  cells=$(yosys-config --datdir)
  if [ ! -f "$TB_NETLIST" ] || [ ! -f "$cells/ecp5/cells_sim.v" ] || [ ! -f "$cells/simcells.v" ]; then
    echo "build: netlist $TB_NETLIST or the yosys cell library is missing" >&2
    exit 1
  fi
  sources=("$here/ecp5_models.sv" "$cells/ecp5/cells_sim.v" "$cells/simcells.v" "$TB_NETLIST")
  options=(-I"$cells/ecp5" +define+NO_INCLUDES -CFLAGS -DCHORUS_NETLIST "$here/tb.vlt" "$here/netlist.vlt")
else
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
  # The hand-built carry chains are simulated as word adds (rtl/ecp5/carry_add.v,
  # checked against the cells by tests/checks/test_carry_model.py).
  options=(-y "$repo/rtl" -y "$repo/rtl/ecp5" +libext+.sv+.v +define+CARRY_WORD_MODEL "$here/tb.vlt")
fi

# A compiler cache serves the planted-fault builds, which differ from this one in a single module.
objcache=
if command -v ccache > /dev/null; then
  objcache=ccache
fi

# Verilator leaves -j off its make when it finds a parent make's jobserver, and
# under make test's three lanes that left the compile with one job, so the
# parent's make flags are dropped here.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
verilator --cc --exe --build -O3 -j "${TB_JOBS:-$(nproc)}" \
  --top-module chorus_top --pins-inout-enables ${TB_VERILATOR_FLAGS:-} \
  --x-assign ${TB_X_ASSIGN:-unique} --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -CFLAGS "-std=c++17" -MAKEFLAGS "OPT_FAST=${TB_OPT_FAST:--O2} OPT_SLOW=-O1 OPT_GLOBAL=-O2 OBJCACHE=$objcache" \
  -Mdir "$obj" -o chorus_tb \
  "${options[@]}" "${sources[@]}" "$here/harness.cpp" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log" >&2
  exit 1
}

if [ -n "${TB_NETLIST:-}" ]; then
  # The duplicates are kept beside the model, because a build with nothing
  # to do prints no warnings. The project's CCU2C, read first, has the sum
  # and carry equations of the library's.
  if ! grep -q "Built from 0.000 MB sources in 0 modules" "$work/build.log"; then
    grep -o "Duplicate declaration of module: '[^']*'" "$work/build.log" | sort -u > "$obj/duplicates.txt" || true
  fi
  twice=$(cat "$obj/duplicates.txt" 2>/dev/null || true)
  expected=$(printf "Duplicate declaration of module: '%s'\n" CCU2C DP16KD TRELLIS_IO)
  if [ "$twice" != "$expected" ]; then
    echo "build: expected CCU2C, DP16KD and TRELLIS_IO to be the only duplicates, found: ${twice:-none}" >&2
    exit 1
  fi
fi
echo "$obj/chorus_tb"

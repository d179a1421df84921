#!/usr/bin/env python3
"""List every clock-domain crossing of a synthesized or routed ECP5 netlist and check each one."""
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# Registers that take data from another domain on purpose. Each is held
# stable in its source domain by a handshake whose own signals pass
# synchronizers, so it is sampled only long after it settled.
HELD_DATA = {
    "capture_cfg.held*": "configuration word held until its toggle handshake completes",
    "blanking.settings_xing.held*": "blanker settings held until their toggle handshake completes",
    "blanking.announce_held*": "newest statistics window held until its toggle is acknowledged",
    "channels.crossing.held*": "update message held until its toggle is acknowledged",
    "host.target.read_address": "READ address held from its request toggle until the next READ",
    "host.target.read_data": "READ answer held from its answer token until the next answer",
    "host.target.fifo_memory*": "posted write words, read only after the Gray write pointer passed them",
    "host.queue.memory*": "measurement words, read only up to the held write pointer",
    "host.queue.visible_pointer": "queue write pointer held until its toggle is acknowledged",
    "host.queue.visible_flush": "flush flag held with the queue write pointer",
    "search.held_command*": "search command snapshot held until its four-phase handshake completes",
    "search.report_cross.held*": "search report held until its toggle handshake completes",
    "snap.*held*": "snapshot command, status, length, seek address and stream state held across toggle handshakes",
    "time_base.message_held*": "time-base message held until its toggle is acknowledged",
    "time_base.record_held*": "capture record held until its toggle is acknowledged",
    "monitor_report.held*": "clock-monitor report word held until its toggle handshake completes",
    "loss_report.held*": "sample-domain loss report held until its toggle handshake completes",
    "monitor.held_base*": "count at the loss, held from the loss and read after the request is synchronized",
}
# Registers that take a word from another output of the same PLL at a fixed
# phase. Their budget is in the external interface timing, and the clock pair
# must match.
PHASE_ALIGNED = {
    "snap.sdram.read_phase_word*": ("clk_sdram_rd", "clk_sys125",
                                    "SDRAM read word, 6 ns from clk_sdram_rd to the next clk_sys125 edge"),
}
SYNCHRONIZER = re.compile(r"sync|meta", re.IGNORECASE)

COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "DELAYF"}
SEQUENTIAL_CLOCK = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK", "IDDRX1F": "SCLK", "ODDRX1F": "SCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="chorus_top")
    parser.add_argument("--list", action="store_true", help="print every crossing group")
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
        module = design["modules"][args.top]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"check_crossings: cannot read {args.netlist}: {error}")

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    # Synthesis names a flip-flop after whatever net was left at its output,
    # often a LUT input several cells away, so a flip-flop is known by the RTL
    # names of its Q net instead (the nets that carry hdlname). One whose Q
    # net lost them matches no pattern, which is why held registers are
    # declared with (* keep *).
    rtl_names = defaultdict(set)
    for name, net in module["netnames"].items():
        if "hdlname" in net.get("attributes", {}):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    rtl_names[bit].add(name)

    register_of, aliases, cells_of = {}, defaultdict(set), defaultdict(list)
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            found = sorted(rtl_names.get(cell["connections"]["Q"][0], ()),
                           key=lambda name: (name.count("."), len(name), name))
            base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
            source = cell.get("attributes", {}).get("src", "").split("|")[0]
            if base in found:
                register = base
            else:
                register = found[0] if found else f"{cell_name} (no RTL name, {source})"
        else:
            found = [cell_name]
            register = cell_name
        register_of[cell_name] = register
        aliases[register].update(found)
        cells_of[register].append(cell_name)

    def named(register, patterns):
        return any(fnmatch.fnmatch(name, pattern) for name in aliases[register] for pattern in patterns)

    def synchronizer(register):
        return bool(aliases[register]) and all(SYNCHRONIZER.search(name.split(".")[-1]) for name in aliases[register])

    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    ports[bit] = name

    # DRIVERS
    driver = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    def parameter(cell, name):
        value = cell["parameters"].get(name, "0")
        return int(value, 2) if isinstance(value, str) and set(value) <= {"0", "1"} else int(value)

    def clock_of(cell, port):
        kind = cell["type"]
        if kind == "DP16KD":
            # every port name ends in its side letter, then an optional bit index
            side = port.rstrip("0123456789")[-1]
            # At 36 bits port A writes and port B reads, each through the data
            # pins of both sides.
            if parameter(cell, "DATA_WIDTH_A") == 36 and port.startswith("DI"):
                side = "A"
            if parameter(cell, "DATA_WIDTH_B") == 36 and port.startswith("DO"):
                side = "B"
            return cell["connections"]["CLKA" if side == "A" else "CLKB"][0]
        if kind == "MULT18X18D":
            return cell["connections"].get("CLK0", [None])[0]
        return cell["connections"].get(SEQUENTIAL_CLOCK.get(kind, ""), [None])[0]

    # SOURCE DOMAINS OF A NET BIT
    memo = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if bit in ports:
            result = frozenset({("pin", ports[bit])})
        elif bit not in driver:
            result = frozenset()
        else:
            cell_name, port = driver[bit]
            cell = module["cells"][cell_name]
            if cell["type"] in COMBINATIONAL or (cell["type"] == "MULT18X18D" and clock_of(cell, port) in (None, "0")):
                found = set()
                for in_port, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(in_port) == "input":
                        for in_bit in bits:
                            found |= sources(in_bit)
                result = frozenset(found)
            elif cell["type"] == "TRELLIS_DPR16X4":
                # A distributed RAM read asynchronously is a FIFO's storage:
                # its words are read only after the synchronized write pointer
                # has passed them, so the read address alone sets the domain.
                found = set()
                for in_bit in cell["connections"].get("RAD", []):
                    found |= sources(in_bit)
                result = frozenset(found)
            elif cell["type"] == "EHXPLLL":
                result = frozenset()
            else:
                result = frozenset({("clock", clock_of(cell, port))})
        memo[bit] = result
        return result

    # SINKS
    crossings = defaultdict(set)
    sys.setrecursionlimit(1_000_000)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            inputs = ["DI", "CE"] + (["LSR"] if cell["parameters"].get("SRMODE") != "ASYNC" else [])
        elif kind == "TRELLIS_DPR16X4":
            # the read address is combinational, so only the write side is clocked
            inputs = [p for p in cell["connections"] if p.startswith(("DI", "WAD", "WRE"))]
        elif kind in ("DP16KD", "MULT18X18D"):
            inputs = [p for p, d in cell.get("port_directions", {}).items()
                      if d == "input" and not p.startswith("CLK") and not p.startswith("RST")]
        else:
            continue
        for port in inputs:
            clock = clock_of(cell, port)
            if clock in (None, "0", "1"):
                continue
            for bit in cell["connections"].get(port, []):
                for kind_, source in sources(bit):
                    if kind_ == "clock" and source not in (clock, None, "0", "1"):
                        crossings[(names.get(source, str(source)), names.get(clock, str(clock)))].add(register_of[cell_name])

    # SOURCE REGISTERS OF ONE SINK, FOR THE CROSSINGS NOT INTO A SYNCHRONIZER
    def source_registers(bit, clock, seen):
        if not isinstance(bit, int) or bit in seen or bit not in driver:
            return set()
        seen.add(bit)
        cell_name, port = driver[bit]
        cell = module["cells"][cell_name]
        if cell["type"] in COMBINATIONAL or cell["type"] == "TRELLIS_DPR16X4":
            found = set()
            for in_port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(in_port) == "input" and in_port != "WCK":
                    for in_bit in bits:
                        found |= source_registers(in_bit, clock, seen)
            return found
        source_clock = clock_of(cell, port)
        return {register_of[cell_name]} if source_clock not in (clock, None, "0", "1") else set()

    def held_source(dest_register):
        found = set()
        for cell_name in cells_of[dest_register]:
            cell = module["cells"][cell_name]
            clock = clock_of(cell, "DI")
            for port in ("DI", "CE"):
                for bit in cell["connections"].get(port, []):
                    found |= source_registers(bit, clock, set())
        return found and all(named(register, HELD_DATA) for register in found), found

    # CLASSIFY
    failures, lines = 0, []
    for (source, dest), registers in sorted(crossings.items()):
        synchronized = {r for r in registers if synchronizer(r)}
        held = {r for r in registers - synchronized if held_source(r)[0]}
        phase = {r for r in registers - synchronized - held
                 if any(named(r, [pattern]) and (source, dest) == clocks[:2]
                        for pattern, clocks in PHASE_ALIGNED.items())}
        unchecked = registers - synchronized - held - phase
        failures += len(unchecked)
        lines.append(f"{source} -> {dest}: {len(synchronized)} synchronizer stages, {len(held)} held-data registers, "
                     f"{len(phase)} fixed-phase registers, {len(unchecked)} unchecked")
        if args.list:
            for register in sorted(synchronized):
                lines.append(f"    sync  {register}")
            for register in sorted(held):
                lines.append(f"    held  {register}")
            for register in sorted(phase):
                lines.append(f"    phase {register}")
        for register in sorted(unchecked):
            others = sorted(aliases[register] - {register})
            also = f" (also {', '.join(others)})" if others else ""
            lines.append(f"    UNCHECKED {register}{also} from {sorted(held_source(register)[1])[:4]}")
    print("\n".join(lines) if lines else "no crossings found")
    if not crossings:
        sys.exit("check_crossings: no crossings at all, the netlist cannot be this design")
    if failures:
        sys.exit(f"check_crossings: {failures} registers take another domain's data without a synchronizer")
    print(f"check_crossings: {len(crossings)} clock pairs, every crossing synchronized or held")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flip-flops, LUT4 and CCU2C cells of one synthesized module, grouped by the register or net they belong to."""
import argparse
import collections
import json
import re
import sys

COUNTED = ("TRELLIS_FF", "LUT4", "CCU2C")
PRIMITIVE = re.compile(r"_(TRELLIS_FF|CCU2C|LUT4|DP16KD|MULT18X18D|TRELLIS_COMB)(_|$)")
INDEX = re.compile(r"\[\d+\]")


def register(name, merge_indices):
    # Yosys names a flip-flop after the register it holds.
    name = name.lstrip("\\")
    cut = PRIMITIVE.search(name)
    base = name[:cut.start()] if cut else name
    return INDEX.sub("[*]", base) if merge_indices else base


def breakdown(netlist, module, merge_indices):
    modules = netlist["modules"]
    if module not in modules:
        raise SystemExit(f"module {module} not in the netlist")
    cells = modules[module]["cells"]

    # NET SINKS
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append((name, port))

    # A LUT or carry cell belongs to the nearest register it feeds, found
    # breadth first through other LUT and carry cells. Where several
    # registers lie at that depth, the most common name wins.
    def owner(start):
        seen, frontier = {start}, [start]
        while frontier:
            found = collections.Counter()
            following = []
            for name in frontier:
                cell = cells[name]
                directions = cell.get("port_directions", {})
                for port, bits in cell["connections"].items():
                    if directions.get(port) != "output":
                        continue
                    for bit in bits:
                        for sink, pin in sinks.get(bit, []):
                            kind = cells[sink]["type"]
                            if kind == "TRELLIS_FF":
                                label = register(sink, merge_indices)
                                found[label if pin == "DI" else f"{label} ({pin})"] += 1
                            elif kind in ("LUT4", "CCU2C"):
                                if sink not in seen:
                                    seen.add(sink)
                                    following.append(sink)
                            else:
                                found[f"({kind} input)"] += 1
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return "(module output)"

    groups = collections.defaultdict(collections.Counter)
    others = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            groups[register(name, merge_indices)][kind] += 1
        elif kind in COUNTED:
            groups[owner(name)][kind] += 1
        elif not kind.startswith("$scopeinfo"):
            others[kind] += 1
    return groups, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of a flattened synth_ecp5 run")
    parser.add_argument("--module", required=True)
    parser.add_argument("--per-index", action="store_true", help="keep array indices apart")
    parser.add_argument("--markdown", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    groups, others = breakdown(netlist, args.module, not args.per_index)
    if not groups:
        sys.exit(f"no LUT4, CCU2C or TRELLIS_FF cell in {args.module}")

    rows = sorted(groups.items(), key=lambda item: -sum(item[1].values()))
    totals = collections.Counter()
    for _, counts in rows:
        totals.update(counts)

    if args.markdown:
        print("| Group | FF | LUT4 | CCU2C |")
        print("|---|---|---|---|")
        for group, counts in rows:
            print(f"| `{group}` | {counts['TRELLIS_FF']} | {counts['LUT4']} | {counts['CCU2C']} |")
        print(f"| total | {totals['TRELLIS_FF']} | {totals['LUT4']} | {totals['CCU2C']} |")
    else:
        print(f"{'group':48s} {'FF':>6s} {'LUT4':>6s} {'CCU2C':>6s}")
        for group, counts in rows:
            print(f"{group:48s} {counts['TRELLIS_FF']:6d} {counts['LUT4']:6d} {counts['CCU2C']:6d}")
        print(f"{'total':48s} {totals['TRELLIS_FF']:6d} {totals['LUT4']:6d} {totals['CCU2C']:6d}")
    if others:
        print("other cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(others.items())))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Deepest LUT4 paths into the flip-flops of one synthesized module, a carry chain counted as one level."""
import argparse
import functools
import json
import sys

LOGIC = ("LUT4", "CCU2C")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of a flattened synth_ecp5 run")
    parser.add_argument("--module", required=True)
    parser.add_argument("--paths", type=int, default=10)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.module not in modules:
        sys.exit(f"module {args.module} not in the netlist")
    module = modules[args.module]
    cells = module["cells"]

    # DRIVERS AND NAMES
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    names = {}
    for name, net in module.get("netnames", {}).items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names.setdefault(bit, name)

    # A LUT4 adds a level. A carry cell adds one for its operands, and none
    # along the chain from the cell below it.
    sys.setrecursionlimit(1_000_000)

    @functools.lru_cache(maxsize=None)
    def depth(name):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        best = 1
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                source = driver.get(bit) if isinstance(bit, int) else None
                if source is None or cells[source]["type"] not in LOGIC:
                    continue
                level = depth(source) if (cell["type"] == "CCU2C" and port == "CIN") else depth(source) + 1
                best = max(best, level)
        return best

    ends = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        register = names.get(cell["connections"]["Q"][0], name)
        for pin in ("DI", "CE", "LSR"):
            for bit in cell["connections"].get(pin, []):
                source = driver.get(bit) if isinstance(bit, int) else None
                if source is not None and cells[source]["type"] in LOGIC:
                    ends.append((depth(source), register, pin))
    if not ends:
        sys.exit(f"no flip-flop of {args.module} is fed by a LUT4 or carry cell")

    ends.sort(key=lambda end: (-end[0], end[1], end[2]))
    levels = {}
    for level, _, _ in ends:
        levels[level] = levels.get(level, 0) + 1
    print("levels  flip-flop inputs")
    for level in sorted(levels, reverse=True):
        print(f"{level:6d}  {levels[level]}")
    print("deepest:")
    for level, register, pin in ends[:args.paths]:
        print(f"{level:6d}  {register}.{pin}")


if __name__ == "__main__":
    main()

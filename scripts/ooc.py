#!/usr/bin/env python3
"""Out-of-context synthesis and place and route of each unit, a third above its clock."""
import argparse
import pathlib
import subprocess
import sys

from pnr_report import read_run

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
# unit, frequency in MHz: sample-domain units at 160, clk_sys62 units at 83,
# the snapshot unit at 167 for clk_sys125. nextpnr takes the unit's figure for
# every clock, and a unit with clocks of different speeds is judged per clock,
# each a third above its own.
# The capture is timed only in the full image, because its DELAYF and IDDRX1F
# cells need their pins, which an out-of-context run does not have.
# The blanker and statistics are timed without the capture for that reason,
# and the snapshot unit leaves its SDRAM I/O cells to the top level.
UNITS = [("channel", 160), ("channel_array", 160), ("blanker", 160), ("loop_engine", 83), ("host_port", 83),
         ("search_bank", 160), ("snapshot", 167), ("timebase", 167), ("fe_spi", 83), ("sample_hold", 160), ("clock_monitor", 167)]
# a list gives every clock the unit's frequency, a dict each clock its own
CLOCKS = {"channel": ["clk_smp"], "channel_array": ["clk_smp", "clk_sys62"], "blanker": ["clk_smp", "clk_sys62"],
          "loop_engine": ["clk_sys62"], "host_port": ["clk_sys62", "qspi_sclk"], "search_bank": ["clk_smp", "clk_sys62"],
          "snapshot": {"clk_smp": 160, "clk_sys125": 167, "clk_sys62": 83, "qspi_sclk": 67},
          "timebase": {"clk_sys125": 167, "clk_sys62": 83}, "fe_spi": ["clk_sys62"],
          "sample_hold": ["clk_smp"], "clock_monitor": ["clk_sys125", "clk_smp"]}


def sources():
    files = sorted(pathlib.Path("rtl").glob("*.sv"))
    files.remove(pathlib.Path("rtl/chorus_pkg.sv"))
    return ["rtl/chorus_pkg.sv", *map(str, files)]


def run_unit(build, unit, mhz, seed):
    folder = build / unit
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{unit}.json"
    read = " ".join(f"read_verilog {f};" for f in sorted(map(str, pathlib.Path("rtl/ecp5").glob("*.v"))))
    script = f"{read} read_slang {' '.join(sources())} --top {unit}; synth_ecp5 -nowidelut -top {unit} -json {netlist}; tee -o {folder}/stat.txt stat"
    synth = subprocess.run(["yosys", "-q", "-l", str(folder / "synth.log"), "-p", script])
    if synth.returncode != 0:
        return None, f"{unit}: synthesis failed"
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--out-of-context", "--placer", "static",
               "--seed", str(seed), "--freq", str(mhz), "--report", str(folder / "report.json"),
               "-l", str(folder / "nextpnr.log")]
    if isinstance(CLOCKS[unit], dict):
        # An LPF would need every port placed, so the clocks are set from Python.
        constraints = folder / "clocks.py"
        constraints.write_text("".join(f'ctx.addClock("{clock}", {target})\n'
                                       for clock, target in CLOCKS[unit].items()))
        command += ["--pre-pack", str(constraints)]
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL), folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", nargs="*")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    chosen = [u for u in UNITS if not args.units or u[0] in args.units]

    jobs, failures, lines = [], 0, []
    for unit, mhz in chosen:
        process, folder = run_unit(build, unit, mhz, args.seed)
        if process is None:
            lines.append(folder)
            failures += 1
        else:
            jobs.append((unit, mhz, process, folder))
    for unit, mhz, process, folder in jobs:
        returncode = process.wait()
        targets = CLOCKS[unit] if isinstance(CLOCKS[unit], dict) else {clock: mhz for clock in CLOCKS[unit]}
        unit_lines, met = read_run(folder, targets, returncode)
        failures += not met
        lines += [f"{unit}: nextpnr exit {returncode}", *unit_lines]
    text = "\n".join(lines)
    (build / "summary.txt").write_text(text + "\n")
    print(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

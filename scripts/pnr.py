#!/usr/bin/env python3
"""Place and route the full image on several seeds side by side and summarise the reports."""
import argparse
import os
import pathlib
import subprocess
import sys
import time

from pnr_report import read_run

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
LPF = ["constraints/pins.lpf", "constraints/timing.lpf"]
TIMEOUT = 4 * 3600
PLACER_OPTIONS = {"heap": ["--placer-heap-cell-placement-timeout", "0"]}
FLOORPLAN = ["--pre-place", "flow/floorplan_place.py", "--pre-route", "flow/floorplan_check.py"]


def launch(build, netlist, seed, placer, floorplan):
    folder = build / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--placer", placer, *PLACER_OPTIONS.get(placer, []),
               "--router", "router2", "--seed", str(seed),
               "--report", str(folder / "report.json"), "--detailed-timing-report",
               "--write", str(folder / "routed.json"), "--textcfg", str(folder / "chorus.config"),
               "-l", str(folder / "nextpnr.log"), *(FLOORPLAN if floorplan else [])]
    for lpf in LPF:
        command += ["--lpf", lpf]
    (folder / "floorplan.txt").unlink(missing_ok=True)
    environment = {**os.environ, "FLOORPLAN_REPORT": str(folder / "floorplan.txt")}
    log = open(folder / "stdout.txt", "w")
    return folder, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)


# timing constraints of the full image, from constraints/timing.lpf and the PLL
CLOCKS = {"adc_clk": 120.0, "clk_sys125": 125.0, "clk_sys62": 62.5, "qspi_sclk": 50.0}
PERIODS = {clock: 1000.0 / mhz for clock, mhz in CLOCKS.items()}

# fixed-phase pairs, each bounded by its window in External interface timing
WINDOWS = {("clk_sdram_rd", "clk_sys125"): 5.5}


def summarise(folder, seed, returncode, seconds, floorplan):
    lines, met = read_run(folder, CLOCKS, returncode, PERIODS, gray=True, floorplan=floorplan,
                           windows=WINDOWS)
    return [f"seed {seed}: nextpnr exit {returncode}, {seconds / 60:.1f} min", *lines], met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--committed-seed", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=0, help="runs at once, all seeds if 0")
    parser.add_argument("--placer", default="static")
    parser.add_argument("--floorplan", action="store_true", help="bind cells to the regions of flow/floorplan.json")
    parser.add_argument("--timeout", type=float, default=TIMEOUT, help="seconds before a seed is stopped")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.json).resolve()
    jobs = args.jobs or len(args.seeds)
    waiting = list(args.seeds)
    running, finished = [], []
    while waiting or running:
        while waiting and len(running) < jobs:
            seed = waiting.pop(0)
            running.append((seed, time.time(), *launch(build, netlist, seed, args.placer, args.floorplan)))
        time.sleep(5)
        for entry in list(running):
            seed, start, folder, process = entry
            returncode = process.poll()
            if returncode is None and time.time() - start > args.timeout:
                process.kill()
                process.wait()
                returncode = "timeout"
            if returncode is not None:
                running.remove(entry)
                finished.append((seed, folder, returncode, time.time() - start))

    summary, committed_met, any_other_met = [], False, False
    for seed, folder, returncode, seconds in sorted(finished):
        lines, met = summarise(folder, seed, returncode, seconds, args.floorplan)
        summary += lines
        if seed == args.committed_seed:
            committed_met = met
        else:
            any_other_met |= met
        if seed == args.committed_seed and (folder / "routed.json").exists():
            subprocess.run(["python3", "scripts/placement_png.py", str(folder / "routed.json"),
                            str(build / "placement.png")], check=False)
            subprocess.run(["ecppack", "--compress", str(folder / "chorus.config"), str(build / "chorus.bit")],
                           check=False)

    verdict = committed_met and any_other_met
    summary.append(f"committed seed {args.committed_seed} {'met' if committed_met else 'NOT met'}; "
                   f"another seed {'met' if any_other_met else 'NOT met'}")
    text = "\n".join(summary)
    (build / "summary.txt").write_text(text + "\n")
    print(text)
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()

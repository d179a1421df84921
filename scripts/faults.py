#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, then check that every row is caught."""
import argparse
import os
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TABLE = pathlib.Path("tests/faults/faults.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "seed"]

RTL_FILES = ["rtl/channel.sv", "rtl/loop_sequencer.sv", "rtl/capture.sv", "rtl/qspi_target.sv",
             "rtl/meas_queue.sv", "rtl/dump_readout.sv"]
CONSTRAINT_FILES = ["constraints/timing.lpf", "constraints/pins.lpf"]

# Catchers run on the faulty copy, in order; the fault is caught when one fails.
CATCHERS = [
    "python3 scripts/check_pins.py --top rtl/chorus_top.sv",
    "python3 scripts/check_timing.py",
    "make -s lint",
    "bash tests/tb/run_all.sh --fail-fast",
]


# OPERATORS
def op_compare(line):
    for old, new in (("==", "!="), ("!=", "==")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_arith(line):
    for old, new in ((" + ", " - "), (" - ", " + ")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_constant(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    value = int(match.group(2)) + 1
    return line[:match.start()] + f"{match.group(1)}'d{value}" + line[match.end():]


def op_bit(line):
    for old, new in (("1'b1", "1'b0"), ("1'b0", "1'b1")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_frequency(line):
    match = re.search(r'(FREQUENCY\s+PORT\s+"\w+"\s+)([\d.]+)(\s+MHz)', line)
    if not match:
        return None
    eased = float(match.group(2)) * 0.75
    return line[:match.start()] + f"{match.group(1)}{eased:g}{match.group(3)}" + line[match.end():]


def op_pin(line):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")(\w+)(")', line)
    if not match:
        return None
    ball = match.group(2)
    moved = ball[0] + str(int(re.sub(r"\D", "", ball)) % 18 + 1) if ball[1:].isdigit() else None
    if not moved or moved == ball:
        return None
    return line[:match.start()] + f"{match.group(1)}{moved}{match.group(3)}" + line[match.end():]


RTL_OPERATORS = {"compare": op_compare, "arith": op_arith, "constant": op_constant, "bit": op_bit}
CONSTRAINT_OPERATORS = {"frequency": op_frequency, "pin": op_pin}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def candidates(files, operators):
    for name in files:
        path = pathlib.Path(name)
        if not path.exists():
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.split("//")[0].split("#")[0] if name.endswith(".sv") else line
            if not code.strip() or line.lstrip().startswith(("//", "#")):
                continue
            for operator, function in operators.items():
                mutated = function(line)
                if mutated and mutated != line:
                    yield name, number, operator, line, mutated


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    pools = [(RTL_FILES, RTL_OPERATORS, args.rtl), (CONSTRAINT_FILES, CONSTRAINT_OPERATORS, args.constraints)]
    for files, operators, count in pools:
        pool = [c for c in candidates(files, operators) if (c[0], str(c[1]), c[2]) not in taken]
        for choice in rng.sample(pool, min(count, len(pool))):
            name, number, operator, original, mutated = choice
            rows.append({"id": str(next_id), "file": name, "line": str(number), "operator": operator,
                         "original": original, "mutated": mutated, "seed": str(args.seed)})
            next_id += 1
    write_table(rows)
    print(f"faults: table has {len(rows)} rows")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                           capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = pathlib.Path(name)
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def evaluate(row, build):
    path = pathlib.Path(row["file"])
    lines = path.read_text().splitlines(keepends=True) if path.exists() else []
    matches = [i for i, line in enumerate(lines) if line.rstrip("\n") == row["original"]]
    if not matches:
        return "retired", "line gone"
    index = min(matches, key=lambda i: abs(i + 1 - int(row["line"])))
    tree = build / f"fault{row['id']}"
    copy_tree(tree)
    lines[index] = row["mutated"] + "\n"
    (tree / row["file"]).write_text("".join(lines))
    environment = {**os.environ, "TB_WORK": str(tree / "build" / "tb"),
                   "TB_JOBS_CASES": os.environ.get("TB_JOBS_CASES", "4")}
    if row["file"].endswith(".sv"):
        build_result = subprocess.run("bash tests/tb/build.sh", shell=True, cwd=tree, capture_output=True,
                                      text=True, env=environment)
        if build_result.returncode != 0:
            return "retired", "does not build"
    for command in CATCHERS:
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                                env=environment)
        (tree / "catcher.log").open("a").write(f"$ {command}\n{result.stdout}{result.stderr}\n")
        if result.returncode != 0:
            return "caught", command
    return "escaped", ""


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("faults: the table is empty")
    build = pathlib.Path(args.build).resolve()
    with ThreadPoolExecutor(max_workers=int(os.environ.get("FAULT_JOBS", "3"))) as pool:
        outcomes = list(pool.map(lambda row: evaluate(row, build), rows))
    caught = escaped = 0
    for row, (outcome, detail) in zip(rows, outcomes):
        if outcome == "retired":
            print(f"fault {row['id']}: retired, {detail}")
        elif outcome == "caught":
            caught += 1
            print(f"fault {row['id']} ({row['operator']} in {row['file']}:{row['line']}): caught by {detail}")
        else:
            escaped += 1
            print(f"fault {row['id']} ({row['operator']} in {row['file']}:{row['line']}): ESCAPED")
    print(f"{caught} passed, {escaped} failed")
    if escaped or not caught:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--rtl", type=int, default=2)
    p_draw.add_argument("--constraints", type=int, default=1)
    p_run = sub.add_parser("run")
    p_run.add_argument("--build", required=True)
    args = parser.parse_args()
    {"draw": draw, "run": run}[args.command](args)


if __name__ == "__main__":
    main()

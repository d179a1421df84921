#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs or its command changed."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256(command.encode())
    for name in sorted(paths):
        p = pathlib.Path(name)
        if not p.is_file():
            sys.exit(f"stage: input {name} is missing")
        h.update(name.encode())
        h.update(p.read_bytes())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", default=[])
    parser.add_argument("command")
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    want = digest(args.inputs, args.command)
    outputs_there = all(pathlib.Path(name).is_file() for name in args.outputs)
    if outputs_there and stamp.is_file() and stamp.read_text().strip() == want:
        print(f"stage: {stamp.name} up to date")
        return
    stamp.unlink(missing_ok=True)
    result = subprocess.run(args.command, shell=True)
    if result.returncode != 0:
        sys.exit(result.returncode)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(want + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Check that the clock constraints carry the specification's frequencies."""
import argparse
import re
import sys

REQUIRED = {"adc_clk": 120.0, "ref_clk": 10.0, "qspi_sclk": 50.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/timing.lpf")
    args = parser.parse_args()

    try:
        text = open(args.lpf).read()
    except OSError as error:
        sys.exit(f"check_timing: cannot read {args.lpf}: {error}")

    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+PORT\s+"(\w+)"\s+([\d.]+)\s+MHz\s*;', line)
        if not match:
            sys.exit(f"check_timing: {args.lpf}:{number}: line not understood: {line}")
        found[match.group(1)] = float(match.group(2))

    errors = []
    for port, mhz in REQUIRED.items():
        if port not in found:
            errors.append(f"{port}: no FREQUENCY constraint")
        elif found[port] != mhz:
            errors.append(f"{port}: constrained at {found[port]} MHz, specification says {mhz} MHz")
    for port in found.keys() - REQUIRED.keys():
        errors.append(f"{port}: constraint on a port the specification does not clock")
    if errors:
        print("\n".join(errors))
        sys.exit(1)
    print(f"check_timing: {len(found)} clock constraints match")


if __name__ == "__main__":
    main()

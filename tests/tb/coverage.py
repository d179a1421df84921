#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

TARGET = 90.0
MODELS = 'ecp5_models.sv'
COUNTED = re.compile(r'^[ %~](\d+)\s')
RETURN = re.compile(r'^\s*(\S.*:\s*)?return\b')


def annotate(work, out):
    data = sorted(glob.glob(os.path.join(work, 'runs', '*', 'bench.cfg.coverage.dat')))
    if not data:
        raise SystemExit(f'coverage: no coverage files under {work}/runs')
    merged = os.path.join(out, 'merged.dat')
    subprocess.run(['verilator_coverage', '--write', merged] + data, check=True)
    annotated = os.path.join(out, 'annotate')
    result = subprocess.run(['verilator_coverage', '--annotate', annotated, '--annotate-all', merged],
                            check=True, capture_output=True, text=True)
    points = re.search(r'Total coverage \((\d+)/(\d+)\)', result.stdout + result.stderr)
    if not points:
        raise SystemExit('coverage: verilator_coverage printed no total')
    return annotated, len(data), points.group(0)


def count_lines(path):
    hit = total = returns_missed = returns = 0
    with open(path, errors='replace') as handle:
        for line in handle:
            match = COUNTED.match(line)
            if not match:
                continue
            total += 1
            covered = int(match.group(1)) > 0
            hit += covered
            if RETURN.match(line[8:]):
                returns += 1
                returns_missed += not covered
    return hit, total, returns, returns_missed


def missed_blocks(path):
    """Runs of missed counted lines, with the uncounted lines between them, as (first, last, missed, returns)"""
    blocks, current = [], None
    with open(path, errors='replace') as handle:
        # the annotation adds one title line above the source
        for number, line in enumerate(handle, start=0):
            match = COUNTED.match(line)
            if not match:
                continue
            if int(match.group(1)) == 0:
                if current is None:
                    current = [number, number, 0, 0]
                current[1] = number
                current[2] += 1
                current[3] += bool(RETURN.match(line[8:]))
            elif current is not None:
                blocks.append(tuple(current))
                current = None
    if current is not None:
        blocks.append(tuple(current))
    return blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description='Line coverage of the top-level testbench, per file.')
    parser.add_argument('work', help='testbench work folder of a run with --coverage-line')
    args = parser.parse_args(argv)
    out = os.path.abspath(args.work)
    annotated, runs, points = annotate(out, out)

    rows, blocks = [], []
    for path in sorted(glob.glob(os.path.join(annotated, '*'))):
        name = os.path.basename(path)
        rows.append((name,) + count_lines(path))
        if name != MODELS:
            blocks += [(missed, name, first, last, returns) for first, last, missed, returns in missed_blocks(path)]
    if not rows:
        raise SystemExit('coverage: the annotation holds no files')

    design = [row for row in rows if row[0] != MODELS]
    hit = sum(row[1] for row in design)
    total = sum(row[2] for row in design)
    returns = sum(row[3] for row in design)
    returns_missed = sum(row[4] for row in design)
    with open(os.path.join(out, 'coverage.txt'), 'w') as report:
        def say(text=''):
            print(text)
            report.write(text + '\n')
        say(f'{runs} coverage files merged, {points} (points, device models included)')
        say(f'{"file":22s} {"lines hit":>10s} {"lines":>6s} {"share":>7s} {"missed return lines":>20s}')
        for name, file_hit, file_total, file_returns, file_missed in sorted(design, key=lambda row: row[1] / row[2]):
            say(f'{name:22s} {file_hit:10d} {file_total:6d} {100 * file_hit / file_total:6.1f}% {file_missed:20d}')
        say(f'device models ({MODELS}) left out of the figure')
        share = 100 * hit / total
        say(f'design lines hit: {hit} of {total}, {share:.1f}% (target {TARGET:.0f}%)')
        say(f'case items ending in return, which Verilator never counts: {returns_missed} of {returns} missed')
        say(f'design lines hit without those: {hit} of {total - returns_missed}, '
            f'{100 * hit / (total - returns_missed):.1f}% (not the release figure)')
        say('largest missed blocks (lines missed, file, source lines):')
        for missed, name, first, last, returns in sorted(blocks, key=lambda block: (-block[0], block[1], block[2]))[:12]:
            say(f'  {missed:4d}  {name} {first}-{last}' + (' (return items)' if returns == missed else ''))
    if share < TARGET:
        print(f'coverage: {share:.1f}% is below the {TARGET:.0f}% target')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())

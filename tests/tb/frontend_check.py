#!/usr/bin/env python3
import argparse
import json
import os
import sys

from register_reads import check_register_reads, read_register_reads

# Front-end SPI frames at the pins against the frame timing of the design
# specification (section Front-end SPI master), edge for edge, and the words
# the host read back.

SYS62_PS = 16000


class CheckError(Exception):
    pass


def read_frames(path):
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0] != 'F':
                continue
            try:
                edges = [[tuple(int(value) for value in item.split('/')) for item in field.split(',')]
                         for field in fields[5:7]]
                frames.append({'start': int(fields[1]), 'end': int(fields[2]), 'response': int(fields[3], 16),
                               'bits': '' if fields[4] == '-' else fields[4], 'sclk': edges[0], 'mosi': edges[1]})
            except (ValueError, IndexError):
                raise CheckError(f'{path}:{number}: cannot parse {line.strip()!r}')
    return frames


def expected_edges(length, half, data):
    """SCLK and MOSI levels from the fall of CS_N, and the CS_N low time, in ps"""
    step = half * SYS62_PS
    sclk = [(0, 0)]
    for i in range(length):
        sclk += [((2 * i + 1) * step, 1), ((2 * i + 2) * step, 0)]
    bits = [data >> (length - 1 - i) & 1 for i in range(length)]
    mosi = [(0, bits[0])]
    for i in range(1, length):
        if bits[i] != bits[i - 1]:
            mosi.append((2 * i * step, bits[i]))
    if bits[-1]:
        mosi.append((2 * length * step, 0))
    return sclk, mosi, (2 * half * length + half) * SYS62_PS


def check(run_dir, expect):
    frames = read_frames(os.path.join(run_dir, 'timing.txt'))
    reads = read_register_reads(os.path.join(run_dir, 'reads.txt'))
    failures, report = [], []
    wanted = expect.get('frames', [])
    if len(frames) != len(wanted):
        failures.append(f'{len(frames)} frames at the pins, the case expects {len(wanted)}')
    for number, (frame, want) in enumerate(zip(frames, wanted)):
        length, half, data = want['bits'], want['half'], int(want['data'], 16)
        sclk, mosi, low = expected_edges(length, half, data)
        problems = []
        if frame['bits'] != format(data, f'0{length}b'):
            problems.append(f'MOSI bits {frame["bits"]}, expected {data:0{length}b}')
        if frame['sclk'] != sclk:
            problems.append(f'SCLK edges {frame["sclk"][:6]}..., expected {sclk[:6]}...')
        if frame['mosi'] != mosi:
            problems.append(f'MOSI edges {frame["mosi"][:6]}..., expected {mosi[:6]}...')
        if frame['end'] - frame['start'] != low:
            problems.append(f'CS_N low for {frame["end"] - frame["start"]} ps, expected {low} ps')
        if problems:
            failures.append(f'frame {number} ({length} bits, H = {half}): ' + '; '.join(problems))
        else:
            report.append(f'frame {number}: {length} bits at H = {half} edge for edge')
        if 'read_at' in want:
            got = reads.get((want['read_at'], 0x121))
            received = frame['response'] >> (32 - length)
            if got is None:
                failures.append(f'frame {number}: FE_SPI_DATA not read at count {want["read_at"]}')
            elif got != received:
                failures.append(f'frame {number}: FE_SPI_DATA reads {got:08x}, the slave sent {received:08x}')
            else:
                report.append(f'frame {number}: received word {got:08x} as sent')
    check_register_reads(reads, expect.get('register_reads', []), failures, report)
    if failures:
        raise CheckError('\n'.join(failures + report))
    report.append(f'{len(frames)} front-end frames follow the rules')
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description='Front-end SPI frames against the specification.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help='the case\'s frontend section, as JSON')
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except CheckError as problem:
        print(f'frontend: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'frontend: {lines[-1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import sys

import numpy as np

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))

# Input statistics read back through STATS_LATCH and the words after it,
# against the windows of the bit-exact model. The latched window must be the
# newest complete one when the latch is read (interface specification, Pulse
# blanker and input statistics).

LATCH, END_LO, END_HI, BLANKED = 0x149, 0x14A, 0x14B, 0x14C
I_COUNTS, Q_COUNTS = 0x150, 0x160
ANNOUNCE = 100  # samples from a window's end to its announcement, with margin over the specification's 40 cycles


class CheckError(Exception):
    pass


def read_groups(path):
    """Reads of one latch: the STATS_LATCH word and the words after it, by address"""
    groups = []
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != 'R':
                continue
            address, word, status = int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)
            if not 0x140 <= address < 0x180:
                continue
            if not status & 1:
                raise CheckError(f'read of {address:06x} came back invalid')
            if address == LATCH:
                groups.append({'count': int(fields[1]), 'after': int(fields[5]), 'words': {}})
            if not groups:
                raise CheckError(f'statistics word {address:06x} read before any latch')
            groups[-1]['words'][address] = word
    return groups


def model_windows(run_dir):
    """The model's capture path alone: the windows do not depend on the channels"""
    sys.path.insert(0, REPO)
    from model import capture, engine
    from model.gen import load_case
    with open(os.path.join(run_dir, 'program.txt')) as handle:
        writes, stops = engine.parse_program(handle.read().splitlines())
    stops = engine.merge_stops(load_case(os.path.join(run_dir, 'case.json')), stops)
    samples = np.fromfile(os.path.join(run_dir, 'samples.bin'), dtype=np.uint8)
    ci, cq = samples & 15, samples >> 4
    slips = engine.lane_slips(writes)
    if any(slips):
        ci, cq = capture.apply_slip((ci, cq), slips)
    return engine.blanker_path(ci, cq, writes, stops)[1]


def check(run_dir, expect):
    groups = read_groups(os.path.join(run_dir, 'reads.txt'))
    windows = model_windows(run_dir)
    failures, report = [], []
    if len(groups) < expect.get('latches', 1):
        failures.append(f'{len(groups)} statistics latches read, the case expects {expect.get("latches", 1)}')
    for group in groups:
        latch = group['words'][LATCH]
        if not latch >> 16 & 1:
            failures.append(f'STATS_LATCH at count {group["count"]} latched no window ({latch:08x})')
            continue
        sequence = latch & 0xFFFF
        complete = [window for window in windows if window['end'] + ANNOUNCE <= group['count']]
        newest = complete[-1]['sequence'] if complete else None
        candidates = [window for window in windows
                      if window['sequence'] == sequence and window['end'] <= group['after']]
        if not candidates:
            failures.append(f'STATS_LATCH at count {group["count"]} latched window {sequence}, '
                            f'which the model has not completed by count {group["after"]}')
            continue
        window = candidates[-1]
        if newest is not None and sequence < newest:
            failures.append(f'STATS_LATCH at count {group["count"]} latched window {sequence}, '
                            f'the newest complete one is {newest}')
        want = {END_LO: window['end'] & 0xFFFFFFFF, END_HI: window['end'] >> 32, BLANKED: window['blanked']}
        for code in range(16):
            want[I_COUNTS + code] = window['i_counts'][code]
            want[Q_COUNTS + code] = window['q_counts'][code]
        wrong = [f'{address:06x} rtl {group["words"][address]:08x} model {value:08x}'
                 for address, value in sorted(want.items())
                 if address in group['words'] and group['words'][address] != value]
        missing = [address for address in want if address not in group['words']]
        if missing:
            failures.append(f'window {sequence}: {len(missing)} statistics words not read')
        if wrong:
            failures.append(f'window {sequence} latched at count {group["count"]}: ' + '; '.join(wrong[:6]))
        else:
            report.append(f'window {sequence} (end {window["end"]}, {window["blanked"]} blanked) matches the model')
    if failures:
        raise CheckError('\n'.join(failures + report))
    report.append(f'{len(groups)} statistics windows read back match the model')
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description='Input statistics read back against the model.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}')
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except CheckError as problem:
        print(f'stats: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'stats: {lines[-1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Stimulus and expected report for the search-bank testbench, from model/search.py."""
import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import search  # noqa: E402
from model.engine import CHANNEL_BLOCK, CHANNEL_REGISTERS  # noqa: E402

FS = 120e6
CHIP_RATE = 10.23e6
CARRIER = 1191.795e6
MASK32 = (1 << 32) - 1
# The count crosses 2^32 inside the sweep, so the start count's upper bits
# must come from the end count.
COUNT0 = (1 << 32) - 30_000

CASES = {
    # name: code length, dwells, bins, signal bin, delay chips, C/N0, threshold, kind
    'detect': dict(length=256, dwells=2, bins=3, signal_bin=1, delay=101.3, cn0=72.0,
                   threshold=20_000, channel=7, arm_ahead=70_000),
    'detect_late': dict(length=300, dwells=1, bins=2, signal_bin=1, delay=233.8, cn0=74.0,
                        threshold=20_000, channel=23, arm_ahead=80_000, shift=6),
    'noise': dict(length=256, dwells=2, bins=3, signal_bin=None, delay=0.0, cn0=0.0,
                  threshold=1 << 35, channel=7, arm_ahead=70_000),
    'missed': dict(length=256, dwells=1, bins=1, signal_bin=None, delay=0.0, cn0=0.0,
                   threshold=1 << 35, channel=7, arm_ahead=20),
    'error': dict(length=40, dwells=1, bins=1, signal_bin=None, delay=0.0, cn0=0.0,
                  threshold=1 << 35, channel=7, arm_ahead=70_000),
    'reset_smp': dict(length=256, dwells=2, bins=3, signal_bin=1, delay=101.3, cn0=72.0,
                      threshold=20_000, channel=7, arm_ahead=70_000, reset=True),
}


def word(frequency):
    return int(round(frequency / FS * 2 ** 32)) & MASK32


def code_words(codes):
    length = codes.shape[1]
    words = []
    for w in range(-(-length // 8)):
        value = 0
        for j in range(8):
            chip = 8 * w + j
            if chip < length:
                for m in range(4):
                    value |= int(codes[m, chip]) << (4 * j + m)
        words.append(value)
    return words


def make(folder, name, seed):
    setup = CASES[name]
    rng = np.random.default_rng(seed)
    length = setup['length']
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    period = length / CHIP_RATE
    width = 1 / (2 * period)
    bins = setup['bins']
    first = -(bins - 1) / 2 * width
    doppler = first + (setup['signal_bin'] or 0) * width + rng.uniform(-0.2, 0.2) * width
    arm = COUNT0 + setup['arm_ahead']
    settings_words = {
        'ARM_LO': arm & MASK32, 'ARM_HI': arm >> 32,
        'CODE_CFG': length | ((setup['dwells'] - 1) << 16) | (setup.get('shift', 7) << 20) | (1 << 24),
        'BINS': bins - 1,
        'CARR_FIRST': word(first), 'CARR_STEP': word(width),
        'CODE_FIRST': word(CHIP_RATE + first * CHIP_RATE / CARRIER),
        'CODE_STEP': word(width * CHIP_RATE / CARRIER),
        'THRESH_LO': setup['threshold'] & MASK32, 'THRESH_HI': setup['threshold'] >> 32,
        'HANDOFF': 0x100 | setup['channel'], 'HANDOFF_DELAY': 131_072,
    }
    program = []
    for w, value in enumerate(code_words(codes)):
        program.append((COUNT0 + 2000, search.SEARCH_CODE + w, value))
    for name_register, value in settings_words.items():
        program.append((COUNT0 + 3000, search.SEARCH_BLOCK + search.REGISTERS[name_register], value))
    program.append((COUNT0 + 4000, search.SEARCH_BLOCK, search.CMD_START))

    # A lone sample-domain reset in the first sweep; a second start written
    # right after it must sweep as usual.
    reset_at = 0
    if setup.get('reset'):
        reset_at = arm + 2000
        arm = reset_at + setup['arm_ahead']
        restart = reset_at + 40
        program += [(restart, search.SEARCH_BLOCK + search.REGISTERS['ARM_LO'], arm & MASK32),
                    (restart, search.SEARCH_BLOCK + search.REGISTERS['ARM_HI'], arm >> 32),
                    (restart, search.SEARCH_BLOCK, search.CMD_START)]

    # samples: the sweep's length plus room for the hand-off
    searcher = search.Search()
    after_reset = None
    for entry in program:
        if reset_at and after_reset is None and entry[0] > reset_at:
            after_reset = searcher.reset_sample_domain()
        searcher.write(*entry)
    settings = searcher.settings
    total = arm - COUNT0 + 400
    if search.MIN_CODE <= length:
        for number in range(bins):
            w_code = search.bin_words(settings, number)[1]
            total += search.first_sample(search.bin_half_chips(length, setup['dwells']), w_code) + 10
    t = np.arange(total) / FS + COUNT0 / FS
    noise = 4.0 * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    values = noise
    if setup['signal_bin'] is not None:
        code_phase = CHIP_RATE * (t + doppler * t / CARRIER) - setup['delay']
        chip = np.floor(code_phase).astype(np.int64) % length
        sign = 1 - 2 * codes[:, chip].astype(np.float64)
        sub = np.exp(2j * np.pi * 1.5 * code_phase)
        amplitude = math.sqrt(10 ** (setup['cn0'] / 10) * 2 * 16.0 / FS / 4)
        values = values + amplitude * np.exp(2j * np.pi * doppler * t) * (
            (sign[0] + 1j * sign[1]) * np.conj(sub) + (sign[2] + 1j * sign[3]) * sub)
    ci = np.clip(np.floor((values.real + 16) / 2), 0, 15).astype(np.uint8)
    cq = np.clip(np.floor((values.imag + 16) / 2), 0, 15).astype(np.uint8)

    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / 'config.txt').write_text(f'{COUNT0} {total} {COUNT0 + total} {reset_at}\n')
    (folder / 'samples.hex').write_text(''.join(f'{(q << 4) | i:02x}\n' for i, q in zip(ci, cq)))
    (folder / 'program.txt').write_text(''.join(f'W {c} {a:06x} {d & MASK32:08x}\n' for c, a, d in program))

    # expected report
    result = searcher.run(ci, cq, COUNT0)
    regs = search.report_registers(result, searcher.sequence)
    lines = [f'STATE {regs["STATE"]}', f'SEQUENCE {regs["SEQUENCE"]}']
    if after_reset is not None:
        lines.append(f'AFTER_RESET {after_reset["STATE"]} {after_reset["SEQUENCE"]}')
    for name_register in ('DET_HYP', 'DET_BIN', 'DET_POWER_LO', 'DET_POWER_HI', 'DET_START_LO',
                          'DET_START_HI', 'DET_END_LO', 'DET_END_HI', 'PEAK_HYP', 'PEAK_BIN',
                          'PEAK_POWER_LO', 'PEAK_POWER_HI'):
        lines.append(f'R {search.SEARCH_BLOCK + search.REGISTERS[name_register]:06x} {regs[name_register]:08x}')
    if result['state'] == search.DETECTED:
        for address, _, value in [(a, c, d) for c, a, d in search.handoff_writes(result['detection'], settings, 0)]:
            lines.append(f'H {address:06x} {value:08x}')
        truth = handoff_truth(result['detection'], settings, setup, doppler, length)
        lines.append(f'# true early chip {truth[0]:.3f}, hand-off {truth[1]:.3f}')
    (folder / 'expected.txt').write_text('\n'.join(lines) + '\n')
    return result


def handoff_truth(detection, settings, setup, doppler, length):
    values = search.handoff(detection, settings)
    arm = values['ARM_LO'] | (values['ARM_HI'] << 32)
    early = (arm + 4) / FS
    true_chip = (CHIP_RATE * (early + doppler * early / CARRIER) - setup['delay']) % length
    return true_chip, values['START_CHIP'] + values['START_CFRAC'] / 2 ** 32


def check(folder):
    folder = pathlib.Path(folder)
    expected = [line for line in (folder / 'expected.txt').read_text().splitlines() if not line.startswith('#')]
    simulated = (folder / 'sim.txt').read_text().splitlines()
    errors = [line for line in simulated if line.startswith('Error')]
    reads = {}
    for line in simulated:
        if line.startswith('R '):
            _, address, value = line.split()
            reads[int(address, 16)] = int(value, 16)
    status = reads.get(search.SEARCH_BLOCK + search.REGISTERS['STATUS'], -1)
    after_reset = [int(line.split()[1], 16) for line in simulated if line.startswith('S ')]
    handoff = [line for line in simulated if line.startswith('H ')]
    bus = [line for line in simulated if line.startswith('B ')]
    want_handoff = [line for line in expected if line.startswith('H ')]
    for line in expected:
        kind = line.split()[0]
        if kind == 'STATE' and status & 7 != int(line.split()[1]):
            errors.append(f'state {status & 7}, expected {line.split()[1]}')
        elif kind == 'SEQUENCE' and (status >> 4) & 15 != int(line.split()[1]):
            errors.append(f'sequence {(status >> 4) & 15}, expected {line.split()[1]}')
        elif kind == 'AFTER_RESET':
            want = tuple(map(int, line.split()[1:]))
            if not after_reset:
                errors.append('STATUS was not read after the sample-domain reset')
            elif (after_reset[0] & 7, (after_reset[0] >> 4) & 15) != want:
                errors.append(f'STATUS {after_reset[0]:08x} after the sample-domain reset, expected state '
                              f'{want[0]} and sequence {want[1]}')
        elif kind == 'R':
            address, value = int(line.split()[1], 16), int(line.split()[2], 16)
            if reads.get(address) != value:
                errors.append(f'register {address:06x}: {reads.get(address, -1):08x}, expected {value:08x}')
    if handoff != want_handoff:
        errors.append(f'hand-off writes {handoff}, expected {want_handoff}')
    if want_handoff and not (status >> 8) & 1:
        errors.append('STATUS does not show the hand-off written')
    if bus:
        requests, answers, stray = map(int, bus[0].split()[1:])
        if answers != requests or stray:
            errors.append(f'host loop-engine requests {requests}, answers {answers}, stray answers {stray}')
    else:
        errors.append('no bus summary in sim.txt')
    # the detection within 64 samples of the round's end count, the last
    # hand-off write within 4 us of the detection
    for line in simulated:
        if line.startswith('L '):
            detected, end, handoff_ns = map(int, line.split()[1:])
            print(f'{folder.name}: detected {detected - end} samples after the end count, '
                  f'hand-off written {handoff_ns} ns later')
            if not 0 < detected - end <= 64:
                errors.append(f'detected {detected - end} samples after the end count')
            if want_handoff and not 0 < handoff_ns <= 4000:
                errors.append(f'last hand-off write {handoff_ns} ns after the detection')
    if want_handoff and not any(line.startswith('L ') for line in simulated):
        errors.append('no latency line in sim.txt')
    for error in errors[:20]:
        print(f'{folder.name}: {error}')
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['make', 'check'])
    parser.add_argument('folder')
    parser.add_argument('--case', default='detect', choices=sorted(CASES))
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    if args.action == 'make':
        result = make(args.folder, args.case, args.seed)
        print(f'{args.case}: state {result["state"]}, detection {result["detection"]}, peak {result["peak"]}')
    else:
        sys.exit(0 if check(args.folder) else 1)


if __name__ == '__main__':
    main()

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
    'reset_sys62': dict(length=256, dwells=2, bins=3, signal_bin=1, delay=101.3, cn0=72.0,
                        threshold=20_000, channel=7, arm_ahead=70_000, reset_sys62=True, later_channel=12),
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

    def sweep_samples(sweep_settings):
        count = 0
        if search.MIN_CODE <= length:
            for number in range(bins):
                w_code = search.bin_words(sweep_settings, number)[1]
                count += search.first_sample(search.bin_half_chips(length, setup['dwells']), w_code) + 10
        return count

    total = arm - COUNT0 + 400 + sweep_samples(settings)
    if setup.get('reset_sys62'):
        # room for a second sweep armed after the reset, which ends well
        # inside the first sweep's length again
        total += 3000 + 400 + setup['arm_ahead'] + sweep_samples(settings)
    t = np.arange(total) / FS + COUNT0 / FS
    noise = 4.0 * (rng.standard_normal(total) + 1j * rng.standard_normal(total))

    def quantize(signal_end):
        values = noise
        if setup['signal_bin'] is not None:
            code_phase = CHIP_RATE * (t + doppler * t / CARRIER) - setup['delay']
            chip = np.floor(code_phase).astype(np.int64) % length
            sign = 1 - 2 * codes[:, chip].astype(np.float64)
            sub = np.exp(2j * np.pi * 1.5 * code_phase)
            amplitude = math.sqrt(10 ** (setup['cn0'] / 10) * 2 * 16.0 / FS / 4)
            on = np.arange(total) < signal_end - COUNT0
            values = values + on * amplitude * np.exp(2j * np.pi * doppler * t) * (
                (sign[0] + 1j * sign[1]) * np.conj(sub) + (sign[2] + 1j * sign[3]) * sub)
        return (np.clip(np.floor((values.real + 16) / 2), 0, 15).astype(np.uint8),
                np.clip(np.floor((values.imag + 16) / 2), 0, 15).astype(np.uint8))

    ci, cq = quantize(COUNT0 + total)

    # A lone clk_sys62 reset after the first sweep has ended detected and
    # handed off. The signal stops at the reset, and the host then writes
    # every setting again with hand-off to another channel and starts a
    # second sweep, which must end done without a hand-off.
    sys62_reset_at = 0
    earlier = None
    if setup.get('reset_sys62'):
        earlier = {'result': searcher.run(ci, cq, COUNT0), 'settings': settings,
                   'sequence': searcher.sequence}
        if earlier['result']['state'] != search.DETECTED:
            raise SystemExit(f'{name}: the first sweep does not detect in the model')
        sys62_reset_at = earlier['result']['detection']['end'] + 3000
        ci, cq = quantize(sys62_reset_at)
        arm = sys62_reset_at + 400 + setup['arm_ahead']
        rewrite = dict(settings_words, ARM_LO=arm & MASK32, ARM_HI=arm >> 32,
                       HANDOFF=0x100 | setup['later_channel'])
        for name_register, value in rewrite.items():
            program.append((sys62_reset_at + 40, search.SEARCH_BLOCK + search.REGISTERS[name_register], value))
        program.append((sys62_reset_at + 400, search.SEARCH_BLOCK, search.CMD_START))
        searcher.reset_register_domain()
        for entry in program[-len(rewrite) - 1:]:
            searcher.write(*entry)
        settings = searcher.settings

    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    run_to_end = int(earlier is not None)
    (folder / 'config.txt').write_text(f'{COUNT0} {total} {COUNT0 + total} {reset_at} {sys62_reset_at} {run_to_end}\n')
    (folder / 'samples.hex').write_text(''.join(f'{(q << 4) | i:02x}\n' for i, q in zip(ci, cq)))
    (folder / 'program.txt').write_text(''.join(f'W {c} {a:06x} {d & MASK32:08x}\n' for c, a, d in program))

    # expected report
    result = searcher.run(ci, cq, COUNT0)
    regs = search.report_registers(result, searcher.sequence)
    lines = [f'STATE {regs["STATE"]}', f'SEQUENCE {regs["SEQUENCE"]}']
    if after_reset is not None:
        lines.append(f'AFTER_RESET {after_reset["STATE"]} {after_reset["SEQUENCE"]}')
    if earlier is not None:
        if result['state'] != search.DONE:
            raise SystemExit(f'{name}: the second sweep does not end done in the model')
        lines.append(f'BEFORE_SYS62_RESET {earlier["result"]["state"]} {earlier["sequence"] & 0xF}')
    for name_register in ('DET_HYP', 'DET_BIN', 'DET_POWER_LO', 'DET_POWER_HI', 'DET_START_LO',
                          'DET_START_HI', 'DET_END_LO', 'DET_END_HI', 'PEAK_HYP', 'PEAK_BIN',
                          'PEAK_POWER_LO', 'PEAK_POWER_HI'):
        lines.append(f'R {search.SEARCH_BLOCK + search.REGISTERS[name_register]:06x} {regs[name_register]:08x}')
    handed = earlier or {'result': result, 'settings': settings}
    if handed['result']['state'] == search.DETECTED:
        detection = handed['result']['detection']
        for address, _, value in [(a, c, d) for c, a, d in search.handoff_writes(detection, handed['settings'], 0)]:
            lines.append(f'H {address:06x} {value:08x}')
        truth = handoff_truth(detection, handed['settings'], setup, doppler, length)
        lines.append(f'# true early chip {truth[0]:.3f}, hand-off {truth[1]:.3f}')
    (folder / 'expected.txt').write_text('\n'.join(lines) + '\n')
    return result


def handoff_truth(detection, settings, setup, doppler, length):
    values = search.handoff(detection, settings)
    arm = values['ARM_LO'] | (values['ARM_HI'] << 32)
    early = (arm + 4) / FS
    true_chip = (CHIP_RATE * (early + doppler * early / CARRIER) - setup['delay']) % length
    return true_chip, values['START_CHIP'] + values['START_CFRAC'] / 2 ** 32


def handoff_before_reset(simulated):
    for line in simulated:
        if line.startswith('X '):
            return
        if line.startswith('H '):
            yield line


def check_sys62_reset(expected, simulated, final_status):
    # In file order: P is a STATUS read, X the end of the clk_sys62 reset,
    # C a START write, H a hand-off write.
    errors = []
    want_state, want_sequence = map(int, next(line for line in expected
                                              if line.startswith('BEFORE_SYS62_RESET')).split()[1:])
    marks = [line.split()[0] for line in simulated]
    if 'X' not in marks:
        return ['no end of the clk_sys62 reset in sim.txt']
    reset_end = marks.index('X')
    before = [int(line.split()[1], 16) for line in simulated[:reset_end] if line.startswith('P ')]
    if not before:
        errors.append('STATUS was not read before the clk_sys62 reset')
    elif (before[-1] & 7, (before[-1] >> 4) & 15, (before[-1] >> 8) & 1) != (want_state, want_sequence, 1):
        errors.append(f'STATUS {before[-1]:08x} before the clk_sys62 reset, expected state {want_state}, '
                      f'sequence {want_sequence} and the hand-off written')

    # no hand-off after the reset: the second sweep has no detection
    late = [line for line in simulated[reset_end:] if line.startswith('H ')]
    if late:
        errors.append(f'{len(late)} hand-off writes after the clk_sys62 reset, first {late[0]}')

    # From the first read after the reset, the last report with the
    # hand-off bits clear
    after = [int(line.split()[1], 16) for line in simulated[reset_end:] if line.startswith('P ')]
    if not after or marks[reset_end + 1] != 'P':
        errors.append('STATUS was not read in the first cycle after the clk_sys62 reset')
    elif (after[0] & 7, (after[0] >> 4) & 15, (after[0] >> 8) & 3) != (want_state, want_sequence, 0):
        errors.append(f'STATUS {after[0]:08x} in the first cycle after the clk_sys62 reset, expected state '
                      f'{want_state}, sequence {want_sequence} and no hand-off bit')

    # Every STATUS read after the new START that carries the final read's
    # number must show that sweep: armed, sweeping or its own final state.
    starts = [n for n in range(reset_end, len(marks)) if marks[n] == 'C']
    if not starts:
        return errors + ['no START write after the clk_sys62 reset']
    final_sequence = (final_status >> 4) & 15
    allowed = {search.ARMED, search.SWEEPING, final_status & 7}
    polls = [int(line.split()[1], 16) for line in simulated[starts[0]:] if line.startswith('P ')]
    if len(polls) < 64:
        errors.append(f'{len(polls)} STATUS reads after the new START, expected at least 64')
    wrong = [value for value in polls if (value >> 4) & 15 == final_sequence
             and ((value & 7) not in allowed or (value >> 8) & 3)]
    if wrong:
        errors.append(f'{len(wrong)} of {len(polls)} STATUS reads after the new START show sequence '
                      f'{final_sequence} with another sweep\'s state, first {wrong[0]:08x}')
    if (final_status >> 8) & 3:
        errors.append(f'final STATUS {final_status:08x} shows a hand-off')
    seen = [value for n, value in enumerate(polls) if n == 0 or value != polls[n - 1]]
    print(f'reset_sys62: STATUS before the reset {before[-1] if before else -1:08x}, '
          f'after the new START {" ".join(f"{value:08x}" for value in seen)}')
    return errors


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
    sys62_case = any(line.startswith('BEFORE_SYS62_RESET') for line in expected)
    if sys62_case:
        errors += check_sys62_reset(expected, simulated, status)
        handoff = list(handoff_before_reset(simulated))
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
    if want_handoff and not sys62_case and not (status >> 8) & 1:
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

#!/usr/bin/env python3
"""Blanker unit bench: stimulus from a scenario, RTL in Icarus, results against model/capture.py."""
import argparse
import pathlib
import subprocess
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model import capture  # noqa: E402

RTL = ["rtl/cfg_xing.sv", "rtl/blanker.sv"]
READ_FIELDS = 3 + 32 + 1      # end low, end high, flagged, 32 counts, newest


def cfg(enable, threshold, pre):
    return (enable & 1) | (threshold << 4) | (pre << 16)


# SCENARIOS
# Cycles are clk_smp cycles from the start of the bench. The sample-domain
# reset is released by the R line.

def scenario_main():
    ops = [
        (40, 'W', capture.STATS_WINDOW, 2000),
        (60, 'W', capture.BLANK_CFG, cfg(1, 15, 5)),
        (80, 'W', capture.BLANK_POST, 20),
        (400, 'R', 0, 0),
        (1200, 'L', 0, 0),                                   # nothing complete yet
        (1500, 'P', capture.STATS_WINDOW, 2000),
        (1520, 'P', capture.BLANK_CFG, cfg(1, 15, 5)),
        (1540, 'W', capture.BLANK_CFG, cfg(1, 15, 31)),       # pre above 16
        (1560, 'P', capture.BLANK_CFG, cfg(1, 15, 16)),
        (1580, 'W', capture.STATS_WINDOW, 999),               # below the shortest window
        (1600, 'P', capture.STATS_WINDOW, 1000),
        (1620, 'W', capture.STATS_WINDOW, 2000),
        (1640, 'W', capture.BLANK_CFG, cfg(1, 15, 5)),
        (1660, 'P', 0x17F, 0),
        (3500, 'W', capture.BLANK_CFG, cfg(1, 13, 16)),       # mid-window
        (5300, 'L', 0, 0),
        (6400, 'W', capture.BLANK_POST, 300),
        (7100, 'W', capture.STATS_WINDOW, 1000),
        (9300, 'L', 40, 0),                                  # slow read across window ends
        (15500, 'W', capture.BLANK_CFG, cfg(0, 13, 16)),      # off
        (17600, 'W', capture.BLANK_CFG, cfg(1, 0, 0)),        # every sample a hit
        (17800, 'W', capture.BLANK_POST, 0),
        (19700, 'W', capture.BLANK_CFG, cfg(1, 16, 3)),       # no hit at all
        (20700, 'W', capture.BLANK_CFG, cfg(1, 15, 16)),
        (20720, 'W', capture.BLANK_POST, 65535),
        (21600, 'W', capture.BLANK_POST, 7),
        (22550, 'L', 0, 0),
        (23650, 'S', 30, 0),                                  # lone sample-domain reset mid-window
        (23800, 'L', 0, 0),                                  # the old latch stays
        (26700, 'L', 0, 0),
        (27350, 'Y', 20, 0),                                 # lone clk_sys62 reset mid-window
        (27420, 'W', capture.STATS_WINDOW, 1500),
        (27440, 'W', capture.BLANK_CFG, cfg(1, 14, 2)),
        (27460, 'W', capture.BLANK_POST, 40),
        (27480, 'P', 0x150, 0),                              # latch cleared, reads zero
        (27500, 'P', 0x149 - 1, 0x10000 | 2),                # newest announced again
        (27520, 'P', capture.BLANK_CFG, cfg(1, 14, 2)),
        (27540, 'L', 0, 0),
        (32300, 'L', 0, 0),
        (35100, 'L', 3, 0),
    ]
    # a latch about every window besides the ones above
    ops += [(cycle, 'L', 0, 0) for cycle in range(2600, 36000, 900)]
    ops.sort(key=lambda op: op[0])
    ops.append((36000, 'E', 0, 0))
    return ops, 40000


SCENARIOS = {'main': scenario_main}


# STIMULUS

def make_samples(total, seed):
    rng = np.random.default_rng(seed)
    level_i = np.clip(np.floor((rng.normal(0, 4.0, total) + 16) / 2), 0, 15)
    level_q = np.clip(np.floor((rng.normal(0, 4.0, total) + 16) / 2), 0, 15)
    ci, cq = level_i.astype(np.uint8), level_q.astype(np.uint8)
    for start in rng.integers(0, total - 50, total // 600):
        length = int(rng.integers(1, 40))
        ci[start:start + length] = rng.choice([0, 15])
        cq[start:start + length] = rng.integers(0, 16)
    return ci, cq


def write_stimulus(folder, ops, ci, cq):
    (folder / 'samples.hex').write_text(''.join(f'{(q << 4) | i:02x}\n' for i, q in zip(ci, cq)))
    (folder / 'ops.txt').write_text(''.join(f'{cycle} {kind} {first:x} {second:x}\n'
                                            for cycle, kind, first, second in ops))


# RESULTS

def parse(path):
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1][0] != 'E':
        raise SystemExit(f'{path}: the bench did not finish')
    return lines


class Segment:
    def __init__(self, first_sample, registers):
        self.first_sample = first_sample
        self.initial = capture.settings_from_registers(registers)
        self.changes = []          # (count, settings)
        self.quiet = []            # count ranges in which no boundary may fall
        self.flags = None
        self.windows = []
        self.starts = []


def expected(lines, ci, cq):
    # A write lands in the sample domain's copy within SETTLE samples of its
    # acknowledge, and plan_windows refuses one that could land on either side
    # of a boundary. A clk_sys62 reset puts the reset values into the copy at
    # some point between its start and SETTLE samples after its end.
    registers = {}
    segments = []
    for fields in lines:
        kind = fields[0]
        if kind == 'W':
            count, in_reset, address, data = (int(value) for value in fields[2:6])
            registers[address] = data
            if not in_reset:
                segments[-1].changes.append((count, capture.settings_from_registers(registers)))
        elif kind == 'S':
            segments.append(Segment(int(fields[2]), registers))
        elif kind == 'Y':
            registers = {}
            segments[-1].changes.append((int(fields[2]), capture.settings_from_registers(registers)))
            reset_start = int(fields[2])
        elif kind == 'Z':
            segments[-1].quiet.append((reset_start, int(fields[2]) + capture.SETTLE))

    outputs = {}
    for fields in lines:
        if fields[0] == 'O':
            outputs.setdefault(int(fields[1]), []).append((int(fields[2]), int(fields[3])))
    for number, segment in enumerate(segments):
        seen = outputs.get(number, [])
        size = (max(count for count, _ in seen) + 1) if seen else 0
        seg_ci = ci[segment.first_sample:segment.first_sample + size]
        seg_cq = cq[segment.first_sample:segment.first_sample + size]
        segment.starts, settings = capture.plan_windows(size, segment.changes, segment.initial)
        for low, high in segment.quiet:
            risky = [start for start in segment.starts if low <= start <= high]
            if risky:
                raise SystemExit(f'segment {number}: a clk_sys62 reset spans the boundary at {risky[0]}')
        segment.flags = capture.blank_flags(seg_ci, seg_cq, segment.starts, settings)
        counts = np.arange(size + 1)
        segment.windows = capture.window_stats(seg_ci, seg_cq, segment.flags, counts, segment.starts)
    return segments, outputs


def check(lines, ci, cq, plant):
    failures = []
    segments, outputs = expected(lines, ci, cq)
    if plant:
        # a wrong expectation must be caught
        segments[0].flags[segments[0].starts[2] + 5] ^= True

    # flags, every output sample once and in order
    checked = flagged = 0
    for number, segment in enumerate(segments):
        seen = outputs.get(number, [])
        counts = [count for count, _ in seen]
        if counts != list(range(len(counts))):
            failures.append(f'segment {number}: output counts are not 0, 1, 2, ...')
            continue
        got = np.array([blank for _, blank in seen], dtype=bool)
        wrong = np.flatnonzero(got != segment.flags[:len(got)])
        if len(wrong):
            failures.append(f'segment {number}: {len(wrong)} flags differ, first at count {wrong[0]} '
                            f'(RTL {int(got[wrong[0]])}, model {int(segment.flags[wrong[0]])})')
        checked += len(got)
        flagged += int(got.sum())

    # statistics reads
    reads = 0
    compared = set()
    for fields in lines:
        if fields[0] != 'R':
            continue
        reads += 1
        number, latch_count, valid, sequence = (int(value) for value in fields[1:5])
        words = [int(value) for value in fields[5:5 + READ_FIELDS]]
        if not valid:
            if any(words[:-1]):
                failures.append(f'read at count {latch_count}: nothing latched, yet words are not zero')
            continue
        end = words[0] | (words[1] << 32)
        found = None
        for segment in segments[number::-1]:
            for window in segment.windows:
                if window['sequence'] == sequence and window['end'] == end:
                    found = window
        if found is None:
            failures.append(f'read at count {latch_count}: window {sequence} ending at {end} is not in the model')
            continue
        compared.add((sequence, end))
        expected_words = [found['blanked'], *found['i_counts'], *found['q_counts']]
        if words[2:35] != expected_words:
            failures.append(f'read at count {latch_count}: window {sequence} differs from the model')
        if sum(found['i_counts']) != sum(found['q_counts']):
            failures.append(f'window {sequence}: I and Q counts have different sums')
    # single register reads
    for fields in lines:
        if fields[0] == 'P':
            address, value, wanted = (int(field) for field in fields[3:6])
            if value != wanted:
                failures.append(f'read of {address:#x} at count {fields[2]}: {value:#x}, expected {wanted:#x}')
    last = lines[-1]
    if int(last[2]) != 0:
        failures.append(f'the bench reported {last[2]} errors')
    if checked == 0 or reads == 0:
        failures.append('no output or no read was checked')
    windows = sum(len(segment.windows) for segment in segments)
    print(f'{checked} output samples ({flagged} flagged) in {len(segments)} segments, {windows} model windows, '
          f'{reads} statistics reads of {len(compared)} different windows')
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True)
    parser.add_argument('--scenario', default='main', choices=sorted(SCENARIOS))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sys-phase', type=int, default=3100, help='clk_sys62 start in ps')
    parser.add_argument('--plant', action='store_true', help='flip one expected flag, which must fail')
    args = parser.parse_args()

    folder = pathlib.Path(args.build) / f'{args.scenario}_{args.seed}_{args.sys_phase}'
    folder.mkdir(parents=True, exist_ok=True)
    ops, total = SCENARIOS[args.scenario]()
    ci, cq = make_samples(total, args.seed)
    write_stimulus(folder, ops, ci, cq)

    image = folder / 'tb.vvp'
    compiled = subprocess.run(['iverilog', '-g2012', '-o', str(image), '-s', 'tb_blanker',
                               *[str(ROOT / path) for path in RTL], str(HERE / 'tb_blanker.sv')],
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        return 1
    run = subprocess.run(['vvp', '-n', str(image), f'+ops={folder / "ops.txt"}',
                          f'+samples={folder / "samples.hex"}', f'+samples_total={total}',
                          f'+out={folder / "results.txt"}', f'+sys_phase={args.sys_phase}'],
                         capture_output=True, text=True, timeout=1800)
    (folder / 'vvp.log').write_text(run.stdout + run.stderr)
    if run.returncode != 0 or 'FAIL' in run.stdout:
        print(run.stdout[-3000:] + run.stderr[-2000:])
        return 1

    failures = check(parse(folder / 'results.txt'), ci, cq, args.plant)
    for failure in failures:
        print('FAIL', failure)
    print('passed' if not failures else f'{len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

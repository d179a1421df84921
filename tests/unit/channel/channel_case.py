#!/usr/bin/env python3
"""Stimulus and expected frames for the one-channel testbench, from model/channel.py."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.channel import Channel  # noqa: E402

MASK32 = (1 << 32) - 1
ARM_OFFSET = 3          # the channel compares the count of sample s against arm - 3
BLOCK = 200           # model block size while scheduling
CODE_CHIPS = 16384

# message kinds on the channel message bus (chorus_pkg; 0 marks a passed command)
KIND_MISSED, KIND_UPDATE, KIND_START, KIND_STOP, KIND_ADVANCE = range(5)


def update_message(target, w_carr, w_code, w_sub, dtheta):
    data = [w_carr & MASK32, (w_carr + dtheta) & MASK32, w_code & MASK32, w_sub & MASK32, 0, 0, 0, 0]
    return KIND_UPDATE, target & 0xFF, data


def start_message(arm, chip, cfrac, sub_phase, carr_phase, w_carr, w_code, w_sub, code_len, epochs):
    packed = ((epochs - 1) << 28) | ((-code_len & 0x3FFF) << 14) | chip
    data = [w_carr & MASK32, (arm - ARM_OFFSET) & MASK32, w_code & MASK32, w_sub & MASK32, packed,
            cfrac, sub_phase, carr_phase]
    return KIND_START, 0, data


def stop_message(arm):
    return KIND_STOP, 0, [0, (arm - ARM_OFFSET) & MASK32, 0, 0, 0, 0, 0, 0]


def advance_message(arm, chip, cfrac, sub_phase, sub_cycles, carr_phase, carr_cycles, code_len):
    packed = (((chip - code_len) & 0x7FFF) << 14) | chip
    data = [carr_cycles & MASK32, (arm - ARM_OFFSET) & MASK32, sub_cycles & MASK32, 0, packed,
            cfrac, sub_phase, carr_phase]
    return KIND_ADVANCE, 0, data


def raw_words(frame):
    """Frame as the channel itself emits it, before the read-out adds type, channel and counts.

    A TIC frame is its header, followed by the chip and phases that the bench
    probes in the channel's registers at the TIC sample, and the model in its
    own."""
    head = ((frame['index'] & 0xFF) << 8) | (0x20 if frame['overrun'] else 0) | (0x80 if frame.get('lost') else 0)
    if frame['type'] == 'dump':
        head |= 0x40 if frame['applied'] else 0
        return ['D', head, frame['count'] & MASK32, 0] + [a & 0x0FFF_FFFF for a in frame['acc']]
    return ['T', head, (frame['chip'] & 0x3FFF) << 16, frame['cfrac'] & MASK32,
            frame['sub_phase'] & MASK32, frame['carr_phase'] & MASK32]


def random_start(rng, arm):
    code_len = int(rng.integers(300, 1100))
    w_code = int(round(10.23e6 / 120e6 * 2**32 * (1 + rng.uniform(-3e-3, 3e-3))))
    return dict(arm=arm, chip=int(rng.integers(0, code_len)), cfrac=int(rng.integers(0, 2**32)),
                sub_phase=int(rng.integers(0, 2**32)), carr_phase=int(rng.integers(0, 2**32)),
                w_carr=int(rng.integers(-2**31, 2**31)), w_code=w_code,
                w_sub=int(rng.integers(-2**31, 2**31)), code_len=code_len,
                epochs=int(rng.choice([1, 1, 2, 3])))


class Schedule:
    """Runs the model block by block and plans messages from the dumps it sees."""

    def __init__(self, rng, codes, ci, cq, tic_period):
        self.rng = rng
        self.model = Channel(codes)
        self.model.probe_tics = True
        self.ci, self.cq = ci, cq
        self.tic_period = tic_period
        self.position = 0
        self.frames = []
        self.messages = {}           # slot -> (word, data)
        self.actions = []            # (commit slot, method, kwargs)
        self.notes = []
        self.undefined = []          # slots whose frames depend on when a restart arrives

    # The channel registers the strobe and takes the message in the next
    # cycle, so a message is presented one sample before its commit.
    def post(self, commit, message, method, kwargs, note):
        if commit - 1 < self.position or commit - 1 in self.messages:
            return False
        self.messages[commit - 1] = message
        self.actions.append((commit, method, kwargs))
        self.notes.append(f'{note} committed at {commit}')
        return True

    def advance(self, until):
        while self.position < until:
            pending = [commit + 1 for commit, _, _ in self.actions if commit + 1 > self.position]
            stop = min([until, self.position + BLOCK] + pending)
            block = self.model.run(self.ci[self.position:stop], self.cq[self.position:stop],
                                   self.position, self.tic_period)
            self.position = stop
            for commit, method, kwargs in self.actions:
                if commit + 1 == stop:
                    # A start stops a running channel at its first word, ten
                    # slots ahead of the strobe, and the model at the commit.
                    if method == 'start' and self.model.running:
                        self.undefined.append((commit - 14, commit + 2))
                    getattr(self.model, method)(**kwargs)
            self.frames += block
            yield block


def build(seed, total, tic_period, rng_codes):
    rng = np.random.default_rng(seed)
    codes = rng_codes.integers(0, 2, size=(4, CODE_CHIPS), dtype=np.uint8)
    ci = rng_codes.integers(0, 16, size=total, dtype=np.uint8)
    cq = rng_codes.integers(0, 16, size=total, dtype=np.uint8)
    plan = Schedule(rng, codes, ci, cq, tic_period)

    # first run, restart on a dump boundary, stop on a boundary, start from idle
    first = random_start(rng, 3000)
    plan.post(100, start_message(**first), 'start', first, 'start armed at 3000')
    phase = 'first'
    specials = {'bypass': False, 'late': False, 'advance': False}
    restart_at = stop_at = None
    # No other message's words may meet the advance's first word or its step,
    # because the channel judges the slot at the first word and the model at
    # the strobe.
    quiet_window = (-1, -1)

    for block in plan.advance(total):
        model = plan.model
        for frame in block:
            if frame['type'] != 'dump':
                continue
            # normal loop traffic: target k+2, committed a while after dump k;
            # none while the late update waits, because the late update's
            # first word would empty the slot ahead of the boundary
            quiet = phase == 'first' and specials['bypass'] and not specials['late']
            if rng.random() < 0.85 and model.running and not quiet:
                commit = frame['count'] + int(rng.integers(BLOCK + 20, 900))
                if quiet_window[0] <= commit <= quiet_window[1]:
                    continue
                dtheta = int(rng.choice([0, 0, 0, 1 << 31, int(rng.integers(0, 2**32))]))
                kwargs = dict(target=(frame['index'] + 2) & 0xFF,
                              w_carr=int(rng.integers(-2**31, 2**31)),
                              w_code=int(model.w_code + rng.integers(-2**20, 2**20)) & MASK32,
                              w_sub=int(rng.integers(-2**31, 2**31)), dtheta=dtheta)
                plan.post(commit, update_message(**kwargs), 'update', kwargs,
                          f'update for dump {kwargs["target"]}')

        if phase == 'stopped' and plan.position > stop_at + 5000:
            third = random_start(rng, plan.position + 4000)
            if plan.post(plan.position + 60, start_message(**third), 'start', third,
                         f'start from idle armed at {third["arm"]}'):
                phase = 'third'
        if not model.running or model.position is None:
            continue
        upcoming = model.next_dump()
        if upcoming is None or upcoming - plan.position < 400:
            continue
        index_after = (model.index + 1) & 0xFF
        if phase == 'first' and model.index >= 6 and not specials['bypass']:
            # committed on the last sample of the dump that ends before the target
            kwargs = dict(target=index_after, w_carr=int(rng.integers(-2**31, 2**31)),
                          w_code=model.w_code, w_sub=int(rng.integers(-2**31, 2**31)), dtheta=1 << 31)
            specials['bypass'] = plan.post(upcoming - 1, update_message(**kwargs), 'update', kwargs,
                                           'update on the last sample before its boundary')
        elif phase == 'first' and model.index >= 9 and not specials['late']:
            if model.pending_update is None:
                kwargs = dict(target=index_after, w_carr=1, w_code=model.w_code, w_sub=1, dtheta=0)
                specials['late'] = plan.post(upcoming, update_message(**kwargs), 'update', kwargs,
                                             'update one sample late')
        elif phase == 'first' and model.index >= 10 and not specials['advance']:
            # an advance armed mid-dump, then an update that reaches the channel
            # while the advance waits and must leave the slot alone
            commit = plan.position + 50
            arm = commit + 400
            idle = all(slot < plan.position for slot in plan.messages)
            if idle and model.pending_update is None and upcoming - arm > 100:
                kwargs = dict(arm=arm, chip=int(rng.integers(0, model.code_len)),
                              cfrac=int(rng.integers(0, 2**32)), sub_phase=int(rng.integers(0, 2**32)),
                              sub_cycles=int(rng.integers(-5, 6)), carr_phase=int(rng.integers(0, 2**32)),
                              carr_cycles=int(rng.integers(-5000, 5000)))
                if plan.post(commit, advance_message(**kwargs, code_len=model.code_len), 'advance', kwargs,
                             f'advance armed at {arm}'):
                    specials['advance'] = True
                    quiet_window = (commit - 2, arm + 12)
                    update = dict(target=(model.index + 2) & 0xFF, w_carr=int(rng.integers(-2**31, 2**31)),
                                  w_code=model.w_code, w_sub=int(rng.integers(-2**31, 2**31)), dtheta=0)
                    plan.post(commit + 200, update_message(**update), 'update', update,
                              'update while the advance waits')
        elif phase == 'first' and model.index >= 12:
            restart_at = upcoming
            second = random_start(rng, restart_at)
            if plan.post(plan.position + 50, start_message(**second), 'start', second,
                         f'restart armed on the boundary {restart_at}'):
                phase = 'second'
                # taken on the first sample of the restart, against dump index 0; its
                # words come from their own generator, so the rest of the case is unchanged
                words = np.random.default_rng(restart_at)
                kwargs = dict(target=1, w_carr=int(words.integers(-2**31, 2**31)), w_code=second['w_code'],
                              w_sub=int(words.integers(-2**31, 2**31)), dtheta=0)
                plan.post(restart_at, update_message(**kwargs), 'update', kwargs,
                          'update for dump 1 on the first sample of the restart')
        elif phase == 'second' and plan.position > restart_at and model.index >= 8:
            stop_at = upcoming
            if plan.post(plan.position + 50, stop_message(stop_at), 'stop', dict(arm=stop_at),
                         f'stop armed on the boundary {stop_at}'):
                phase = 'stopped'
    return codes, ci, cq, plan


def choose_tic_period(frames, rng):
    """A period that puts a TIC on a dump boundary or on the last sample of a dump."""
    counts = [f['count'] for f in frames if f['type'] == 'dump']
    for count in rng.permutation(counts):
        for target in (int(count), int(count) - 1):
            divisors = [d for d in range(6000, 30000) if target % d == 0]
            if divisors:
                return int(rng.choice(divisors)), target
    return 20000, None


def choose_stall(frames, undefined):
    """A read-out stall over three dump boundaries of one run, clear of overruns and restarts.

    The first dump in it is latched and read after the stall, the next two are lost, and the dump
    after the stall carries the lost flag. TICs in the stall overwrite the TIC latch, which only
    the array's TIC gate protects, so they are left out of the comparison."""
    dumps = [f for f in frames if f['type'] == 'dump']
    for k in range(2, len(dumps) - 4):
        run = dumps[k:k + 5]
        low, high = run[0]['count'], run[4]['count']
        if any((run[i + 1]['index'] - run[i]['index']) & 0xFF != 1 for i in range(4)):
            continue
        if any(f.get('overrun') for f in frames if low <= f['count'] <= high):
            continue
        if any(a <= high and b >= low for a, b in undefined):
            continue
        first, last = low + 300, run[3]['count'] + 300
        if run[4]['count'] - last < 500:
            continue
        lost = {run[2]['count'], run[3]['count']}
        return (first, last, first - 100, last + 200), lost, run[4]['count']
    raise ValueError('no dump run fits a read-out stall')


def write_case(folder, seed, total, stall=False):
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed + 1000)

    # a dry run fixes the dump boundaries, then the TIC period is chosen to meet one
    _, _, _, dry = build(seed, total, 1 << 40, np.random.default_rng(seed))
    tic_period, aligned = choose_tic_period(dry.frames, rng)
    codes, ci, cq, plan = build(seed, total, tic_period, np.random.default_rng(seed))

    nibbles = codes[0] | (codes[1] << 1) | (codes[2] << 2) | (codes[3] << 3)
    (folder / 'codes.hex').write_text(''.join(f'{int(v):x}\n' for v in nibbles))
    (folder / 'samples.hex').write_text(''.join(f'{int(i) | (int(q) << 4):02x}\n'
                                                for i, q in zip(ci, cq)))
    (folder / 'messages.txt').write_text(''.join(
        f'{slot} {kind} {target:02x} ' + ' '.join(f'{word:08x}' for word in data) + '\n'
        for slot, (kind, target, data) in sorted(plan.messages.items())))
    holds = rng.random(total) < 0.002
    lengths = rng.integers(1, 6, size=total)

    # Held cycles in front of the count A-3 of every start and stop carry
    # that count, so a compare that ran on held cycles would fire early.
    for _, method, kwargs in plan.actions:
        if method in ('start', 'stop') and 0 <= kwargs['arm'] - 3 < total:
            holds[kwargs['arm'] - 3] = True
            lengths[kwargs['arm'] - 3] = max(2, int(lengths[kwargs['arm'] - 3]))

    # no hold between a message and its commit
    holds[[slot + 1 for slot in plan.messages if slot + 1 < total]] = False
    (folder / 'holds.txt').write_text(''.join(f'{slot} {int(lengths[slot])}\n'
                                              for slot in np.flatnonzero(holds)))
    (folder / 'config.txt').write_text(f'{total} {tic_period}\n')
    (folder / 'undefined.txt').write_text(''.join(f'{low} {high}\n' for low, high in plan.undefined))
    frames = [f for f in plan.frames if not inside(f['count'], plan.undefined)]
    if stall:
        window, lost, flagged = choose_stall(plan.frames, plan.undefined)
        (folder / 'stall.txt').write_text(' '.join(map(str, window)) + '\n')
        frames = [dict(f, lost=f['type'] == 'dump' and f['count'] == flagged) for f in frames
                  if not (f['type'] == 'dump' and f['count'] in lost)
                  and not (f['type'] == 'tic' and window[2] <= f['count'] <= window[3])]
        plan.notes.append(f'read-out stalled from {window[0]} to {window[1]}, dumps at {sorted(lost)} lost, '
                          f'the dump at {flagged} flags it')
    expected = [raw_words(f) for f in frames]
    (folder / 'expected.txt').write_text(''.join(
        ' '.join([w[0]] + [f'{v:08x}' for v in w[1:]]) + '\n' for w in expected))
    notes = plan.notes + [f'TIC period {tic_period}, aligned with count {aligned}',
                          f'{sum(w[0] == "D" for w in expected)} dumps, '
                          f'{sum(w[0] == "T" for w in expected)} TICs, '
                          f'{sum(f.get("overrun", False) for f in plan.frames)} frames flag an overrun']
    (folder / 'notes.txt').write_text('\n'.join(notes) + '\n')
    return notes


def inside(slot, windows):
    return any(low <= slot <= high for low, high in windows)


def check(folder):
    total = int((folder / 'config.txt').read_text().split()[0])
    windows = [tuple(map(int, line.split())) for line in (folder / 'undefined.txt').read_text().splitlines()]
    stall = folder / 'stall.txt'
    unread = tuple(map(int, stall.read_text().split()[2:4])) if stall.exists() else (1, 0)
    expected = [line for line in (folder / 'expected.txt').read_text().split('\n') if line]
    observed = []
    for line in (folder / 'frames.txt').read_text().split('\n'):
        if not line:
            continue
        kind, slot, *words = line.split()
        # the model stops at the last sample; a dump needs its boundary inside
        if kind == 'T' and unread[0] <= int(slot) <= unread[1]:
            continue
        if int(slot) < (total if kind == 'T' else total - 1) and not inside(int(slot), windows):
            observed.append(' '.join([kind] + words))
    for number, (want, got) in enumerate(zip(expected, observed)):
        if want != got:
            print(f'frame {number} differs\n  model: {want}\n  rtl:   {got}')
            return False
    if len(expected) != len(observed):
        print(f'{len(expected)} frames expected, {len(observed)} seen')
        return False
    if not expected:
        print('no frames to compare')
        return False
    dumps = sum(line.startswith('D') for line in expected)
    print(f'{len(expected)} frames equal ({dumps} dumps, {len(expected) - dumps} TICs)')
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['make', 'check'])
    parser.add_argument('folder', type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--samples', type=int, default=400_000)
    parser.add_argument('--stall', action='store_true', help='withhold the read-out over three dump boundaries')
    args = parser.parse_args()
    if args.action == 'make':
        for note in write_case(args.folder, args.seed, args.samples, args.stall):
            print(note)
        return 0
    return 0 if check(args.folder) else 1


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Stimulus for the channel array testbench and a check of its dump-buffer stream against the model."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import records  # noqa: E402
from model.channel import Channel  # noqa: E402

MASK32 = (1 << 32) - 1
CODE_CHIPS = 16384
CHANNELS = (0, 9, 23)
KIND_UPDATE, KIND_START, KIND_STOP = 1, 2, 3
HOLD_WINDOW = (150_000, 170_000)     # no messages are sent in here


def random_start(rng, arm):
    code_len = int(rng.integers(400, 1100))
    w_code = int(round(10.23e6 / 120e6 * 2**32 * (1 + rng.uniform(-3e-3, 3e-3))))
    return dict(arm=arm, chip=int(rng.integers(0, code_len)), cfrac=int(rng.integers(0, 2**32)),
                sub_phase=int(rng.integers(0, 2**32)), carr_phase=int(rng.integers(0, 2**32)),
                w_carr=int(rng.integers(-2**31, 2**31)), w_code=w_code,
                w_sub=int(rng.integers(-2**31, 2**31)), code_len=code_len,
                epochs=int(rng.choice([1, 2])))


def message_line(send, kind, channel, target=0, arm=0, chip=0, cfrac=0, sub_phase=0, carr_phase=0,
                 w_carr=0, w_code=0, w_sub=0, code_len=1, epochs=1, dtheta=0):
    fields = [kind, channel, target & 0xFF, arm, chip, cfrac, sub_phase, carr_phase, w_carr & MASK32,
              w_code & MASK32, w_sub & MASK32, code_len, epochs - 1, dtheta & MASK32]
    return f'{send} ' + ' '.join(f'{value:x}' for value in fields)


def plan(seed, total, offset=0):
    """Messages with the sample at which the host side sends them; counts start at offset."""
    rng = np.random.default_rng(seed)
    codes = {c: rng.integers(0, 2, size=(4, CODE_CHIPS), dtype=np.uint8) for c in CHANNELS}
    ci = rng.integers(0, 16, size=total, dtype=np.uint8)
    cq = rng.integers(0, 16, size=total, dtype=np.uint8)
    messages = []
    boundaries = {}
    for channel in CHANNELS:
        start = random_start(rng, offset + int(rng.integers(80_000, 90_000)))
        messages.append((1000 + channel, 'start', channel, start))
        # dry run: updates sent mid-dump with target k+2; the last channel gets
        # none, so its boundaries are known here exactly
        model = Channel(codes[channel], channel)
        model.start(**start)
        position = 0
        step = 2000
        while position < total:
            stop = min(total, position + step)
            frames = model.run(ci[position:stop], cq[position:stop], offset + position, 1 << 40)
            position = stop
            for frame in frames:
                if frame['type'] != 'dump':
                    continue
                boundaries.setdefault(channel, []).append(frame['count'])
                if channel == CHANNELS[-1]:
                    continue
                send = frame['count'] - offset + int(rng.integers(2500, 4500))
                if HOLD_WINDOW[0] - 100 <= send <= HOLD_WINDOW[1] or send >= total - 1000:
                    continue
                update = dict(target=(frame['index'] + 2) & 0xFF,
                              w_carr=int(rng.integers(-2**31, 2**31)),
                              w_code=int(model.w_code + rng.integers(-2**20, 2**20)) & MASK32,
                              w_sub=int(rng.integers(-2**31, 2**31)),
                              dtheta=int(rng.choice([0, 1 << 31, int(rng.integers(0, 2**32))])))
                messages.append((send, 'update', channel, update))
        # the updates are planned on the dry run, so they must not change its boundaries
    # a stop for one channel late in the run
    messages.append((total - 60_000, 'stop', CHANNELS[1], dict(arm=offset + total - 40_000)))
    messages.sort(key=lambda item: item[0])
    return codes, ci, cq, messages, boundaries


def aligned_period(boundaries):
    """A TIC period that puts several dump boundaries of the last channel next to a TIC."""
    # A boundary on the TIC sample shows a marker that comes a stage too
    # early, one just after it a marker a stage too late; one before or two
    # after show errors of two stages.
    counts = np.array(boundaries[CHANNELS[-1]])
    best, best_hits = 9000, -1
    for period in range(3000, 20000):
        residue = counts % period
        hits = (100 * int(np.any(residue == 0)) + 100 * int(np.any(residue == 1))
                + 10 * int(np.any(residue == period - 1)) + 10 * int(np.any(residue == 2)))
        if hits > best_hits:
            best, best_hits = period, hits
    return best


def write_case(folder, seed, total, tic_period, wrap):
    folder.mkdir(parents=True, exist_ok=True)
    # a wrapping case starts 150,000 samples below 2^32, on a TIC
    _, _, _, _, boundaries = plan(seed, total)
    if tic_period is None:
        tic_period = aligned_period(boundaries)
    offset = ((1 << 32) - 150_000) // tic_period * tic_period if wrap else 0
    codes, ci, cq, messages, boundaries = plan(seed, total, offset)
    lines = []
    for channel in CHANNELS:
        nibbles = codes[channel][0] | (codes[channel][1] << 1) | (codes[channel][2] << 2) | (codes[channel][3] << 3)
        for word in range(CODE_CHIPS // 8):
            value = 0
            for j in range(8):
                value |= int(nibbles[8 * word + j]) << (4 * j)
            lines.append(f'{0x10000 + 2048 * channel + word:x} {value:08x}\n')
    (folder / 'code_writes.txt').write_text(''.join(lines))
    (folder / 'samples.hex').write_text(''.join(f'{int(i) | (int(q) << 4):02x}\n' for i, q in zip(ci, cq)))
    text = []
    for send, kind, channel, args in messages:
        if kind == 'start':
            text.append(message_line(send, KIND_START, channel, **args))
        elif kind == 'update':
            text.append(message_line(send, KIND_UPDATE, channel, **args))
        else:
            text.append(message_line(send, KIND_STOP, channel, arm=args['arm']))
    (folder / 'messages.txt').write_text('\n'.join(text) + '\n')
    (folder / 'config.txt').write_text(f'{total} {tic_period} {HOLD_WINDOW[0]} {HOLD_WINDOW[1]} {offset}\n')
    np.save(folder / 'plan.npy', np.array([seed, total, tic_period, offset], dtype=np.int64))
    near = [b - offset for b in boundaries[CHANNELS[-1]] if (b + 1) % tic_period <= 3]
    return (f'{len(messages)} messages, TIC period {tic_period}, channel {CHANNELS[-1]} boundaries '
            f'next to a TIC: {near}')


KIND_CODE = {'update': KIND_UPDATE, 'start': KIND_START, 'stop': KIND_STOP}


def read_commits(folder, offset):
    """Commits per channel as (slot, kind, data word 0) up to a sample-domain reset, and the resets."""
    commits, resets = {}, []
    path = folder / 'commits.txt'
    for line in (path.read_text().split('\n') if path.exists() else []):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == 'reset':
            resets.append((parts[1], int(parts[2])))
            continue
        if any(name == 'smp' for name, _ in resets):
            continue
        channel, kind = int(parts[0]), int(parts[2])
        slot = (int(parts[1], 16) - offset) & 0xFFFF_FFFF
        commits.setdefault(channel, []).append((slot, kind, int(parts[3], 16)))
    return commits, resets


def replay(codes, ci, cq, messages, commits, total, tic_period, offset):
    """Model frames per channel, with each message applied where it reached its channel."""
    expected = {}
    for channel in CHANNELS:
        own = [m for m in messages if m[2] == channel]
        model = Channel(codes[channel], channel)
        frames, position, pointer = [], 0, 0
        for slot, kind, word in commits.get(channel, []):
            # messages lost in a reset are skipped; the rest arrive in order
            while pointer < len(own):
                _, name, _, args = own[pointer]
                pointer += 1
                if KIND_CODE[name] == kind and args.get('w_carr', 0) & MASK32 == word:
                    break
            else:
                raise SystemExit(f'channel {channel}: commit at {slot} matches no message')
            if slot >= total:
                break
            if slot + 1 > position:
                frames += model.run(ci[position:slot + 1], cq[position:slot + 1], offset + position,
                                    tic_period)
                position = slot + 1
            getattr(model, name)(**args)
        frames += model.run(ci[position:total], cq[position:total], offset + position, tic_period)
        expected[channel] = frames
    return expected


def parse_stream(folder):
    """Frames of the stream; a clk_sys62 reset also resets the reader, which
    drops the frame it was in the middle of."""
    frames = []
    segments = (folder / 'stream.txt').read_text().split('reset')
    for number, segment in enumerate(segments):
        words = [int(w, 16) for w in segment.split()]
        position = 0
        while position < len(words):
            length = (words[position] >> 16) & 0x7F
            kind = words[position] >> 28
            cut = number < len(segments) - 1
            if (kind, length) not in ((1, 19), (2, 3), (3, 3), (4, 3)):
                raise ValueError(f'bad header {words[position]:08x} at word {position}; a frame '
                                 f'was cut, most likely by a reset the reader did not see')
            if position + length > len(words):
                if cut:
                    break
                raise ValueError(f'frame at word {position} is cut short')
            frames.append(words[position:position + length])
            position += length
    return frames


def subsequence(want, got):
    """True when got is want with some frames left out."""
    position = 0
    for frame in got:
        while position < len(want) and want[position] != frame:
            position += 1
        if position == len(want):
            return False
        position += 1
    return True


def check(folder):
    seed, total, tic_period, offset = (int(v) for v in np.load(folder / 'plan.npy'))
    codes, ci, cq, messages, _ = plan(seed, total, offset)
    commits, resets = read_commits(folder, offset)

    def count_of(frame):
        return frame[1] + ((frame[2] & 0xFFFF) << 32) - offset

    try:
        frames = parse_stream(folder)
    except ValueError as error:
        print(error)
        return False

    # a sample-domain reset restarts the count: the stream after it is checked apart
    smp_reset = next((slot for name, slot in resets if name == 'smp'), None)
    if smp_reset is not None:
        restart = next((n for n in range(1, len(frames))
                        if frames[n][0] >> 28 == 3 and count_of(frames[n]) == 0), len(frames))
        before, after = frames[:restart], frames[restart:]
        limit = smp_reset
    else:
        before, after, limit = frames, [], total
    expected = replay(codes, ci, cq, messages, commits, limit, tic_period, offset)

    # A release frame follows every frame of a sample up to its V and comes
    # ahead of every later one. The counts do not jump in this bench. The
    # case goes on after a sample-domain reset from count 0, so it holds again.
    failures = 0
    releases = 0
    for part in (before, after):
        for n, frame in enumerate(part):
            if frame[0] >> 28 != 4:
                continue
            releases += 1
            frozen = frame[1]
            late = [count_of(f) for f in part[:n] if f[0] >> 28 != 4 and (f[1] - frozen - 1) & MASK32 < 1 << 31]
            early = [count_of(f) for f in part[n + 1:] if f[0] >> 28 != 4 and (frozen - f[1]) & MASK32 < 1 << 31]
            if late or early:
                print(f'release at V = {(frozen - offset) & MASK32}: frames after it sent before it {late[:3]}, '
                      f'frames up to it sent after it {early[:3]}')
                failures += 1
    if not releases:
        print('no release frame in the hold window')
        failures += 1
    before = [f for f in before if f[0] >> 28 != 4]
    after = [f for f in after if f[0] >> 28 != 4]
    kept = [f for f in before if count_of(f) < limit]

    # a lone reset may lose the frames around it, and only those
    sys62_reset = next((slot for name, slot in resets if name == 'sys62'), None)
    window = None
    if sys62_reset is not None:
        window = (sys62_reset - 30_000, sys62_reset + 2_000)
    if smp_reset is not None:
        window = (smp_reset - 30_000, smp_reset + 1)

    def allowed_missing(frame_list):
        return all(window and window[0] <= count_of(f) <= window[1] for f in frame_list)

    markers = [count_of(f) for f in kept if f[0] >> 28 == 3]
    want_markers = list(range(0, limit, tic_period))
    if window is None and markers != want_markers:
        print(f'markers at {markers[:5]}..., expected every {tic_period}')
        failures += 1
    if window is not None:
        lost = sorted(set(want_markers) - set(markers))
        if any(not window[0] <= m <= window[1] for m in lost) or not set(markers) <= set(want_markers):
            print(f'markers lost outside the reset window: {lost}')
            failures += 1

    # epochs: a dump at or before a TIC sample precedes that TIC's marker, TIC
    # frames follow their marker; each frame lies between the markers around it
    marker_positions = [n for n, f in enumerate(kept) if f[0] >> 28 == 3]
    for number, frame in enumerate(kept):
        kind, count = frame[0] >> 28, count_of(frame)
        if kind == 3:
            continue
        epoch = count if kind == 2 else (count - 1) // tic_period * tic_period
        earlier = [count_of(kept[n]) for n in marker_positions if n < number]
        later = [count_of(kept[n]) for n in marker_positions if n > number]
        near_reset = window is not None and window[0] <= epoch <= window[1]
        if (earlier and earlier[-1] > epoch) or (later and later[0] < epoch + tic_period) \
                or (not near_reset and earlier and earlier[-1] != epoch):
            print(f'{"TIC frame" if kind == 2 else "dump"} at {count} between markers '
                  f'{earlier[-1] if earlier else None} and {later[0] if later else None}')
            failures += 1

    for channel in CHANNELS:
        want = [records.frame_words(f) for f in expected[channel]]
        got = [f for f in kept if f[0] >> 28 in (1, 2) and (f[0] >> 23) & 0x1F == channel]
        if window is None:
            for number, (a, b) in enumerate(zip(want, got)):
                if a != b:
                    print(f'channel {channel} frame {number} differs\n  model: '
                          + ' '.join(f'{w:08x}' for w in a) + '\n  rtl:   '
                          + ' '.join(f'{w:08x}' for w in b))
                    failures += 1
                    break
            if len(want) != len(got):
                print(f'channel {channel}: {len(want)} frames expected, {len(got)} seen')
                failures += 1
        else:
            missing = [w for w in want if w not in got]
            if not subsequence(want, got) or not allowed_missing(missing):
                print(f'channel {channel}: frames out of order, changed or lost away from the reset')
                failures += 1
        print(f'channel {channel}: {len(got)} frames of {len(want)} compared')
    others = [f for f in kept if f[0] >> 28 in (1, 2) and (f[0] >> 23) & 0x1F not in CHANNELS]
    if others:
        print(f'{len(others)} frames from channels that were never started')
        failures += 1

    if smp_reset is not None:
        # every channel is idle after the reset: only markers, counting from 0 again
        after = [f for f in after if count_of(f) < total]
        if any(f[0] >> 28 != 3 for f in after):
            print('channel frames after the sample-domain reset')
            failures += 1
        if [count_of(f) for f in after] != list(range(0, len(after) * tic_period, tic_period)) or not after:
            print('markers after the sample-domain reset do not restart at 0')
            failures += 1
        print(f'{len(after)} markers after the sample-domain reset')
    print(f'{len(markers)} markers, {releases} releases, {len(kept)} frames, {failures} failures')
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['make', 'check'])
    parser.add_argument('folder', type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--samples', type=int, default=360_000)
    parser.add_argument('--wrap', action='store_true', help='start the count just below 2^32')
    parser.add_argument('--tic-period', type=int, default=None,
                        help='samples between TICs; by default one that meets dump boundaries')
    args = parser.parse_args()
    if args.action == 'make':
        print(write_case(args.folder, args.seed, args.samples, args.tic_period, args.wrap))
        return 0
    return 0 if check(args.folder) else 1


if __name__ == '__main__':
    sys.exit(main())

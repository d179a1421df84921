#!/usr/bin/env python3
import argparse
import json
import os
import sys

SAMPLE_RATE = 120e6
BLOCK_BYTES = 16  # one block of 16 samples, one byte each
BEAT_BYTES = 2


class CheckError(Exception):
    pass


def read_summary(run_dir):
    path = os.path.join(run_dir, 'summary.txt')
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    values = {}
    with open(path) as handle:
        for line in handle:
            if '=' in line:
                key, value = line.rstrip('\n').split('=', 1)
                values[key] = value
    return values


def number(summary, key):
    if key not in summary:
        raise CheckError(f'summary has no {key}')
    try:
        return float(summary[key])
    except ValueError:
        raise CheckError(f'summary {key}={summary[key]!r} is not a number')


def read_records(run_dir):
    path = os.path.join(run_dir, 'records.txt')
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    records = []
    with open(path) as handle:
        for number_, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            try:
                words = [int(field, 16) for field in fields[1:]]
            except ValueError:
                raise CheckError(f'{path}:{number_}: cannot parse {line.strip()!r}')
            if len(words) < 3 or (words[0] >> 16) & 0x7F != len(words):
                raise CheckError(f'{path}:{number_}: record length does not match its header')
            records.append(words)
    return records


def count_of(words):
    return words[1] | (words[2] & 0xFFFF) << 32


# SNAPSHOT

def check_snapshot(summary, expect):
    blocks = expect['snapshot_blocks']
    written = number(summary, 'snap_blocks_written')
    if written != blocks:
        raise CheckError(f'{written:.0f} blocks written, {blocks} expected')
    beats = number(summary, 'sdram_write_beats')
    if beats * BEAT_BYTES != blocks * BLOCK_BYTES:
        raise CheckError(f'{beats:.0f} SDRAM write beats for {blocks} blocks, {blocks * BLOCK_BYTES // BEAT_BYTES} expected')
    first, last = number(summary, 'sdram_first_write_beat_us'), number(summary, 'sdram_last_write_beat_us')
    span = (last - first) * 1e-6
    if span <= 0:
        raise CheckError(f'write beats span {span:.6f} s')
    # The first and last beats are one beat apart less than the bytes written.
    rate = (beats - 1) * BEAT_BYTES / span / 1e6
    if rate < expect['snapshot_mb_s'] * 0.999:
        raise CheckError(f'sustained write rate {rate:.2f} MB/s, {expect["snapshot_mb_s"]} MB/s needed')
    depth = blocks * BLOCK_BYTES / SAMPLE_RATE
    edges = number(summary, 'sdram_edges')
    read = number(summary, 'snap_words_checked')
    if read != expect['read_words']:
        raise CheckError(f'{read:.0f} words read back, {expect["read_words"]} expected')
    if number(summary, 'snap_mismatches') != 0:
        raise CheckError('read-back words differ from the samples')
    return (f'snapshot {blocks} blocks ({depth:.4f} s) written in {span:.4f} s at {rate:.2f} MB/s sustained, '
            f'{edges:.0f} SDRAM clocks in the run, {read:.0f} words read back bit-exact')


# MEASUREMENTS

def check_measurements(summary, records, expect):
    dumps = {}
    markers = []
    for words in records:
        kind = words[0] >> 28
        if kind == 3:
            markers.append(words)
        elif kind == 1:
            dumps.setdefault((words[0] >> 23) & 0x1F, []).append(words)
    if len(dumps) != expect['channels']:
        raise CheckError(f'dump records from {len(dumps)} channels, {expect["channels"]} expected')
    dropped = [count_of(words) for words in markers if words[2] >> 16]
    if dropped:
        raise CheckError(f'epoch marker at count {dropped[0]} counts dropped epochs')
    if number(summary, 'dropped_read') != 0:
        raise CheckError('QUEUE_DROPPED read non-zero')

    # Rate over whole epochs from the first marker after every channel has
    # dumped, to the last marker.
    begin = max(count_of(channel[0]) for channel in dumps.values())
    counts = [count_of(words) for words in markers]
    window = [count for count in counts if count >= begin]
    if len(window) < 2:
        raise CheckError('fewer than two epoch markers after every channel has started')
    low, high = window[0], window[-1]
    size = 0
    for words in records:
        count = count_of(words)
        kind = words[0] >> 28
        inside = low <= count < high if kind == 3 else low < count <= high
        if inside:
            size += 4 * len(words)
    seconds = (high - low) / SAMPLE_RATE
    rate = size / seconds / 1e6
    if rate > expect['queue_need_mb_s']:
        raise CheckError(f'queue carries {rate:.3f} MB/s, above the {expect["queue_need_mb_s"]} MB/s of the requirement')

    # dump period and lock at the end
    wanted = expect['dump_ms'] * 1e-3 * SAMPLE_RATE
    periods = []
    for channel, entries in sorted(dumps.items()):
        steps = [count_of(b) - count_of(a) for a, b in zip(entries, entries[1:])]
        if not steps:
            raise CheckError(f'channel {channel} has a single dump record')
        steps.sort()
        periods.append(steps[len(steps) // 2])
        if high - count_of(entries[-1]) > 2 * wanted:
            raise CheckError(f'channel {channel} stopped dumping at count {count_of(entries[-1])}')
        if not entries[-1][0] & 1:
            raise CheckError(f'channel {channel} has no code lock in its last record')
    off = [period for period in periods if abs(period - wanted) > wanted * 0.01]
    if off:
        raise CheckError(f'median dump periods {off} samples, {wanted:.0f} expected')
    carrier = sum(1 for entries in dumps.values() if entries[-1][0] & 4)
    total = sum(len(entries) for entries in dumps.values())
    read_bytes = 4 * number(summary, 'queue_words')
    return (f'{total} dump records from {len(dumps)} channels at {expect["dump_ms"]} ms, queue {rate:.3f} MB/s over '
            f'{seconds * 1e3:.1f} ms against {expect["queue_need_mb_s"]} MB/s needed and the port\'s '
            f'{expect["port_mb_s"]} MB/s ({100 * rate / expect["port_mb_s"]:.1f}%), {read_bytes / 1e6:.3f} MB read, '
            f'no epoch dropped, code lock on every channel at the end, carrier lock on {carrier}')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Sustained rates of a full-length testbench run.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', required=True)
    args = parser.parse_args(argv)
    try:
        expect = json.loads(args.expect)
        summary = read_summary(args.run_dir)
        lines = []
        if 'snapshot_blocks' in expect:
            lines.append(check_snapshot(summary, expect))
        lines.append(check_measurements(summary, read_records(args.run_dir), expect))
    except (CheckError, KeyError) as problem:
        print(f'rates: FAIL {problem}')
        return 1
    print('rates: ' + '; '.join(lines))
    return 0


if __name__ == '__main__':
    sys.exit(main())

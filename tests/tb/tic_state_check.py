#!/usr/bin/env python3
import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, '..', '..'))
sys.path.insert(0, REPO)

from compare import (CheckError, bench_stops, count_limit, read_records, record_count, run_model_as,  # noqa: E402
                     with_stops)

# The model's channels give the state of their own oscillators at each TIC,
# independently of the carried state that forms the model's records, so a
# fault that the model shares with the RTL still fails here. The channel keeps no
# cycle counts, so words 5 and 7 are left to the comparison with the model.

FIELDS = ('chip', 'cfrac', 'sub_phase', 'carr_phase')
LABELS = {'chip': 'code chip', 'cfrac': 'chip fraction', 'sub_phase': 'subcarrier phase',
          'carr_phase': 'carrier phase'}


def record_fields(words):
    return {'chip': (words[2] >> 16) & 0x3FFF, 'cfrac': words[3], 'sub_phase': words[4], 'carr_phase': words[6]}


def channel_states(spec):
    """The chip and phases of each running channel at every TIC, keyed by channel and count"""
    from model import engine

    states = {}

    class Probing(engine.Engine):
        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            for hardware in self.channels:
                hardware.probe_tics = True

        def handle(self, frame):
            if frame['type'] == 'tic':
                states[(frame['channel'], frame['count'])] = {name: frame[name] for name in FIELDS}
            super().handle(frame)

    program = None
    if spec.get('program'):
        with open(spec['program']) as handle:
            program = handle.read().splitlines()
    run_model_as(Probing, spec, program)
    return states


def check(run_dir, expect):
    with open(os.path.join(run_dir, 'plan.json')) as handle:
        plan = json.load(handle)
    stops = bench_stops(os.path.join(run_dir, plan.get('timing', 'timing.txt')))
    spec = dict(plan['models']['base'])
    if stops:
        with_stops(spec, stops, run_dir, 'tic_state')
    limit = count_limit(plan, stops)
    states = channel_states(spec)
    entries = read_records(os.path.join(run_dir, plan.get('records', 'records.txt')))

    # the first count of the last release
    release = None
    if stops:
        last = stops[-1]
        release = last['at'] + last['length_samples'] + last['held_samples']
    wanted_after = expect.get('after_release', 0)
    if wanted_after and release is None:
        raise CheckError('the case wants TIC records after a release, and the testbench reported no clock stop')

    checked, after, failures = {}, {}, []
    for entry in entries:
        if entry[0] != 'record' or entry[1] == '-' or entry[2][0] >> 28 != 2:
            continue
        channel, words = entry[1], entry[2]
        count = record_count(words)
        if count >= limit:
            continue
        want = states.get((channel, count))
        if want is None:
            failures.append(f'channel {channel}: TIC record at {count}, where the model channel is not running')
            continue
        got = record_fields(words)
        wrong = [name for name in FIELDS if got[name] != want[name]]
        if wrong:
            failures.append(f'channel {channel}: TIC record at {count} differs from the channel in '
                            + ', '.join(f'{LABELS[name]} ({got[name]:#x} against {want[name]:#x})'
                                        for name in wrong))
            continue
        checked[channel] = checked.get(channel, 0) + 1
        if release is not None and count >= release:
            after[channel] = after.get(channel, 0) + 1

    # a channel the case names must show TIC records, and enough after the release
    lines = []
    for channel in expect.get('channels', sorted(checked)):
        if not checked.get(channel):
            failures.append(f'channel {channel}: no TIC record equal to the channel\'s state')
        elif after.get(channel, 0) < wanted_after:
            failures.append(f'channel {channel}: {after.get(channel, 0)} TIC records after the release at '
                            f'{release} equal the channel\'s state, {wanted_after} wanted')
        else:
            text = f'channel {channel}: {checked[channel]} TIC records equal the channel\'s chip and phases'
            if release is not None:
                text += f', {after.get(channel, 0)} of them after the release at {release}'
            lines.append(text)
    if not checked and not failures:
        failures.append('no TIC record to check')
    if failures:
        raise CheckError('\n'.join(failures[:12] + lines))
    lines.append(f'{sum(checked.values())} TIC records of {len(checked)} channel(s) equal the channel state')
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="TIC records against the state of the channels' oscillators.")
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help="the case's tic_state section, as JSON")
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except (CheckError, KeyError, ValueError, OSError) as problem:
        print(f'tic_state: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'tic_state: {lines[-1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import sys

from compare import MARKER, CheckError, read_records, record_count, split_at

# A lone clk_sys62 reset with the queue well filled, after which the host
# stays off the port for some TICs (interface specification, Lone clk_sys62
# reset, and Order). The reset empties the queue, so every epoch of those
# TICs must be admitted whole and none counted as dropped.

QUEUE_LEVEL, QUEUE_DROPPED = 0x0006, 0x0007


def read_quiet(path):
    """Count of the reset and of the host's first frame after it"""
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    found = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == 'A':
                try:
                    found.append((int(fields[1]), int(fields[2])))
                except (ValueError, IndexError):
                    raise CheckError(f'{path}: cannot parse {line.strip()!r}')
    if len(found) != 1:
        raise CheckError(f'{path} has {len(found)} records of a first frame after the reset, one expected')
    return found[0]


def read_logged(path):
    """(count at the read, address, word) of every register read the host logged"""
    reads = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == 'R':
                reads.append((int(fields[5]), int(fields[2], 16), int(fields[3], 16)))
    return reads


def epoch_dumps(records, channel, first, last):
    """Dump records of a channel whose boundary lies in the epoch (first, last]"""
    return [words for key, words in records if key == channel and words[0] >> 28 == 1
            and first < record_count(words) <= last]


def check(run_dir, expect):
    with open(os.path.join(run_dir, 'plan.json')) as handle:
        plan = json.load(handle)
    reset, first_frame = read_quiet(os.path.join(run_dir, 'timing.txt'))
    reads = read_logged(os.path.join(run_dir, 'reads.txt'))
    failures, lines = [], []

    # the condition: the queue held more than the admission's spare room
    levels = [word for count, address, word in reads if address == QUEUE_LEVEL and count <= reset]
    if not levels:
        raise CheckError('QUEUE_LEVEL was not read before the reset')
    if levels[-1] & 0x7FF <= expect['level_above']:
        failures.append(f'QUEUE_LEVEL read {levels[-1] & 0x7FF} words just before the reset at count {reset}, '
                        f'more than {expect["level_above"]} wanted, so the case did not reach its condition')
    else:
        lines.append(f'{levels[-1] & 0x7FF} words queued at the reset at count {reset}')

    # the TICs that came while the host stayed off the port, from the model
    model_entries = read_records(os.path.join(run_dir, 'expected_restart.txt'))
    tics = [record_count(entry[2]) for entry in model_entries if entry[0] == 'record' and entry[1] == MARKER]
    quiet = [tic for tic in tics if reset < tic and tic + expect['after_tic'] <= first_frame]
    if len(quiet) < expect['tics_before_frame']:
        failures.append(f'the host\'s first frame after the reset came at count {first_frame}, '
                        f'{len(quiet)} TICs after the reset at {reset} and at least {expect["after_tic"]} samples '
                        f'before it, {expect["tics_before_frame"]} wanted')
    else:
        lines.append(f'no host frame from the reset to count {first_frame}, past the TICs at '
                     + ', '.join(str(tic) for tic in quiet))

    # each of those epochs whole: its marker, counting nothing dropped, and its dumps
    entries = read_records(os.path.join(run_dir, plan.get('records', 'records.txt')))
    _, after = split_at(entries, 'rst_sys62 asserted')
    after = [(entry[1], entry[2]) for entry in after if entry[0] == 'record']
    markers = {record_count(words): words[2] >> 16 for key, words in after if key == MARKER}
    base = [(entry[1], entry[2]) for entry in read_records(os.path.join(run_dir, 'expected_base.txt'))
            if entry[0] == 'record']
    # The design runs on past the model's last sample while the host makes
    # its final reads, so an epoch ends at the model's last record at most.
    model_end = max((record_count(words) for key, words in base), default=0)
    for number, tic in enumerate(quiet):
        following = [later for later in tics if later > tic]
        end = min(following[0] if following else 1 << 48, model_end)
        if tic not in markers:
            later = ', '.join(f'{count} counting {dropped} dropped' for count, dropped in sorted(markers.items()))
            failures.append(f'no marker of the TIC at {tic}, TIC {number + 1} after the reset '
                            f'(markers after the reset: {later or "none"})')
            continue
        wrong = [f'the marker of the TIC at {tic} counts {markers[tic]} dropped epochs'] if markers[tic] else []
        for channel in plan.get('running_on', []):
            got = epoch_dumps(after, channel, tic, end)
            want = epoch_dumps(base, channel, tic, end)
            if len(got) != len(want):
                wrong.append(f'channel {channel}: {len(got)} of the {len(want)} dump records of the epoch '
                             f'of the TIC at {tic}')
        failures += wrong
        if not wrong:
            lines.append(f'the epoch of the TIC at {tic} is whole and counts no dropped epoch')

    # the dropped count the host reads first after the quiet
    dropped = [word for count, address, word in reads if address == QUEUE_DROPPED and count >= first_frame]
    if not dropped:
        failures.append('QUEUE_DROPPED was not read after the quiet')
    elif dropped[0] & 0xFFFF != expect['dropped']:
        failures.append(f'QUEUE_DROPPED reads {dropped[0] & 0xFFFF} after the quiet, {expect["dropped"]} expected')
    else:
        lines.append(f'QUEUE_DROPPED reads {dropped[0] & 0xFFFF} after the quiet')

    if failures:
        raise CheckError('\n'.join(failures + lines))
    lines.append(f'{len(quiet)} epochs after the reset admitted whole with {levels[-1] & 0x7FF} words queued at it')
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description='Epochs after a lone clk_sys62 reset that met a filled queue.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help="the case's queue_reset section, as JSON")
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except (CheckError, KeyError, ValueError, OSError) as problem:
        print(f'queue_reset: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'queue_reset: {lines[-1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

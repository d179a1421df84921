#!/usr/bin/env python3
import argparse
import json
import os
import sys

from register_reads import read_register_reads

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, REPO)

from model import search  # noqa: E402
from model.engine import CHANNEL_BLOCK, CHANNEL_REGISTERS, CHANNEL_WORDS, parse_program  # noqa: E402

# Search bank registers read by the host against the model's sweep
# (interface specification, Search bank registers): the report at a stated
# count, STATUS shortly after the round's end count, and the ten hand-off
# writes read back from the channel's block.

STATUS = search.SEARCH_BLOCK + search.REGISTERS['STATUS']
REPORT = [name for name in search.REGISTERS if name.startswith(('DET_', 'PEAK_'))]
READ_MASKS = {'DET_HYP': 0x7FFF, 'DET_BIN': 0x3F, 'DET_POWER_HI': 0xF, 'DET_START_HI': 0xFFFF,
              'DET_END_HI': 0xFFFF, 'PEAK_HYP': 0x7FFF, 'PEAK_BIN': 0x3F, 'PEAK_POWER_HI': 0xF}
HANDOFF_MASKS = {'ARM_HI': 0xFFFF, 'START_CHIP': 0x3FFF}
CHANNEL_STATE = 0x20


class CheckError(Exception):
    pass


def read_model_report(path):
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing; the model made no sweep report')
    report = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2:
                raise CheckError(f'{path}:{number}: cannot parse {line.strip()!r}')
            report[fields[0]] = int(fields[1], 16)
    missing = [name for name in REPORT + ['STATE', 'SEQUENCE'] if name not in report]
    if missing:
        raise CheckError(f'{path} lacks {", ".join(missing)}')
    return report


def sweep_settings(program_path):
    with open(program_path) as handle:
        writes, _ = parse_program(handle.read().splitlines())
    bank = search.Search()
    for write in writes:
        if bank.owns(write[1]):
            bank.write(*write)
    if bank.settings is None:
        raise CheckError('the program starts no sweep')
    return bank.settings


def read_at(reads, count, address, what, failures):
    word = reads.get((count, address))
    if word is None:
        failures.append(f'{what} ({address:06x}) was not read at count {count}')
    return word


def check_status(word, report, handed_off, count, failures, lines):
    # handed_off None: the hand-off may still be writing, so bit 8 is not judged
    state, sequence = word & 7, (word >> 4) & 0xF
    written = (word >> 8) & 1 if handed_off is None else int(handed_off)
    wanted = (report['STATE'], report['SEQUENCE'] & 0xF, written, 0)
    got = (state, sequence, (word >> 8) & 1, (word >> 9) & 1)
    if got != wanted:
        failures.append(f'STATUS at count {count} reads {word:08x}: state {state}, sequence {sequence}, '
                        f'hand-off written {got[2]}, refused {got[3]}; the model has state {wanted[0]}, '
                        f'sequence {wanted[1]}, hand-off written {wanted[2]}')
    else:
        lines.append(f'STATUS at count {count} reads {word:08x} (state {state}, sequence {sequence})')


def check(run_dir, expect):
    reads = read_register_reads(os.path.join(run_dir, 'reads.txt'))
    report = read_model_report(os.path.join(run_dir, 'expected_base.txt.search'))
    settings = sweep_settings(os.path.join(run_dir, 'program.txt'))
    failures, lines = [], []

    # the case must still lead the model to the state it was written for
    if report['STATE'] != expect['state']:
        raise CheckError(f'the model ends the sweep in state {report["STATE"]}, the case was written for '
                         f'state {expect["state"]}')
    # a sweep started again after a reset has a later sequence number
    report['SEQUENCE'] = expect.get('sequence', report['SEQUENCE'])
    detected = report['STATE'] == search.DETECTED
    end = report['DET_END_LO'] | (report['DET_END_HI'] << 32)
    handed_off = detected and settings['handoff_enable'] and settings['handoff_channel'] < 24

    # report registers
    count = end + expect['report_after_end'] if detected else expect['report_at']
    for name in REPORT:
        address = search.SEARCH_BLOCK + search.REGISTERS[name]
        word = read_at(reads, count, address, name, failures)
        if word is None:
            continue
        want = report[name] & READ_MASKS.get(name, 0xFFFFFFFF)
        if word != want:
            failures.append(f'{name} at count {count} reads {word:08x}, the model {want:08x}')
    if not failures:
        lines.append(f'{len(REPORT)} report registers at count {count} equal the model')
    word = read_at(reads, count, STATUS, 'STATUS', failures)
    if word is not None:
        check_status(word, report, handed_off, count, failures, lines)

    # decision seen by the host soon after the round's end count
    if detected and 'status_after_end' in expect:
        early = end + expect['status_after_end']
        word = read_at(reads, early, STATUS, 'STATUS', failures)
        if word is not None:
            check_status(word, report, None, early, failures, lines)

    # STATUS at stated counts, for example idle after a reset
    for at, state, sequence in expect.get('status_reads', []):
        word = read_at(reads, at, STATUS, 'STATUS', failures)
        if word is None:
            continue
        if (word & 7, (word >> 4) & 0xF) != (state, sequence):
            failures.append(f'STATUS at count {at} reads {word:08x}, expected state {state} and sequence {sequence}')
        else:
            lines.append(f'STATUS at count {at} reads {word:08x} (state {state}, sequence {sequence})')

    # the channel's registers as the hand-off wrote them
    channel = settings['handoff_channel']
    if handed_off and 'handoff_after_end' in expect:
        detection = {'start': report['DET_START_LO'] | (report['DET_START_HI'] << 32), 'end': end}
        detection['w_carr'], detection['w_code'] = search.bin_words(settings, report['DET_BIN'])
        values = search.handoff(detection, settings)
        at = end + expect['handoff_after_end']
        wrong = []
        for name in search.HANDOFF_ORDER:
            address = CHANNEL_BLOCK + CHANNEL_WORDS * channel + CHANNEL_REGISTERS[name]
            word = read_at(reads, at, address, f'channel {channel} {name}', failures)
            want = values[name] & HANDOFF_MASKS.get(name, 0xFFFFFFFF)
            if word is not None and word & HANDOFF_MASKS.get(name, 0xFFFFFFFF) != want:
                wrong.append(f'{name} {word:08x} (model {want:08x})')
        if wrong:
            failures.append(f'channel {channel} at count {at}: ' + ', '.join(wrong))
        else:
            lines.append(f'channel {channel} holds the nine hand-off values at count {at}, armed at '
                         f'{values["ARM_LO"] | (values["ARM_HI"] << 32)} = DET_END + {settings["handoff_delay"]}')
    if not handed_off and 'channel_idle_at' in expect:
        at = expect['channel_idle_at']
        address = CHANNEL_BLOCK + CHANNEL_WORDS * channel + CHANNEL_STATE
        word = read_at(reads, at, address, f'channel {channel} STATE', failures)
        if word is not None and word & 1:
            failures.append(f'channel {channel} runs at count {at} with no detection (STATE {word:08x})')
        elif word is not None:
            lines.append(f'channel {channel} not started (STATE {word:08x} at count {at})')

    # the handed-off channel's own records
    if handed_off and expect.get('carrier_lock'):
        records = os.path.join(run_dir, 'records.txt')
        headers = [int(line.split()[1], 16) for line in open(records)
                   if line.split() and line.split()[0] == str(channel)]
        dumps = [header for header in headers if header >> 28 == 1]
        if not any(header & 4 for header in dumps):
            failures.append(f'channel {channel} reports no carrier lock in its {len(dumps)} dump records')
        else:
            first = next(number for number, header in enumerate(dumps) if header & 4)
            lines.append(f'channel {channel} reports carrier lock from dump record {first} of {len(dumps)}')

    if failures:
        raise CheckError('\n'.join(failures + lines))
    lines.append(f'sweep ends in state {report["STATE"]} as in the model'
                 + (f', detection at hypothesis {report["DET_HYP"]} of bin {report["DET_BIN"]}, '
                    f'round end count {end}' if detected else ''))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description='Search bank reads against the model sweep.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help="the case's acquisition section, as JSON")
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except (CheckError, KeyError, ValueError) as problem:
        print(f'acquisition: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'acquisition: {lines[-1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

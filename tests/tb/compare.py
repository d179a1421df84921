#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
MARKER = '-'


class CheckError(Exception):
    pass


# RECORD FILES

def read_records(path):
    """Records and section notes of a record file, in file order."""
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text:
                continue
            if text.startswith('#'):
                entries.append(('note', text[1:].strip()))
                continue
            fields = text.split()
            try:
                words = tuple(int(field, 16) for field in fields[1:])
            except ValueError:
                raise CheckError(f'{path}:{number}: cannot parse {text!r}')
            if not words:
                raise CheckError(f'{path}:{number}: record without words')
            kind = words[0] >> 28
            key = MARKER if kind == 3 else (words[0] >> 23) & 0x1F
            if fields[0] != str(key):
                raise CheckError(f'{path}:{number}: label {fields[0]} does not match header {words[0]:08x}')
            entries.append(('record', key, words))
    return entries


def record_count(words):
    return words[1] | ((words[2] & 0xFFFF) << 32)


def by_key(entries):
    keyed = {}
    for entry in entries:
        if entry[0] == 'record':
            keyed.setdefault(entry[1], []).append(entry[2])
    return keyed


def inside(records, limit):
    return [words for words in records if record_count(words) < limit]


def key_name(key):
    return 'markers' if key == MARKER else f'channel {key}'


# MODEL

def run_model(case, samples, program, out, late=()):
    command = [sys.executable, '-m', 'model.engine', case, '--samples', samples, '--out', out]
    if late:
        # updates the testbench holds past their boundary
        command = [sys.executable, os.path.join(REPO, 'tests', 'tb', 'model_late.py'), case, '--samples', samples,
                   '--out', out] + [f'--late={item}' for item in late]
    if program:
        command += ['--program', program]
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f'model failed on {case}:\n{result.stderr[-3000:]}')
    entries = read_records(out)
    if not any(entry[0] == 'record' for entry in entries):
        raise CheckError(f'model gave no records for {case}')
    return by_key(entries)


def bench_stops(path):
    """Clock stops as the sample domain reported them, for the model"""
    stops = []
    if not os.path.exists(path):
        return stops
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0] != 'H':
                continue
            try:
                frozen, advance, held = (int(field) for field in fields[1:4])
            except ValueError:
                raise CheckError(f'{path}:{number}: cannot parse {line.strip()!r}')
            if len(fields) != 4 or held > advance:
                raise CheckError(f'{path}:{number}: not a clock-loss report: {line.strip()!r}')
            stops.append({'at': frozen + 1, 'length_samples': advance - held, 'held_samples': held})
    return stops


def count_limit(plan, stops):
    # The last file sample's count lies past the file length by the counts
    # that each stop skipped while no sample was held.
    return plan['samples'] + sum(stop['length_samples'] for stop in stops) - plan.get('guard', 64)


def with_stops(spec, stops, run, name):
    # A case may list its stops to cut them out of its signal. The model
    # takes the stops as the sample domain reported them instead, since
    # their lengths depend on clock phase.
    with open(spec['case']) as handle:
        case = json.load(handle)
    listed = len(case.get('clock_stops', []))
    if listed and listed != len(stops):
        raise CheckError(f'{spec["case"]} lists {listed} clock stops and the testbench reported {len(stops)}')
    case['clock_stops'] = stops
    spec['case'] = os.path.join(run, f'case_{name}_stops.json')
    with open(spec['case'], 'w') as handle:
        json.dump(case, handle, indent=1)
    if spec.get('program'):
        with open(spec['program']) as handle:
            lines = [line for line in handle if not line.startswith('# STOP')]
        spec['program'] = os.path.join(run, f'program_{name}_stops.txt')
        with open(spec['program'], 'w') as handle:
            handle.writelines(lines)


# COMPARISON

def show(label, words, other=None):
    text = ' '.join(f'{word:08x}' for word in words)
    print(f'    {label}: {text}')
    if other is not None:
        marks = ' '.join('^^^^^^^^' if index >= len(other) or word != other[index] else '        '
                         for index, word in enumerate(words))
        if marks.strip():
            print(f'    {" " * len(label)}  {marks.rstrip()}')


FLAG_NAMES = ('code lock', 'subcarrier lock', 'carrier lock', 'lower sync', 'upper sync', 'missed update',
              'discarded at a resume', 'bit 7')


def describe(words):
    """Field-by-field reading of a record, for mismatch reports"""
    kind = words[0] >> 28
    flags = words[0] & 0xFF
    fields = [f'type {kind}', f'index {(words[0] >> 8) & 0xFF}',
              'flags ' + (', '.join(name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1) or 'none'),
              f'count {record_count(words)}']
    if kind == 1 and len(words) == 11:
        fields.append(f'secondary {(words[2] >> 16) & 0xFF}/{words[2] >> 24}')
        prompts = [value - (1 << 32) if value >> 31 else value for value in words[3:]]
        fields.append('prompts ' + ' '.join(str(value) for value in prompts))
    elif kind == 2 and len(words) == 8:
        fields.append(f'chip {(words[2] >> 16) & 0x3FFF}')
    elif kind == 3 and len(words) == 3:
        fields.append(f'dropped {words[2] >> 16}')
    return '; '.join(fields)


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f'MISMATCH {text}')

    def sequence(self, what, rtl, model, offset=0):
        """rtl must equal model exactly"""
        for index, (got, want) in enumerate(zip(rtl, model)):
            if got != want:
                self.fail(f'{what}: record {index + offset} differs (count {record_count(want)})')
                show('rtl  ', got, want)
                show('model', want, got)
                print(f'    rtl   {describe(got)}')
                print(f'    model {describe(want)}')
                return False
        if len(rtl) != len(model):
            shorter = 'rtl' if len(rtl) < len(model) else 'model'
            self.fail(f'{what}: rtl has {len(rtl)} records, model {len(model)} ({shorter} ends early)')
            longer = model if len(rtl) < len(model) else rtl
            show('next ', longer[min(len(rtl), len(model))])
            return False
        return True

    def prefix(self, what, rtl, model):
        """rtl must be the start of model"""
        if len(rtl) > len(model):
            self.fail(f'{what}: rtl has {len(rtl)} records before the reset, the model only {len(model)}')
            return False
        return self.sequence(what, rtl, model[:len(rtl)])


def split_at(entries, note):
    for index, entry in enumerate(entries):
        if entry[0] == 'note' and entry[1].startswith(note):
            return entries[:index], entries[index + 1:]
    raise CheckError(f'no "{note}" note in the rtl records')


def split_notes(entries, note):
    """Segments of the record stream between notes starting with note"""
    segments = [[]]
    for entry in entries:
        if entry[0] == 'note' and entry[1].startswith(note):
            segments.append([])
        else:
            segments[-1].append(entry)
    if len(segments) == 1:
        raise CheckError(f'no "{note}" note in the rtl records')
    return segments


def split_smp(entries):
    """After each smp reset a new segment starts at the first marker whose count does not rise."""
    segments = [[]]
    armed = False
    previous = None
    for entry in entries:
        if entry[0] == 'note':
            armed = armed or entry[1].startswith('reset smp')
            continue
        if entry[1] == MARKER:
            count = record_count(entry[2])
            if armed and previous is not None and count <= previous:
                segments.append([])
                armed = False
            previous = count
        segments[-1].append(entry)
    if armed:
        raise CheckError('no marker of the restarted sample count after an smp reset')
    return segments


def compare_full(report, rtl, model, limit):
    keys = sorted(set(rtl) | set(model), key=lambda key: (key != MARKER, key if key != MARKER else -1))
    for key in keys:
        got = inside(rtl.get(key, []), limit)
        want = inside(model.get(key, []), limit)
        if report.sequence(key_name(key), got, want):
            print(f'  {key_name(key)}: {len(got)} records match')


def compare_prefix(report, rtl, model, limit, label):
    for key in sorted(rtl, key=lambda key: (key != MARKER, key if key != MARKER else -1)):
        got = inside(rtl[key], limit)
        if report.prefix(f'{key_name(key)} {label}', got, inside(model.get(key, []), limit)):
            print(f'  {key_name(key)} {label}: {len(got)} records match the start of the model')


def compare_gaps(report, segments, model, limit):
    """Each segment continues the model after the previous one, with records lost between them"""
    keyed = [by_key(segment) for segment in segments]
    keys = set(model)
    for segment in keyed:
        keys |= set(segment)
    for key in sorted(keys, key=lambda key: (key != MARKER, key if key != MARKER else -1)):
        want = inside(model.get(key, []), limit)
        parts = [inside(segment.get(key, []), limit) for segment in keyed]
        if not report.prefix(f'{key_name(key)} before the first reset', parts[0], want):
            continue
        position = len(parts[0])
        lost = []
        good = True
        for number, part in enumerate(parts[1:], start=1):
            if not part:
                continue
            start = next((index for index in range(position, len(want)) if want[index] == part[0]), None)
            if start is None:
                report.fail(f'{key_name(key)}: first record after reset {number} is not a later model record')
                show('rtl  ', part[0])
                good = False
                break
            if not report.sequence(f'{key_name(key)} after reset {number}', part, want[start:start + len(part)], start):
                good = False
                break
            lost.append(start - position)
            position = start + len(part)
        if not good:
            continue
        if position != len(want):
            report.fail(f'{key_name(key)}: the rtl stops {len(want) - position} records before the model')
            show('next ', want[position])
            continue
        print(f'  {key_name(key)}: {sum(map(len, parts))} records match, {sum(lost)} lost in {len(parts) - 1} resets')


def compare_running_on(report, key, records, model, since):
    """Records of a channel left running over a clk_sys62 reset, against the model without the reset

    The channel runs on its own words, so its dumps and its oscillator state
    are those of the model. Lock and sync flags are clear and the secondary
    indices are not judged. A TIC record may be missing, because the loop
    engine no longer carries the channel's state, but one that is written must
    give that state.
    """
    wanted = {(words[0] >> 28, record_count(words)): words for words in model}
    counted = {1: 0, 2: 0}
    for words in records:
        kind = words[0] >> 28
        expected = wanted.get((kind, record_count(words)))
        if expected is None:
            report.fail(f'{key_name(key)}: record at count {record_count(words)} after the reset, '
                        f'which the model without the reset does not write')
            show('rtl  ', words)
            return
        expected = list(expected)
        expected[0] &= ~0x1F
        if kind == 1:
            expected[2] = (expected[2] & 0xFFFF) | (words[2] & 0xFFFF0000)
        if list(words) != expected:
            what = 'TIC record with phases unlike the channel' if kind == 2 else 'dump record'
            report.fail(f'{key_name(key)}: {what} at count {record_count(words)} after the reset')
            show('rtl    ', words, expected)
            show('channel', expected, words)
            print(f'    rtl     {describe(words)}')
            print(f'    channel {describe(expected)}')
            return
        counted[kind] += 1
    if not counted[1]:
        report.fail(f'{key_name(key)}: no dump record after the reset, so the channel was not seen running on')
        return
    tics = sum(1 for kind, count in wanted if kind == 2 and count >= since)
    print(f'  {key_name(key)} left running: {counted[1]} dump records equal the channel, '
          f'{counted[2]} TIC records give its state, {tics - counted[2]} of the model\'s TICs have no record')


# QUEUE DROPS

def epochs_of(entries, limit):
    """Records before the first marker, then one (marker, records by channel) per epoch"""
    before, epochs = {}, []
    for entry in entries:
        if entry[0] != 'record' or record_count(entry[2]) >= limit:
            continue
        if entry[1] == MARKER:
            epochs.append((entry[2], {}))
        else:
            target = epochs[-1][1] if epochs else before
            target.setdefault(entry[1], []).append(entry[2])
    return before, epochs


def compare_drops(report, entries, model_entries, limit, dropped_reads):
    """Every rtl epoch is a whole model epoch; each marker counts the epochs left out before it"""
    rtl_before, rtl_epochs = epochs_of(entries, limit)
    model_before, model_epochs = epochs_of(model_entries, limit)
    if rtl_before != model_before:
        report.fail('records before the first marker differ')
        return
    position = 0
    skipped = 0
    for number, (marker, records) in enumerate(rtl_epochs):
        count = record_count(marker)
        start = next((index for index in range(position, len(model_epochs))
                      if record_count(model_epochs[index][0]) == count), None)
        if start is None:
            report.fail(f'epoch {number}: marker count {count} is not a later model TIC')
            return
        skipped += start - position
        want_marker, want_records = model_epochs[start]
        expected = list(want_marker)
        expected[2] = (expected[2] & 0xFFFF) | ((skipped & 0xFFFF) << 16)
        if list(marker) != expected:
            report.fail(f'epoch {number}: marker differs (count {count}, {skipped} epochs dropped before it)')
            show('rtl  ', marker, expected)
            show('model', expected, marker)
            return
        for key in sorted(set(records) | set(want_records)):
            if not report.sequence(f'{key_name(key)} in the epoch at {count}', records.get(key, []),
                                   want_records.get(key, [])):
                return
        position = start + 1
    if position != len(model_epochs):
        report.fail(f'the rtl stops {len(model_epochs) - position} epochs before the model')
        return
    print(f'  {len(rtl_epochs)} epochs match, {skipped} dropped as whole epochs')
    if not skipped:
        report.fail('no epoch was dropped, so the case did not reach the overflow')
    if dropped_reads is not None and dropped_reads[-1] != skipped & 0xFFFF:
        report.fail(f'QUEUE_DROPPED reads {dropped_reads[-1]} after the pause, the markers count {skipped}')
    elif dropped_reads is not None:
        print(f'  QUEUE_DROPPED reads the {skipped} dropped epochs')


# OVERLOAD
# With the loop engine behind, a channel loses dumps at its unread latch and
# the read-out loses whole TICs. Neither is in the model, so every rtl record
# must be a model record (flag [7] aside), a flagged dump must follow lost
# ones, and each marker must count the model TICs missing before it.

LOST_FLAG = 1 << 7
OVERRUN_FLAG = 1 << 5   # late updates depend on the engine's timing; the overload cases run with zero gains


def compare_lossy(report, entries, model_entries, limit, dropped_reads, wanted):
    rtl, model = by_key(entries), by_key(model_entries)
    flagged = lost_dumps = lost_tics = 0
    # records still in the engine at the end are not judged
    marker_counts = [record_count(words) for words in inside(rtl.get(MARKER, []), limit)]
    if not marker_counts:
        report.fail('the rtl wrote no epoch marker')
        return
    limit = marker_counts[-1]
    model_markers = [record_count(words) for words in inside(model.get(MARKER, []), limit)]
    missing_markers = sorted(set(model_markers) - set(marker_counts))
    for key in sorted(set(rtl) | set(model), key=lambda key: (key != MARKER, key if key != MARKER else -1)):
        # the last marker is whole, and its count is judged too
        end = limit + 1 if key == MARKER else limit
        got = inside(rtl.get(key, []), end)
        want = inside(model.get(key, []), end)
        position = {(words[0] >> 28, record_count(words)): index for index, words in enumerate(want)}
        previous_dump = -1
        skipped = 0
        for number, words in enumerate(got):
            kind = words[0] >> 28
            index = position.get((kind, record_count(words)))
            if index is None:
                report.fail(f'{key_name(key)}: rtl record {number} (count {record_count(words)}) is not a model record')
                show('rtl  ', words)
                return
            expected = list(want[index])
            if key != MARKER:
                expected[0] = (expected[0] & ~OVERRUN_FLAG) | (words[0] & OVERRUN_FLAG)
            if key == MARKER:
                missing = index - number
                expected[2] = (expected[2] & 0xFFFF) | ((missing & 0xFFFF) << 16)
                skipped = lost_tics = missing
            elif kind == 1:
                dumps = [other for other in want[previous_dump + 1:index] if other[0] >> 28 == 1]
                since = record_count(want[previous_dump]) if previous_dump >= 0 else -1
                dropped_epoch = any(since < count <= record_count(words) for count in missing_markers)
                if dumps and not words[0] & LOST_FLAG and not dropped_epoch:
                    report.fail(f'{key_name(key)}: {len(dumps)} dumps missing before the record at '
                                f'{record_count(words)}, with no flag [7] and no epoch dropped')
                    return
                if words[0] & LOST_FLAG:
                    flagged += 1
                    if not dumps:
                        report.fail(f'{key_name(key)}: dump record at {record_count(words)} has flag [7] '
                                    f'with no dump lost before it')
                        return
                lost_dumps += len(dumps)
                expected[0] = (expected[0] & ~LOST_FLAG) | (words[0] & LOST_FLAG)
                previous_dump = index
            if list(words) != expected:
                report.fail(f'{key_name(key)}: rtl record {number} differs from model record {index}')
                show('rtl  ', words, expected)
                show('model', expected, words)
                print(f'    rtl   {describe(words)}')
                return
        print(f'  {key_name(key)}: {len(got)} of {len(want)} model records, each equal'
              + (f', {skipped} TICs missing' if key == MARKER else ''))
    check_final_dropped(report, entries, dropped_reads, wanted)
    # A TIC lost in the read-out leaves its interval's dump records in place
    # (they join the earlier epoch); an epoch dropped at admission takes them along.
    following = {count: later for count, later in zip(model_markers, model_markers[1:] + [limit])}
    dump_counts = [record_count(words) for key, records in rtl.items() if key != MARKER
                   for words in inside(records, limit) if words[0] >> 28 == 1]
    readout = [count for count in missing_markers
               if any(count < dump <= following[count] for dump in dump_counts)]
    print(f'  {len(readout)} of {len(missing_markers)} missing TICs lost in the read-out, '
          f'the others dropped with their epochs at admission')
    if wanted.get('dumps') and not flagged:
        report.fail('no dump record carries flag [7], so the case did not reach a lost dump')
    if wanted.get('tics') and not readout:
        report.fail('no TIC was lost in the read-out, so the case did not reach a lost TIC')
    print(f'  {flagged} dump records flag {lost_dumps} lost dumps, markers count {lost_tics} lost TICs')


FINAL_DROPPED_NOTE = 'final QUEUE_DROPPED read'


def check_final_dropped(report, entries, dropped_reads, wanted):
    # The engine may still be behind when the host reads QUEUE_DROPPED, so the
    # read is held against the markers read before it, all admitted earlier.
    # The count only rises, so the read is at least the last of them.
    notes = [index for index, entry in enumerate(entries)
             if entry[0] == 'note' and entry[1].startswith(FINAL_DROPPED_NOTE)]
    if not notes or dropped_reads is None:
        report.fail('the final QUEUE_DROPPED read is missing from the records or the reads')
        return
    before = [entry[2] for entry in entries[:notes[-1]] if entry[0] == 'record' and entry[1] == MARKER]
    after = [entry[2] for entry in entries[notes[-1]:] if entry[0] == 'record' and entry[1] == MARKER]
    counted = before[-1][2] >> 16 if before else 0
    value = dropped_reads[-1]
    print(f'  QUEUE_DROPPED reads {value} after {len(before)} markers, the last of which counts {counted}; '
          f'{len(after)} markers follow the read')
    if (value - counted) & 0xFFFF >= 0x8000:
        report.fail(f'QUEUE_DROPPED reads {value}, below the {counted} dropped epochs of the last marker read before it')
    elif wanted.get('tics') and counted == 0:
        report.fail('no marker read before the final QUEUE_DROPPED read counts a dropped epoch, '
                    'so the register was not checked against a lost TIC')


# REGISTER READS

STATE_NAMES = ('STATE', 'CARR_WORD', 'CODE_WORD', 'SUB_WORD', 'CODE_LI', 'SUB_LI', 'CARR_LI', 'CH_OVERRUNS')


def read_reads(path):
    snapshots, dropped = [], []
    if not os.path.exists(path):
        return snapshots, None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'S' and len(fields) == 11:
                    snapshots.append((int(fields[1]), int(fields[2]), tuple(int(field, 16) for field in fields[3:])))
                elif fields[0] == 'D' and len(fields) == 2:
                    dropped.append(int(fields[1]))
                elif fields[0] == 'R' and len(fields) == 7:
                    pass  # program reads, judged by the unit checks
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f'{path}:{number}: cannot parse {line.strip()!r}')
    return snapshots, dropped if dropped else None


def model_states(spec):
    """Each channel's register state after every change, with the count at which it changed"""
    sys.path.insert(0, REPO)
    from model import engine

    states = {}

    # The loop engine takes a start or stop at the channel's first frame at or
    # after its armed count, so those changes are dated at a frame. STATE bits
    # 6 and 7 of the register block change at channel-block writes too, and
    # bits 0 to 5 follow the channel's own running flag, which changes on the
    # last sample of a run of samples. The model takes a start there as well,
    # ahead of the frame, so a channel whose start waits for its first frame
    # is not recorded then.
    class Recording(engine.Engine):
        def record(self, channel, count):
            state = self.registers(channel)
            history = states.setdefault(channel, [(0, dict.fromkeys(STATE_NAMES, 0))])
            if history[-1][1] != state:
                history.append((count, state))

        def handle(self, frame):
            super().handle(frame)
            if frame.get('channel') is not None:
                self.record(frame['channel'], frame['count'])

        def write(self, count, address, data):
            super().write(count, address, data)
            block = address - engine.CHANNEL_BLOCK
            if 0 <= block < engine.NUM_CHANNELS * engine.CHANNEL_WORDS:
                self.record(block // engine.CHANNEL_WORDS, count)

        def settle(self, now):
            super().settle(now)
            for channel in range(engine.NUM_CHANNELS):
                if self.pending[channel] is None:
                    self.record(channel, now - 1)

    with open(spec['program']) as handle:
        program = handle.read().splitlines()
    run_model_as(Recording, spec, program)
    return states


def run_model_as(engine_class, spec, program):
    """Run the case through the model with engine_class in place of its loop engine"""
    sys.path.insert(0, REPO)
    import numpy as np
    from model import engine
    from model.gen import load_case

    samples = np.fromfile(spec['samples'], dtype=np.uint8)
    original = engine.Engine
    engine.Engine = engine_class
    try:
        engine.run_case(load_case(spec['case']), samples, program)
    finally:
        engine.Engine = original


# The model dates a channel's start, stop or restart at its count or CMD
# write, while STATE shows it only after the update crossing and two
# synchronizer stages, and the host reads it some microseconds after the
# snapshot's count.
RUNNING_BITS = 0x3F
PENDING_BIT = 0x40
RUNNING_SLACK = 12000


def running_bits_near(history, number, count, index):
    """STATE bits 0 to 5 that a read at count may show, entry number being the model's state then

    Those of the states at this dump index in force within the slack of count,
    and while a command is pending those of the state before it was written,
    since a restarted channel shows its old run again from the armed count
    until the run begins.
    """
    bits = set()
    for position, (at, state) in enumerate(history):
        until = history[position + 1][0] if position + 1 < len(history) else None
        if (state['STATE'] >> 8) & 0xFF != index:
            continue
        if at <= count + RUNNING_SLACK and (until is None or until > count - RUNNING_SLACK):
            bits.add(state['STATE'] & RUNNING_BITS)
    first = number
    while first > 0 and history[first][1]['STATE'] & PENDING_BIT:
        first -= 1
    if first < number:
        bits.add(history[first][1]['STATE'] & RUNNING_BITS)
    return bits


def compare_snapshots(report, snapshots, states):
    """Each register read equals the model after the dump that STATE shows, or after the next one

    The loop engine writes a channel's registers one by one while it handles a
    dump, so a read during that work can see later registers already updated.
    STATE bits 0 to 5 may take the value of any model state at the same dump
    index within the slack, because the model does not time the channel's
    running flag on its way to STATE, and while a command is pending the
    value from before it.
    """
    matched = whole = 0
    empty = [(0, dict.fromkeys(STATE_NAMES, 0))]
    for channel, count, words in snapshots:
        index = (words[0] >> 8) & 0xFF
        history = states.get(channel, empty)
        found = [number for number, (at, state) in enumerate(history)
                 if at <= count and (state['STATE'] >> 8) & 0xFF == index]
        if not found:
            report.fail(f'channel {channel}: snapshot at count {count} shows dump index {index}, '
                        f'which the model has not reached by then')
            print('    rtl   ' + ' '.join(f'{name} {word:08x}' for name, word in zip(STATE_NAMES, words)))
            return
        now = history[found[-1]][1]
        later = history[found[-1] + 1][1] if found[-1] + 1 < len(history) else now
        want = tuple(now[name] & 0xFFFFFFFF for name in STATE_NAMES)
        after = tuple(later[name] & 0xFFFFFFFF for name in STATE_NAMES)
        state_matches = words[0] == want[0] or (
            (words[0] & ~RUNNING_BITS) == (want[0] & ~RUNNING_BITS)
            and words[0] & RUNNING_BITS in running_bits_near(history, found[-1], count, index))
        if not state_matches or any(got not in (old, new) for got, old, new in zip(words[1:], want[1:], after[1:])):
            report.fail(f'channel {channel}: registers read at count {count} (dump index {index}) differ')
            for name, got, expected, next_value in zip(STATE_NAMES, words, want, after):
                mark = '' if got in (expected, next_value) else '   <<'
                print(f'    {name:12s} rtl {got:08x} model {expected:08x} next {next_value:08x}{mark}')
            return
        matched += 1
        whole += words == want
    print(f'  {matched} channel register snapshots match the model, {matched - whole} of them '
          f'read while the next dump was handled or the channel was starting or stopping')


def flip_bit(entries, spec):
    keyed_positions = {}
    for position, entry in enumerate(entries):
        if entry[0] == 'record':
            keyed_positions.setdefault(entry[1], []).append(position)
    if spec == 'auto':
        channels = [key for key in sorted(k for k in keyed_positions if k != MARKER) if len(keyed_positions[key]) > 1]
        if not channels:
            raise CheckError('no channel with two records to flip a bit in')
        key, index, word, bit = channels[0], 1, 3, 0
    else:
        fields = spec.split(':')
        key = MARKER if fields[0] == MARKER else int(fields[0])
        index, word, bit = (int(field) for field in fields[1:])
    position = keyed_positions[key][index]
    kind, entry_key, words = entries[position]
    changed = list(words)
    changed[word] ^= 1 << bit
    entries[position] = (kind, entry_key, tuple(changed))
    print(f'compare: flipped bit {bit} of word {word} of {key_name(key)} record {index} in the rtl records')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Compare testbench records with the bit-exact model.')
    parser.add_argument('plan', help='plan.json written by the runner')
    parser.add_argument('--flip', help='flip one bit of one rtl record: KEY:INDEX:WORD:BIT or auto')
    args = parser.parse_args(argv)

    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        run = os.path.dirname(os.path.abspath(args.plan))
        entries = read_records(os.path.join(run, plan.get('records', 'records.txt')))
        if args.flip:
            flip_bit(entries, args.flip)
        stops = bench_stops(os.path.join(run, plan.get('timing', 'timing.txt')))
        limit = count_limit(plan, stops)
        if stops:
            print(f'compare: the model takes the {len(stops)} clock stops the sample domain reported')
            for name, spec in plan['models'].items():
                with_stops(spec, stops, run, name)
        models = {}
        for name, spec in plan['models'].items():
            out = os.path.join(run, f'expected_{name}.txt')
            models[name] = run_model(spec['case'], spec['samples'], spec.get('program'), out, spec.get('late', ()))
        if not any(entry[0] == 'record' for entry in entries):
            raise CheckError('the testbench received no records')

        report = Report()
        mode = plan.get('mode', 'full')
        base = models['base']
        snapshots, dropped_reads = read_reads(os.path.join(run, plan.get('reads', 'reads.txt')))
        # samples past the file are padding the model never sees
        snapshots = [snapshot for snapshot in snapshots if snapshot[1] < limit]
        if snapshots:
            compare_snapshots(report, snapshots, model_states(plan['models']['base']))
        if mode == 'lossy':
            compare_lossy(report, entries, read_records(os.path.join(run, 'expected_base.txt')), limit, dropped_reads,
                          plan.get('losses', {}))
        elif mode == 'drops':
            model_entries = read_records(os.path.join(run, 'expected_base.txt'))
            compare_drops(report, entries, model_entries, limit, dropped_reads)
        elif mode in ('full', 'sys125'):
            compare_full(report, by_key(entries), base, limit)
        elif mode == 'smp':
            segments = split_smp(entries)
            for number, segment in enumerate(segments[:-1]):
                compare_prefix(report, by_key(segment), base, limit, f'before reset {number + 1}')
            compare_full(report, by_key(segments[-1]), base, limit)
        elif mode == 'qspi':
            compare_gaps(report, split_notes(entries, 'rst_qspi asserted'), base, limit)
        elif mode == 'sys62':
            first, second = split_at(entries, 'rst_sys62 asserted')
            compare_prefix(report, by_key(first), base, limit, 'before the reset')
            restart = models['restart']
            after = by_key(second)
            for key in sorted(after, key=lambda key: (key != MARKER, key if key != MARKER else -1)):
                got = inside(after[key], limit)
                want = inside(restart.get(key, []), limit)
                if key == MARKER:
                    if not got:
                        continue
                    counts = [record_count(words) for words in want]
                    first_count = record_count(got[0])
                    if first_count not in counts:
                        report.fail(f'markers after the reset: count {first_count} is not a model TIC')
                        continue
                    want = want[counts.index(first_count):]
                else:
                    # The reset stops every channel in the loop engine until its
                    # restart; a channel still running in the sample domain sends
                    # its records with lock and sync flags clear.
                    arm = plan['restart_arms'].get(str(key), 1 << 48)
                    early = [words for words in got if record_count(words) < arm]
                    flagged = [words for words in early if words[0] & 0x1F]
                    if flagged:
                        report.fail(f'{key_name(key)}: {len(flagged)} records with lock flags between the reset '
                                    f'and the restart at {arm}')
                        print(f'    first {describe(flagged[0])}')
                    got = [words for words in got if record_count(words) >= arm]
                    if key not in plan.get('restart_channels', []):
                        if got:
                            report.fail(f'{key_name(key)}: {len(got)} records after the reset of a channel not restarted')
                        if key in plan.get('running_on', []):
                            markers = inside(after.get(MARKER, []), limit)
                            since = record_count(markers[0]) if markers else limit
                            compare_running_on(report, key, early, inside(base.get(key, []), limit), since)
                        continue
                if report.sequence(f'{key_name(key)} after the reset', got, want):
                    print(f'  {key_name(key)} after the reset: {len(got)} records match')
            for key in plan.get('restart_channels', []):
                if key not in after and inside(restart.get(key, []), limit):
                    report.fail(f'{key_name(key)}: no records after the restart')
            for key in plan.get('running_on', []):
                if key not in after:
                    report.fail(f'{key_name(key)}: no records after the reset of a channel left running')
        else:
            raise CheckError(f'unknown mode {mode}')
    except CheckError as problem:
        print(f'compare: FAILED: {problem}')
        return 1

    if report.failures:
        print(f'compare: FAILED with {report.failures} mismatching sequences')
        return 1
    print('compare: all records match the model')
    return 0


if __name__ == '__main__':
    sys.exit(main())

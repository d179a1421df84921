#!/usr/bin/env python3
import argparse
import json
import os
import sys

from register_reads import check_register_reads, read_register_reads

# Capture records and 1PPS pin edges predicted from the time-base rules of the
# design specification (section Time base and 1PPS) and the true times that
# the testbench logs, compared with what the host read and what the pin did.

WINDOW = 25
NOT_JOINED = 0x80


class CheckError(Exception):
    pass


# LOGS

def read_timing(path):
    """Segments of ticks between clk_sys125 releases, with the triggers logged in each"""
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    segments = []
    resets = []
    loose = {'events': [], 'rises': [], 'falls': [], 'writes': [], 'placements': []}

    def current():
        return segments[-1] if segments else None

    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == 'X':
                    segments.append({'release': int(fields[1]), 'ticks': {}, 'events': [], 'rises': [], 'falls': [],
                                     'writes': [], 'placements': []})
                elif kind == 'T':
                    tick, rise, fall, gray = int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])
                    if current() is None:
                        raise CheckError(f'{path}:{number}: tick before any clk_sys125 release')
                    current()['ticks'][tick] = (rise, fall, gray)
                elif kind == 'E':
                    target = current() or loose
                    target['events'].append((int(fields[1]), int(fields[2]), float(fields[3])))
                elif kind in 'Pp':
                    target = current() or loose
                    target['rises' if kind == 'P' else 'falls'].append((int(fields[1]), float(fields[2])))
                elif kind == 'W':
                    target = current() or loose
                    target['writes'].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
                elif kind == 'Q':
                    target = current() or loose
                    target['placements'].append({'t0': int(fields[1]), 'c0': int(fields[2]), 'v': int(fields[3]),
                                                 'u0': float(fields[4]), 'target': float(fields[5]),
                                                 'x': float(fields[6]), 'np': int(fields[7]), 'h': int(fields[8])})
                elif kind == 'Z':
                    resets.append(int(fields[2]))
                elif kind in ('F', 'L', 'K', 'H', 'J'):
                    continue
                else:
                    raise CheckError(f'{path}:{number}: unknown line {line.strip()!r}')
            except (ValueError, IndexError):
                raise CheckError(f'{path}:{number}: cannot parse {line.strip()!r}')
    if any(loose[key] for key in ('events', 'rises', 'writes')):
        raise CheckError('time-base activity logged before the first clk_sys125 release')
    return segments, resets


def read_records(path):
    """Capture records the host read: five consecutive reads of 0x110 to 0x114"""
    records = []
    if not os.path.exists(path):
        return records
    pending = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != 'R':
                continue
            address, word, status = int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)
            if not 0x110 <= address <= 0x114:
                continue
            if not status & 1:
                raise CheckError(f'read of {address:06x} came back invalid, status {status:02x}')
            if address == 0x110:
                pending = []
            pending.append((address, word))
            if address == 0x114:
                if [entry[0] for entry in pending] != list(range(0x110, 0x115)):
                    raise CheckError(f'record read out of order: {[hex(entry[0]) for entry in pending]}')
                records.append(decode([entry[1] for entry in pending]))
                pending = []
    return records


def decode(words):
    offsets = [(words[4] >> (8 * source)) & 0xFF for source in range(4)]
    return {
        't0': words[0] | (words[1] & 0xFFFF) << 32, 'v': (words[1] >> 16) & 0x3FF, 'jump': (words[1] >> 30) & 1,
        'present': words[1] >> 31, 'c0': words[2] | (words[3] & 0xFFFF) << 32, 'sequence': (words[3] >> 16) & 0xFF,
        'missed': words[3] >> 24, 'offsets': offsets,
    }


def describe(record):
    offsets = ' '.join(f'{name} {value - 256 if value > 127 else value}' if value != NOT_JOINED else f'{name} -'
                       for name, value in zip(('host', 'pps', 'ev0', 'ev1'), record['offsets']))
    return (f"T0 {record['t0']} C0 {record['c0']} V {record['v']} jump {record['jump']} "
            f"sequence {record['sequence']} missed {record['missed']} offsets {offsets}")


# RULES

class Segment:
    def __init__(self, data):
        self.ticks = data['ticks']
        self.data = data
        self.instants = {}
        for tick, (rise, fall, gray) in self.ticks.items():
            self.instants[rise] = 2 * tick
            if fall:
                self.instants[fall] = 2 * tick + 1
        self.rise_times = sorted((rise, tick) for tick, (rise, fall, gray) in self.ticks.items())

    def complete(self, t0):
        """A window whose last count the segment holds; a clk_sys125 reset cuts the others"""
        return t0 + WINDOW - 3 <= max(self.ticks, default=-1)

    def c(self, n):
        """Count seen at T = n: G at e_(n-2), 0 below n = 3"""
        if n < 3:
            return 0
        if n - 2 not in self.ticks:
            raise CheckError(f'tick {n - 2} not logged, so c({n}) is unknown')
        return self.ticks[n - 2][2]

    def tag(self, time):
        """First half-tick instant at or after time, at which the IDDRX1F sees the pin high"""
        if time in self.instants:
            return self.instants[time]
        for rise, tick in self.rise_times:
            fall = self.ticks[tick][1]
            following = self.ticks.get(tick + 1)
            if following is None:
                continue
            if rise < time < following[0]:
                if not fall:
                    raise CheckError(f'falling edge of tick {tick} not logged')
                return 2 * tick + 1 if time < fall else 2 * tick + 2
        raise CheckError(f'no logged tick around {time} ps')

    def instant_time(self, half):
        tick = half // 2
        if tick not in self.ticks:
            raise CheckError(f'tick {tick} not logged')
        rise, fall, _ = self.ticks[tick]
        return rise if half % 2 == 0 else fall


def form_records(segment, triggers, last):
    """Windows in trigger order; a trigger is (cycle, source, tag). A window that a clk_sys125
    reset cuts is lost with its record, and so is one still open at the end of the run."""
    records = []
    pending = sorted(triggers)
    index = 0
    while index < len(pending):
        t0 = pending[index][0]
        joined = {}
        missed = 0
        while index < len(pending) and pending[index][0] <= t0 + WINDOW - 1:
            cycle, source, tag = pending[index]
            if source in joined:
                missed += 1
            else:
                joined[source] = tag
            index += 1
        if not segment.complete(t0):
            if not last:
                records.append({'t0': t0, 'lost': True, 'sequence': len(records) & 0xFF})
            continue
        counts = [segment.c(t0 + j) for j in range(WINDOW)]
        records.append({
            't0': t0, 'c0': counts[0], 'v': sum(count - counts[0] for count in counts) % 1024,
            'jump': int(any(counts[j] - counts[j - 1] not in (0, 1) for j in range(1, WINDOW))), 'present': 1,
            'sequence': len(records) & 0xFF, 'missed': min(missed, 255),
            'offsets': [(joined[source] - 2 * t0) & 0xFF if source in joined else NOT_JOINED for source in range(4)],
        })
    return records


def signed(value):
    return value - 256 if value > 127 else value


# CHECK

def check(run_dir, expect):
    """expect: the case's timebase section; returns the report lines, raises CheckError on a failure"""
    timing, sys62_resets = read_timing(os.path.join(run_dir, 'timing.txt'))
    segments = [Segment(data) for data in timing]
    records = read_records(os.path.join(run_dir, 'reads.txt'))
    # event enables in force: TB_CONTROL writes, and 0 from every clk_sys62 reset
    changes = sorted([(time, word & 3) for data in timing for time, address, word in data['writes']
                      if address == 0x101] + [(time, 0) for time in sys62_resets])

    def enables_at(time):
        value = 0
        for when, setting in changes:
            if when > time:
                break
            if time - when < 1000000:
                raise CheckError(f'event at {time} ps within 1 us of an event enable change at {when} ps')
            value = setting
        return value
    width = expect.get('pps_width', 25000)
    failures, report = [], []
    if not segments:
        raise CheckError('no clk_sys125 release was logged')

    triggers = [[] for _ in segments]
    for number, segment in enumerate(segments):
        # event inputs: tag from the true edge time, trigger two ticks after its half tick
        for line, time, _ in segment.data['events']:
            if enables_at(time) >> line & 1:
                tag = segment.tag(time)
                triggers[number].append((tag // 2 + 2, 2 + line, tag))

        # 1PPS: every pin rise on a half tick, firing two ticks before it, width as set
        fired = []
        for time, _ in segment.data['rises']:
            half = segment.instants.get(time)
            if half is None:
                failures.append(f'1PPS rose at {time} ps, not on a half-tick instant')
                continue
            target, h = half // 2 - 2, half % 2
            fired.append([target, h])
            triggers[number].append((target, 1, 2 * target + h))
            falls = [t for t, _ in segment.data['falls'] if t > time]
            if falls and segment.instants.get(falls[0]) != half + width:
                failures.append(f'1PPS fired at T = {target}: pin fell at half tick {segment.instants.get(falls[0])}, '
                                f'expected {half + width}')
        wanted = [[entry['np'], entry['h']] for entry in segment.data['placements']]
        if 'pps_firings' in expect:
            wanted = expect['pps_firings'][number] if number < len(expect['pps_firings']) else []
        if fired != wanted:
            failures.append(f'1PPS firings {fired} after clk_sys125 release {number}, expected {wanted}')
        elif fired:
            report.append(f'1PPS firings {fired} after release {number} on the expected half ticks')

    # host requests: the record tells the cycle, which must follow the write within 0.3 us
    requests = []
    for number, segment in enumerate(segments):
        for time, address, word in segment.data['writes']:
            if address == 0x102 and word & 1:
                tick = max((tick for rise, tick in segment.rise_times if rise <= time), default=0)
                requests.append([number, tick, tick + 38, False])
    for record in records:
        if record['offsets'][0] == NOT_JOINED:
            continue
        cycle = record['t0'] + signed(record['offsets'][0]) // 2
        match = next((request for request in requests
                      if not request[3] and request[1] <= cycle <= request[2]), None)
        if match is None:
            failures.append(f'record with a host request at T = {cycle} that no write explains: {describe(record)}')
            continue
        match[3] = True
        triggers[match[0]].append((cycle, 0, 2 * cycle))
    lost_requests = sum(not request[3] for request in requests)
    if lost_requests > expect.get('lost_requests', 0):
        failures.append(f'{lost_requests} host capture requests have no record')

    # records formed by the rules, against the records read
    formed = [form_records(segment, entries, number == len(segments) - 1)
              for number, (segment, entries) in enumerate(zip(segments, triggers))]
    lost = [(number, record['t0']) for number, entries in enumerate(formed) for record in entries
            if record.get('lost')]
    if lost:
        report.append(f'{len(lost)} windows cut by a clk_sys125 reset: '
                      + ', '.join(f'T0 {t0} before release {number + 1}' for number, t0 in lost))
    formed = [[record for record in entries if not record.get('lost')] for entries in formed]
    unread = {(number, record['t0']) for number, entries in enumerate(formed) for record in entries}
    matched = 0
    for record in records:
        candidates = [(number, want) for number, entries in enumerate(formed) for want in entries
                      if want['t0'] == record['t0']]
        if not candidates:
            failures.append(f'record read by the host matches no window: {describe(record)}')
            continue
        number, want = candidates[-1]
        unread.discard((number, want['t0']))
        fields = ['t0', 'c0', 'v', 'jump', 'present', 'offsets']
        if expect.get('check_sequence', True):
            fields += ['sequence', 'missed']
        wrong = [field for field in fields if record[field] != want[field]]
        if wrong:
            failures.append(f'record differs in {", ".join(wrong)}:\n    rtl   {describe(record)}\n'
                            f'    rules {describe(want)}')
        else:
            matched += 1
    if len(unread) > expect.get('lost_records', 0):
        failures.append(f'{len(unread)} windows formed by the rules were never read: '
                        + ', '.join(f'T0 {t0} after release {number}' for number, t0 in sorted(unread)))
    if expect.get('records') is not None and len(records) != expect['records']:
        failures.append(f'the host read {len(records)} capture records, the case expects {expect["records"]}')
    # register reads the case states, as (count, address, value, mask)
    reads = read_register_reads(os.path.join(run_dir, 'reads.txt'))
    check_register_reads(reads, expect.get('register_reads', []), failures, report)
    report.append(f'{matched} of {len(records)} capture records match the rules, '
                  f'{sum(len(entries) for entries in triggers)} triggers in {len(segments)} time-base runs')
    if failures:
        raise CheckError('\n'.join(failures + report))
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description='Time-base records and 1PPS edges against the specification.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help='the case\'s timebase section, as JSON')
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except CheckError as problem:
        print(f'timebase: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print('timebase: every record and 1PPS edge follows the rules')
    return 0


if __name__ == '__main__':
    sys.exit(main())

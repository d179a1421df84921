#!/usr/bin/env python3
import argparse
import json
import os
import sys

from compare import bench_stops, count_limit
from register_reads import read_register_reads

# Each ADC clock stop of a run against the clock-loss rules of the design
# specification (Clock loss): the report the host read after the release,
# the count jump the testbench saw at the capture output, receiver time
# against the pin times of the samples, and the first TIC after the release.

LOSS_COUNT, LOSS_GAP, LOSS_FROZEN, LOSS_ADVANCE, LOSS_HELD, SAMPLE_RATIO = range(0x18, 0x1E)
RATIO_ONE = 1 << 24
RATIO_TOLERANCE = 1 << 8
LATENCY_CYCLES = 9      # clk_smp part of the fixed latency, counted at the returned clock


class CheckError(Exception):
    pass


def read_timing(path):
    if not os.path.exists(path):
        raise CheckError(f'{path} is missing')
    laws, stops, jumps, reports = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0] not in ('K', 'G', 'J', 'H'):
                continue
            try:
                if fields[0] == 'K':
                    laws.append((int(fields[1]), int(fields[2]), float(fields[3])))
                elif fields[0] == 'G':
                    stops.append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif fields[0] == 'H':
                    reports.append((int(fields[1]), int(fields[2]), int(fields[3])))
                else:
                    jumps.append((int(fields[1]), int(fields[2]), int(fields[3])))
            except (ValueError, IndexError):
                raise CheckError(f'{path}:{number}: cannot parse {line.strip()!r}')
    if not laws:
        raise CheckError(f'{path} has no ADC clock record')
    return laws, stops, jumps, reports


def law_at(laws, index):
    """The clock segment that drove file sample index onto the pins"""
    found = [law for law in laws if law[0] <= index]
    if not found:
        raise CheckError(f'no ADC clock record covers file sample {index}')
    return found[-1]


def pin_time(laws, index):
    start, time, period = law_at(laws, index)
    return time + (index - start) * period


def markers(path, dropped=False):
    counts = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == '-':
                count = int(fields[2], 16) | ((int(fields[3], 16) & 0xFFFF) << 32)
                counts.append((count, int(fields[3], 16) >> 16) if dropped else count)
    return counts


def dump_flags(path):
    """(count, flags) of every dump record, by channel"""
    flags = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] != '-' and not fields[0].startswith('#') and int(fields[1], 16) >> 28 == 1:
                count = int(fields[2], 16) | ((int(fields[3], 16) & 0xFFFF) << 32)
                flags.setdefault(int(fields[0]), []).append((count, int(fields[1], 16) & 0xFF))
    return flags


def check_locks(flags, release, expect, failures, lines):
    """Code lock held through the stop, carrier lock held before it and regained after it"""
    for channel in expect.get('code_lock_kept', []):
        records = flags.get(channel, [])
        before = [flag for count, flag in records if count < release]
        after = [flag for count, flag in records if count >= release]
        if not before or not before[-1] & 1:
            failures.append(f'channel {channel}: no code lock before the stop')
        elif not after or not all(flag & 1 for flag in after):
            failures.append(f'channel {channel}: code lock lost after the release '
                            f'({sum(1 for flag in after if not flag & 1)} of {len(after)} dumps without it)')
        else:
            lines.append(f'channel {channel}: code lock in all {len(after)} dumps after the release')
    for channel in expect.get('carrier_lock_regained', []):
        records = flags.get(channel, [])
        before = [flag for count, flag in records if count < release]
        after = [(count, flag) for count, flag in records if count >= release]
        regained = next((count for count, flag in after if flag & 4), None)
        if not before or not before[-1] & 4:
            failures.append(f'channel {channel}: not in carrier lock before the stop')
        elif after and after[0][1] & 6:
            failures.append(f'channel {channel}: carrier or subcarrier lock still set in the first dump after the '
                            f'release (flags {after[0][1]:02x})')
        elif regained is None:
            failures.append(f'channel {channel}: carrier lock not regained in {len(after)} dumps after the release')
        else:
            lines.append(f'channel {channel}: carrier lock cleared at the resume and regained at count {regained}')


def check_tic_window(gaps, tic_period, window, failures, lines):
    """Stops the case places just after a TIC, with the next TIC just after the release"""
    low, high = window['stop_after_tic']
    first, last = window['tic_after_release']
    recorded = dict(zip(window['stops'], window.get('reached', [])))
    for number in window['stops']:
        if number >= len(gaps):
            failures.append(f'stop {number}: no report, so the case cannot show it reached its window')
            continue
        frozen, release = gaps[number]
        after_tic = frozen % tic_period
        due = -(-release // tic_period) * tic_period
        text = (f'stop {number}: V {frozen} is {after_tic} samples after the TIC at {frozen - after_tic}, '
                f'the next TIC {due} is {due - release} samples after R {release}')
        if number in recorded and list(recorded[number]) != [after_tic, due - release]:
            text += f' (the case records {recorded[number][0]} and {recorded[number][1]})'
        if not (low <= after_tic <= high and first <= due - release <= last):
            failures.append(f'{text}; the case wants {low} to {high} and {first} to {last}')
        else:
            lines.append(text)


def check_every_tic(found, gaps, tic_period, limit, failures, lines):
    """A marker for every TIC made, none counting a dropped epoch

    TICs due from V + 1 to R - 1 of a stop are not made. Every other TIC
    below the limit must have its marker, because nothing in the case
    overflows the queue or makes the loop engine fall behind.
    """
    seen = dict(found)
    made, missing, counted = 0, [], []
    for tic in range(0, limit, tic_period):
        if any(frozen < tic < release for frozen, release in gaps):
            continue
        made += 1
        if tic not in seen:
            after = [tic - release for frozen, release in gaps if release <= tic]
            where = f' ({min(after)} samples after a release)' if after else ''
            missing.append(f'{tic}{where}')
    for tic, dropped in found:
        if dropped:
            counted.append(f'{tic} counts {dropped}')
    if missing:
        more = f' and {len(missing) - 8} more' if len(missing) > 8 else ''
        failures.append(f'no marker of the TIC at {", ".join(missing[:8])}{more}')
    if counted:
        failures.append(f'markers count dropped epochs: {", ".join(counted)}')
    if not missing and not counted:
        lines.append(f'a marker for each of the {made} TICs made, none counting a dropped epoch')


def check(run_dir, expect):
    laws, stops, jumps, reports = read_timing(os.path.join(run_dir, 'timing.txt'))
    reads = read_register_reads(os.path.join(run_dir, 'reads.txt'))
    with open(os.path.join(run_dir, 'plan.json')) as handle:
        plan = json.load(handle)
    report_counts = plan.get('loss_reports', [])
    with open(os.path.join(run_dir, 'case.json')) as handle:
        tic_period = json.load(handle).get('tic_period', 120000)
    tics = markers(os.path.join(run_dir, 'records.txt'))
    failures, lines = [], []

    wanted = expect.get('stops', len(report_counts))
    if not (len(stops) == len(report_counts) == wanted):
        raise CheckError(f'{len(stops)} ADC clock stops made, {len(report_counts)} reports read, '
                         f'the case has {wanted}')
    if len(jumps) != len(stops):
        failures.append(f'the capture count jumped {len(jumps)} times for {len(stops)} stops')

    shift = 0
    gaps = []
    for number, count in enumerate(report_counts):
        words = {}
        for address in range(LOSS_COUNT, SAMPLE_RATIO + 1):
            word = reads.get((count, address))
            if word is None:
                raise CheckError(f'stop {number}: register {address:06x} was not read at count {count}')
            words[address] = word
        frozen, advance, held = words[LOSS_FROZEN], words[LOSS_ADVANCE], words[LOSS_HELD] & 0xFFFFFF
        gap, ratio = words[LOSS_GAP], words[SAMPLE_RATIO] & 0xFFFFFF
        release = frozen + 1 + advance
        gaps.append((frozen, release))
        label = f'stop {number} ({(stops[number][2] - stops[number][1]) / 1e3:.0f} ns)'

        # the host's reads against the report the sample domain loaded at the release
        if number < len(reports) and reports[number] != (frozen, advance, held):
            failures.append(f'{label}: LOSS_FROZEN, LOSS_ADVANCE and LOSS_HELD read {frozen}, {advance}, {held}, '
                            f'the sample domain reported {reports[number]}')
        if words[LOSS_HELD] >> 24 != (number + 1) & 0xFF:
            failures.append(f'{label}: LOSS_HELD carries release sequence {words[LOSS_HELD] >> 24}, '
                            f'{number + 1} releases made')
        if words[LOSS_COUNT] & 0xFFFF != (number + 1) & 0xFFFF:
            failures.append(f'{label}: LOSS_COUNT reads {words[LOSS_COUNT]}, {number + 1} stops made')
        if held == 0:
            failures.append(f'{label}: no sample was held')
        if number >= len(jumps):
            continue

        # the jump at the capture output against the report
        index, count_seen, _ = jumps[number]
        frozen_index = frozen - shift
        if count_seen != release:
            failures.append(f'{label}: the capture count jumped to {count_seen}, the report gives '
                            f'R = V + 1 + ADVANCE = {release}')
        if index - frozen_index - 1 != held:
            failures.append(f'{label}: {index - frozen_index - 1} file samples lie between V and R at the pins, '
                            f'LOSS_HELD counts {held}')
        if not stops[number][0] - 64 <= frozen_index <= stops[number][0] + 64:
            failures.append(f'{label}: V is file sample {frozen_index}, the clock stopped after sample '
                            f'{stops[number][0]}')
        shift = count_seen - index

        # receiver time at the release against the pin times
        _, _, before = law_at(laws, frozen_index)
        _, _, after = law_at(laws, index)
        elapsed = (pin_time(laws, index) - pin_time(laws, frozen_index)) / before
        error = (release - frozen) - elapsed
        bound = ((1 << 23) + 2 * ratio + gap * RATIO_TOLERANCE) / RATIO_ONE
        bound += LATENCY_CYCLES * abs(before / after - 1)
        text = (f'{label}: V {frozen}, ADVANCE {advance}, HELD {held}, gap {gap} ticks; receiver time at R '
                f'{error:+.3f} samples from the pin times, bound {bound:.3f}')
        if abs(error) > bound:
            failures.append(text)
        else:
            lines.append(text)

        # no TIC inside the gap, and the next one on the first multiple at or after R
        inside = [tic for tic in tics if frozen < tic < release]
        later = [tic for tic in tics if tic >= release]
        due = -(-release // tic_period) * tic_period
        if inside:
            failures.append(f'{label}: TIC markers at {inside} inside the gap')
        if later and later[0] != due:
            failures.append(f'{label}: first TIC after the release at {later[0]}, expected {due}')
        elif later:
            passed = frozen // tic_period != (release - 1) // tic_period
            lines.append(f'{label}: next TIC at {due}' + (', a TIC was due inside the gap' if passed else ''))
        if expect.get('tic_in_gap') is not None and number in expect['tic_in_gap']:
            if frozen // tic_period == (release - 1) // tic_period:
                failures.append(f'{label}: the case wants a TIC due inside the gap, none was')

    # starts armed at a skipped count: cancelled, counted, never run
    for channel in expect.get('cancelled', []):
        at = expect['cancelled_read_at']
        state = reads.get((at, 0x1000 + 64 * channel + 0x20))
        overruns = reads.get((at, 0x1000 + 64 * channel + 0x27))
        records = dump_flags(os.path.join(run_dir, 'records.txt')).get(channel, [])
        if state is None or overruns is None:
            failures.append(f'channel {channel}: STATE and CH_OVERRUNS not read at count {at}')
        elif state & 1 or overruns & 0xFFFF != 1 or records:
            failures.append(f'channel {channel}: start in the gap not cancelled (STATE {state:08x}, CH_OVERRUNS '
                            f'{overruns & 0xFFFF}, {len(records)} dump records)')
        else:
            lines.append(f'channel {channel}: start in the gap cancelled, one overrun, no records')

    if 'tic_window' in expect:
        check_tic_window(gaps, tic_period, expect['tic_window'], failures, lines)
    if expect.get('every_tic'):
        limit = count_limit(plan, bench_stops(os.path.join(run_dir, 'timing.txt')))
        check_every_tic(markers(os.path.join(run_dir, 'records.txt'), dropped=True), gaps, tic_period, limit,
                        failures, lines)

    if jumps and ('code_lock_kept' in expect or 'carrier_lock_regained' in expect):
        check_locks(dump_flags(os.path.join(run_dir, 'records.txt')), jumps[-1][1], expect, failures, lines)

    if failures:
        raise CheckError('\n'.join(failures + lines))
    lines.append(f'{len(stops)} clock stops detected, held and released within the bound')
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description='ADC clock stops against the clock-loss rules.')
    parser.add_argument('run_dir')
    parser.add_argument('--expect', default='{}', help="the case's clockstop section, as JSON")
    args = parser.parse_args(argv)
    try:
        lines = check(args.run_dir, json.loads(args.expect))
    except (CheckError, KeyError, ValueError) as problem:
        print(f'clockstop: FAILED: {problem}')
        return 1
    for line in lines:
        print(f'  {line}')
    print(f'clockstop: {lines[-1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import copy
import json
import os
import shutil
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, '..', '..'))
CASES = os.path.join(HERE, '..', 'cases', 'tb')
sys.path.insert(0, REPO)

# bench settings passed to the harness as they are
HARNESS_KEYS = (
    'seed', 'adc_phase_ps', 'adc_ppm', 'adc_start', 'adc_start_us', 'adc_start_delay_us', 'ref_ppm',
    'ref_wander_ppm', 'ref_wander_period_us', 'ref_phase_ps', 'pll_lock_us', 'reset_release_us',
    'host_start_us', 'sclk_min_mhz', 'sclk_max_mhz', 'stall_probability', 'stall_high_probability',
    'stall_max_ns', 'gap_min_ns', 'gap_max_ns', 'poll_us', 'queue_max_words', 'split_probability',
    'cut_probability', 'status_poll_us', 'min_status_in_reset', 'verify_setup', 'tail_samples', 'wall_limit_s', 'sim_limit_us', 'read_dummy', 'calibrate_samples',
    'state_poll_us', 'irq_service', 'irq_min_falls', 'register_sweep',
    'sdram_model', 'sdram_plant', 'frontend_model', 'fe_lock_changes', 'event_width_ns', 'pps_log',
    'pps_place_count', 'pps_place_target', 'pps_place_vernier', 'capture_poll_us', 'snap_trigger',
    'snap_frame_words', 'expected_overruns', 'progress_s', 'queue_hold_from', 'reset_quiet_until')
# bench settings given as lists, passed space-separated
LIST_KEYS = ('block_first_access',)
# SDRAM figures of the design specification (Snapshot memory, SDRAM
# parameters): tWR and tMRD are two clocks of 8 ns, 8,192 refreshes in 64 ms
# give tREFI, and the controller's rule keeps two REFRESH commands at most 984
# cycles apart. The data window is that of the external interface timing
# (SDRAM, read data), taken from the SDRAM clock pin: the new word from 10.30
# ns after the edge before its own, the old word until 6.78 ns after its own.
# Every case runs the SDRAM model unless it sets sdram_model to 0.
SDRAM_FIGURES = {
    'sdram_model': 1, 'sdram_trcd_ns': 20, 'sdram_trp_ns': 20, 'sdram_tras_ns': 44, 'sdram_tras_max_ns': 120000,
    'sdram_trc_ns': 66, 'sdram_trfc_ns': 66, 'sdram_twr_ns': 16, 'sdram_tmrd_cycles': 2, 'sdram_trefi_ns': 7812.5,
    'sdram_refresh_postpone': 1, 'sdram_refresh_gap_max_ns': 984 * 8, 'sdram_init_us': 200,
    'sdram_init_refreshes': 2, 'sdram_cas_latency': 3, 'sdram_data_valid_ns': 10.30, 'sdram_data_hold_ns': 6.78,
}
# loop gains that a channel left running over a clk_sys62 reset must set to 0
OPEN_LOOP_GAINS = ('GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL')
# LOSS_COUNT to SAMPLE_RATIO (interface specification, Global registers)
LOSS_REGISTERS = range(0x18, 0x1E)
# pin-model figures taken from the specification, passed as they are
HARNESS_PREFIXES = ('sdram_t', 'sdram_init_', 'sdram_cas_', 'sdram_data_', 'sdram_refresh_', 'fe_')


def read_summary(path):
    values = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if '=' in line:
                    key, value = line.rstrip('\n').split('=', 1)
                    values[key] = value
    return values


def write_config(path, settings):
    with open(path, 'w') as handle:
        for key, value in settings.items():
            handle.write(f'{key}={value}\n')


# Processes of the cases in flight, so that a stop at the first failure can end them
running = set()
running_lock = threading.Lock()
stopping = threading.Event()


def run(command, log, cwd=REPO, timeout=None):
    with open(log, 'w') as handle:
        if stopping.is_set():
            handle.write('not run: the suite stopped at a failure\n')
            return -1
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
        with running_lock:
            running.add(process)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise
        finally:
            with running_lock:
                running.discard(process)


def stop_all():
    stopping.set()
    with running_lock:
        for process in running:
            process.terminate()


def tail(path, lines=12, keep=None):
    if not os.path.exists(path):
        return f'({path} missing)'
    with open(path) as handle:
        text = handle.readlines()
    if keep:
        text = [line for line in text if line.lstrip().startswith(keep)]
    return ''.join(text[-lines:])


# Unit checks judge a run from the testbench's logs against a unit's rules;
# a case names each with its expectations.
UNIT_CHECKS = ('timebase', 'frontend', 'stats', 'acquisition', 'clockstop', 'registers', 'rates', 'tic_state',
               'queue_reset')


def run_unit_checks(run_dir, checks):
    problems, lines = [], []
    for name, expect in checks.items():
        log = os.path.join(run_dir, f'{name}_check.txt')
        command = [sys.executable, os.path.join(HERE, f'{name}_check.py'), run_dir, '--expect', json.dumps(expect)]
        if run(command, log, timeout=600) != 0:
            problems.append(f'{name} check failed:\n' + tail(log, 12))
        else:
            lines.append(tail(log, 1).strip())
    return problems, lines


# CASE PREPARATION

def further_starts(case, restarts):
    """Start registers, ARM and CMD of a further start of a channel, written at a later count"""
    from model import gen
    sequences = gen.draw_sequences(case)
    lines = []
    for restart in restarts:
        entry = next(dict(entry) for entry in case['channels'] if entry['channel'] == restart['channel'])
        entry['start_at'] = restart['start_at']
        entry['init'] = {**entry['init'], **restart.get('init', {})}
        regs = gen.start_registers(case, entry, sequences[entry['channel']]['secondary'])
        order = sorted((name for name in regs if name not in ('ARM_LO', 'ARM_HI')),
                       key=lambda name: gen.CHANNEL_REGISTERS[name])
        for name in order + ['ARM_LO', 'ARM_HI']:
            lines.append(gen.program_line(restart['write_at'], gen.channel_address(entry['channel'], name), regs[name]))
        lines.append(gen.program_line(restart['write_at'], gen.channel_address(entry['channel'], 'CMD'), 1))
    return lines


def open_loop(case, entry):
    satellite = next(item for item in case['satellites'] if item['channel'] == entry['channel'])
    searched = entry.get('epochs', 1) == 1 and max(satellite.get('sec_len_a', 0), satellite.get('sec_len_b', 0)) > 1
    return all(entry.get('gains', {}).get(name, 1) == 0 for name in OPEN_LOOP_GAINS) and not searched


def prepare(case_path, run_dir):
    from model import gen
    with open(case_path) as handle:
        case = json.load(handle)
    bench = case.pop('bench', {})
    case.pop('set', None)
    bench['unit_checks'] = {name: case.pop(name) for name in UNIT_CHECKS if name in case}
    os.makedirs(run_dir, exist_ok=True)
    model_case = os.path.join(run_dir, 'case.json')
    with open(model_case, 'w') as handle:
        json.dump(case, handle, indent=1)

    samples, program = gen.write_case(gen.load_case(model_case), run_dir)
    if bench.get('restarts'):
        with open(os.path.join(run_dir, 'program.txt'), 'a') as handle:
            handle.write('\n'.join(further_starts(gen.load_case(model_case), bench['restarts'])) + '\n')
    if bench.get('extra_program'):
        # register writes outside the generator's program, seen by the model too
        with open(os.path.join(run_dir, 'program.txt'), 'a') as handle:
            handle.write('\n'.join(bench['extra_program']) + '\n')
    plan = {
        'samples': int(case['samples']), 'guard': 64,
        'mode': 'drops' if 'queue_pause' in bench else 'lossy' if bench.get('overload') else 'full',
        'losses': bench.get('overload', {}),
        'reads': 'reads.txt',
        'models': {'base': {'case': model_case, 'samples': os.path.join(run_dir, 'samples.bin'),
                            'program': os.path.join(run_dir, 'program.txt')}},
    }

    if 'late_updates' in bench:
        plan['models']['base']['late'] = [f'{channel}:{target}' for channel, target in bench['late_updates']]
    actions = []
    for reset in bench.get('resets', []):
        actions.append(f'reset {reset["domain"]} {reset["at"]}')
        plan['mode'] = reset['domain']
        if reset['domain'] == 'sys62':
            # The loop engine forgets its channels, so the host starts them
            # again at a later count with new start registers. A null count
            # leaves the channel running in the sample domain on its last
            # words. The model without the reset keeps those words only for a
            # channel with zero gains and no secondary search, whose updates
            # carry its base words and no phase step.
            restart = copy.deepcopy(case)
            if len(reset['restart_at']) != len(restart['channels']):
                raise ValueError('restart_at needs one count per channel, null for a channel left running')
            for entry, at in zip(restart['channels'], reset['restart_at']):
                if at is None and not open_loop(case, entry):
                    raise ValueError(f'channel {entry["channel"]} is left running over the reset, '
                                     f'so it needs zero gains and no secondary search')
            running_on = [entry['channel'] for entry, at in zip(restart['channels'], reset['restart_at']) if at is None]
            restart['channels'] = [dict(entry, start_at=at)
                                   for entry, at in zip(restart['channels'], reset['restart_at']) if at is not None]
            restart_dir = os.path.join(run_dir, 'restart')
            os.makedirs(restart_dir, exist_ok=True)
            restart_case = os.path.join(restart_dir, 'case.json')
            with open(restart_case, 'w') as handle:
                json.dump(restart, handle, indent=1)
            restart_program = gen.program_for(gen.load_case(restart_case))
            for line in restart_program:
                fields = line.split()
                if fields[0] == 'W' and not 0x10000 <= int(fields[2], 16) < 0x1C000 and int(fields[2], 16) >= 0x1000:
                    actions.append(line)
            # Register changes that the reset itself makes, for the model
            # alone: a host that stays off the port after the reset leaves
            # TIC_PERIOD at its reset value, taken at the next TIC.
            restart_program += bench.get('restart_model_lines', [])
            with open(os.path.join(restart_dir, 'program.txt'), 'w') as handle:
                handle.write('\n'.join(restart_program) + '\n')
            plan['models']['restart'] = {'case': restart_case, 'samples': os.path.join(run_dir, 'samples.bin'),
                                         'program': os.path.join(restart_dir, 'program.txt')}
            plan['restart_channels'] = [entry['channel'] for entry in restart['channels']]
            plan['restart_arms'] = {str(entry['channel']): entry['start_at'] for entry in restart['channels']}
            plan['running_on'] = running_on
    domains = {reset['domain'] for reset in bench.get('resets', [])}
    if len(domains) > 1 or ('sys62' in domains and len(bench['resets']) > 1):
        raise ValueError('resets of one domain per case, and one clk_sys62 reset at most')
    # The host reads the clock-loss report after each release, for the
    # clock-stop check.
    reads_at = list(bench.get('reads_at', []))
    stops = bench.get('adc_stops', [])
    if any('report_at' in stop for stop in stops):
        if not all('report_at' in stop for stop in stops):
            raise ValueError('adc_stops: every stop or none has a report_at count')
        plan['loss_reports'] = [stop['report_at'] for stop in stops]
        reads_at += [(stop['report_at'], f'{address:06x}') for stop in stops for address in LOSS_REGISTERS]
    # register writes and reads at sample counts, in count order, writes first
    timed = [(count, 0, f'W {count} {address} {value}') for count, address, value in bench.get('writes_at', [])]
    timed += [(count, 1, f'R {count} {address}') for count, address in reads_at]
    actions += [line for _, _, line in sorted(timed, key=lambda entry: entry[:2])]
    with open(os.path.join(run_dir, 'actions.txt'), 'w') as handle:
        handle.write('\n'.join(actions) + '\n')
    with open(os.path.join(run_dir, 'plan.json'), 'w') as handle:
        json.dump(plan, handle, indent=1)

    settings = dict(SDRAM_FIGURES) if bench.get('sdram_model', 1) else {}
    settings.update({key: bench[key] for key in HARNESS_KEYS if key in bench})
    settings.update({key: ' '.join(bench[key]) for key in LIST_KEYS if key in bench})
    settings.update({key: value for key, value in bench.items() if key.startswith(HARNESS_PREFIXES)})
    if 'events' in bench:
        settings['events'] = ' '.join(f'{event["line"]}@{event["at_us"]}' for event in bench['events'])
    if 'queue_pause' in bench:
        settings['queue_pause'] = '{}:{}'.format(*bench['queue_pause'])
    if 'queue_cut' in bench:
        settings['queue_cut'] = '{}:{}'.format(*bench['queue_cut'])
    if 'snap_captures' in bench:
        settings['snap_captures'] = ' '.join(':'.join(str(value) for value in capture)
                                             for capture in bench['snap_captures'])
    if 'snap_read' in bench:
        settings['snap_read'] = ' '.join(f'{first}:{words}' for first, words in bench['snap_read'])
    if 'update_stall' in bench:
        settings['update_stall'] = '{}:{}'.format(*bench['update_stall'])
        settings['expected_overruns'] = len(bench.get('late_updates', []))
    if bench.get('overload'):
        settings['overload'] = 1
    if 'adc_stops' in bench:
        settings['adc_stops'] = ' '.join(
            f'{stop["after_sample"]}:{stop["length_ns"]}'
            + (f':{stop["return_mhz"]}:{stop["return_us"]}' if 'return_mhz' in stop else '')
            for stop in bench['adc_stops'])
    settings.update({
        'samples': os.path.join(run_dir, 'samples.bin'), 'program': os.path.join(run_dir, 'program.txt'),
        'actions': os.path.join(run_dir, 'actions.txt'), 'records': os.path.join(run_dir, 'records.txt'),
        'reads': os.path.join(run_dir, 'reads.txt'), 'timing': os.path.join(run_dir, 'timing.txt'),
        'summary': os.path.join(run_dir, 'summary.txt'), 'log': os.path.join(run_dir, 'harness.log'),
    })
    write_config(os.path.join(run_dir, 'bench.cfg'), settings)
    return bench


# CASE KINDS

def run_latency(binary, work, bench):
    """Pin-to-count latency from a pattern on the lanes, at several clock phases"""
    results = []
    messages = []
    for number, variant in enumerate(bench['variants']):
        run_dir = os.path.join(work, f'latency_{number}')
        os.makedirs(run_dir, exist_ok=True)
        settings = dict(variant, calibrate=1, calibrate_samples=400, tail_samples=0,
                        summary=os.path.join(run_dir, 'summary.txt'), log=os.path.join(run_dir, 'harness.log'))
        write_config(os.path.join(run_dir, 'bench.cfg'), settings)
        code = run([binary, os.path.join(run_dir, 'bench.cfg')], os.path.join(run_dir, 'stdout.txt'), timeout=300)
        summary = read_summary(os.path.join(run_dir, 'summary.txt'))
        if code != 0 or summary.get('errors') != '0':
            return False, f'variant {number} failed:\n{tail(os.path.join(run_dir, "harness.log"))}', None
        results.append((summary['latency_cycles'], summary['capture_offset'], summary['release_to_count0_cycles']))
        messages.append(f'phase {variant.get("adc_phase_ps", 0)} ps: latency {summary["latency_cycles"]}')
    if len(set(results)) != 1:
        return False, 'latency differs between clock phases: ' + ', '.join(map(str, results)), None
    latency, offset, release = results[0]
    return True, (f'pin-to-count latency {latency} cycles, count 0 {release} cycle after the reset release, '
                  f'same at {len(results)} clock phases'), int(offset)


def run_case(binary, case_path, work, capture_offset, wall_limit=None):
    name = os.path.splitext(os.path.basename(case_path))[0]
    run_dir = os.path.join(work, name)
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    try:
        bench = prepare(case_path, run_dir)
    except Exception as problem:
        return False, f'preparation failed: {problem}', {}
    config = os.path.join(run_dir, 'bench.cfg')
    with open(config, 'a') as handle:
        handle.write(f'capture_offset={capture_offset}\n')
        if wall_limit:
            handle.write(f'wall_limit_s={wall_limit}\n')
            bench['wall_limit_s'] = wall_limit
    start = time.time()
    try:
        code = run([binary, config], os.path.join(run_dir, 'stdout.txt'),
                   timeout=float(bench.get('wall_limit_s', 600)) + 60)
    except subprocess.TimeoutExpired:
        return False, 'harness timed out', {}
    elapsed = time.time() - start
    summary = read_summary(os.path.join(run_dir, 'summary.txt'))
    summary['elapsed'] = f'{elapsed:.1f}'
    problems = []
    if code != 0:
        problems.append(f'harness exit {code}:\n{tail(os.path.join(run_dir, "stdout.txt"))}')
    if summary.get('errors') is None:
        return False, '\n'.join(problems) or 'harness left no summary', summary
    # the records are compared even when the harness found errors, for the diagnosis
    code = run([sys.executable, os.path.join(HERE, 'compare.py'), os.path.join(run_dir, 'plan.json')],
               os.path.join(run_dir, 'compare.txt'), timeout=float(bench.get('compare_limit_s', 600)))
    if code != 0:
        problems.append('compare failed:\n' + tail(os.path.join(run_dir, 'compare.txt'), 16,
                                                    ('MISMATCH', 'rtl   type', 'model type', 'first', 'compare:')))
    unit_problems, unit_lines = run_unit_checks(run_dir, bench.get('unit_checks', {}))
    problems += unit_problems
    if problems:
        return False, '\n'.join(problems), summary
    return True, (f'{summary.get("records")} records, {summary.get("adc_cycles")} ADC cycles in '
                  f'{summary.get("wall_s")} s ({summary.get("cycles_per_s")} cycles/s)'
                  + ''.join(f'; {line}' for line in unit_lines)), summary


def placement_runs(work, definition):
    """Case files of the fresh runs with random clock phases that place 1PPS"""
    import random
    bench = definition['bench']
    draw = random.Random(bench['seed'])
    paths = []
    for number in range(definition['runs']):
        variant = copy.deepcopy(definition)
        variant.pop('kind')
        variant.pop('runs')
        variant['name'] = f'{definition["name"]}_{number}'
        variant['bench'].update(seed=bench['seed'] + number, ref_phase_ps=draw.randrange(100000),
                                adc_phase_ps=draw.randrange(8333), reset_release_us=round(draw.uniform(0.5, 1.5), 3))
        path = os.path.join(work, f'{variant["name"]}.json')
        os.makedirs(work, exist_ok=True)
        with open(path, 'w') as handle:
            json.dump(variant, handle)
        paths.append((path, variant['name']))
    return paths


def judge_placement(work, paths, outcomes):
    """1PPS placed at one sample time in every run"""
    offsets, messages = [], []
    for number, ((path, name), (ok, text, summary)) in enumerate(zip(paths, outcomes)):
        if not ok:
            return False, f'run {number} failed: {text}'
        timing = os.path.join(work, name, 'timing.txt')
        rises = [line.split() for line in open(timing) if line.startswith('P ')]
        places = [line.split() for line in open(timing) if line.startswith('Q ')]
        if len(rises) != 1 or len(places) != 1:
            return False, f'run {number}: {len(rises)} 1PPS rises and {len(places)} placements, one each expected'
        offsets.append(float(rises[0][2]) - float(places[0][5]))
        messages.append(f'{offsets[-1]:.4f}')
    spread = max(offsets) - min(offsets)
    ns = spread * 25 / 3
    text = (f'1PPS edge minus target over {len(offsets)} runs: {", ".join(messages)} pin samples, '
            f'spread {spread:.4f} samples ({ns:.2f} ns)')
    return spread < 1.0, text + ('' if spread < 1.0 else ', one sample allowed')


def run_repeat(binary, work, definition, capture_offset, wall_limit=None, jobs=1):
    """One case again at other clock phases: every run passes, and the sweep report and records are the same"""
    with open(os.path.join(CASES, f'{definition["source"]}.json')) as handle:
        source = json.load(handle)
    source.pop('set', None)
    paths = []
    os.makedirs(work, exist_ok=True)
    for number, changes in enumerate(definition['variants']):
        variant = copy.deepcopy(source)
        variant['name'] = f'{definition["source"]}_{number}'
        variant['bench'].update(changes)
        path = os.path.join(work, f'{variant["name"]}.json')
        with open(path, 'w') as handle:
            json.dump(variant, handle)
        paths.append((path, variant['name']))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        outcomes = list(pool.map(lambda entry: run_case(binary, entry[0], work, capture_offset, wall_limit), paths))

    from compare import read_records, by_key
    seen = []
    for number, ((path, name), (ok, text, summary)) in enumerate(zip(paths, outcomes)):
        if not ok:
            return False, f'run {number} ({definition["variants"][number]}) failed: {text}'
        run_dir = os.path.join(work, name)
        # STATUS bit 8 read just after the detection depends on how far the hand-off writes have got
        reads = sorted((fields[1], fields[2], int(fields[3], 16) & (~0x100 if fields[2] == '000201' else ~0))
                       for fields in (line.split() for line in open(os.path.join(run_dir, 'reads.txt')))
                       if fields and fields[0] == 'R')
        seen.append((by_key(read_records(os.path.join(run_dir, 'records.txt'))), reads))
    differ = [number for number, entry in enumerate(seen) if entry != seen[0]]
    if differ:
        return False, f'runs {differ} differ from run 0 in their records or register reads'
    records = sum(len(value) for value in seen[0][0].values())
    return True, (f'{len(seen)} runs at different clock phases give the same {records} records and '
                  f'{len(seen[0][1])} register reads')


def run_flip_timebase(work, source):
    """A record word changed by one bit, and a 1PPS edge moved by 1 ps, must each fail the time-base check"""
    run_dir = os.path.join(work, source)
    with open(os.path.join(HERE, '..', 'cases', 'tb', f'{source}.json')) as handle:
        expect = json.load(handle)['timebase']
    mutations = (
        ('reads.txt', lambda fields: fields[0] == 'R' and fields[2] == '000111',
         lambda fields: fields[:3] + [f'{int(fields[3], 16) ^ 0x10000:08x}'] + fields[4:], 'record differs in v'),
        ('timing.txt', lambda fields: fields[0] == 'P',
         lambda fields: [fields[0], str(int(fields[1]) + 1)] + fields[2:], 'not on a half-tick instant'),
    )
    shown = []
    for number, (name, pick, change, wanted) in enumerate(mutations):
        copy_dir = os.path.join(work, f'flip_timebase_{number}')
        if os.path.exists(copy_dir):
            shutil.rmtree(copy_dir)
        shutil.copytree(run_dir, copy_dir)
        path = os.path.join(copy_dir, name)
        if not os.path.exists(path):
            return False, f'{source} left no {name}'
        lines = open(path).read().splitlines()
        target = next((index for index, line in enumerate(lines) if line.split() and pick(line.split())), None)
        if target is None:
            return False, f'{source} has no line to change in {name}'
        lines[target] = ' '.join(change(lines[target].split()))
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        problems, _ = run_unit_checks(copy_dir, {'timebase': expect})
        if not problems:
            return False, f'the time-base check passed with a changed {name}'
        if wanted not in problems[0]:
            return False, f'the time-base check failed for another reason on a changed {name}:\n{problems[0]}'
        shown.append(f'{name}: {wanted}')
    return True, 'time-base check failed as expected; ' + '; '.join(shown)


def xor_word(fields, field, bits):
    return fields[:field] + [f'{int(fields[field], 16) ^ bits:08x}'] + fields[field + 1:]


# Changes to one line of a run's logs that the named check must catch, with
# the text its failure must contain.
CHECK_MUTATIONS = {
    'acquisition': (
        ('reads.txt', lambda fields: fields[0] == 'R' and fields[2] == '000212',
         lambda fields: xor_word(fields, 3, 1), 'DET_POWER_LO at count'),
        ('reads.txt', lambda fields: fields[0] == 'R' and 0x1000 <= int(fields[2], 16) < 0x1600
         and int(fields[2], 16) % 64 == 7, lambda fields: xor_word(fields, 3, 1), 'START_CHIP'),
    ),
    'clockstop': (
        ('reads.txt', lambda fields: fields[0] == 'R' and fields[2] == '00001b',
         lambda fields: xor_word(fields, 3, 4), 'the capture count jumped'),
        ('timing.txt', lambda fields: fields[0] == 'K' and fields[1] != '1',
         lambda fields: [fields[0], fields[1], str(int(fields[2]) + 200000), fields[3]], 'from the pin times'),
    ),
}


def run_flip_check(work, source, check):
    """Each planted change to a run's logs must fail the named unit check"""
    run_dir = os.path.join(work, source)
    with open(os.path.join(CASES, f'{source}.json')) as handle:
        expect = json.load(handle)[check]
    shown = []
    for number, (name, pick, change, wanted) in enumerate(CHECK_MUTATIONS[check]):
        copy_dir = os.path.join(work, f'flip_{check}_{number}')
        if os.path.exists(copy_dir):
            shutil.rmtree(copy_dir)
        shutil.copytree(run_dir, copy_dir)
        path = os.path.join(copy_dir, name)
        if not os.path.exists(path):
            return False, f'{source} left no {name}'
        lines = open(path).read().splitlines()
        target = next((index for index, line in enumerate(lines) if line.split() and pick(line.split())), None)
        if target is None:
            return False, f'{source} has no line to change in {name} for "{wanted}"'
        lines[target] = ' '.join(change(lines[target].split()))
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        problems, _ = run_unit_checks(copy_dir, {check: expect})
        if not problems:
            return False, f'the {check} check passed with a changed line of {name}'
        if wanted not in problems[0]:
            return False, f'the {check} check failed for another reason on a changed {name}:\n{problems[0]}'
        shown.append(f'{name}: {wanted}')
    return True, f'{check} check failed as expected; ' + '; '.join(shown)


def run_flip(work, source, source_passed):
    """A flipped bit in one record must fail the comparison"""
    run_dir = os.path.join(work, source)
    plan_path = os.path.join(run_dir, 'plan.json')
    expected = os.path.join(run_dir, 'expected_base.txt')
    if not os.path.exists(plan_path) or not os.path.exists(expected):
        return False, f'{source} left no plan or model records'
    compare = os.path.join(HERE, 'compare.py')

    # the model's own records stand in for the rtl: equal first, then one bit off
    with open(plan_path) as handle:
        plan = json.load(handle)
    plan.update(records='model_as_rtl.txt', mode='full')
    plan['models'] = {'base': plan['models']['base']}
    shutil.copy(expected, os.path.join(run_dir, 'model_as_rtl.txt'))
    self_plan = os.path.join(run_dir, 'plan_self.json')
    with open(self_plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    if run([sys.executable, compare, self_plan], os.path.join(work, 'flip_self.txt'), timeout=600) != 0:
        return False, f'the model records do not match themselves:\n{tail(os.path.join(work, "flip_self.txt"))}'

    # A case can fail on a harness check while every record matched, and
    # then its records are flipped all the same.
    compared = os.path.join(run_dir, 'compare.txt')
    records_matched = source_passed or (
        os.path.exists(compared) and 'compare: all records match the model' in open(compared).read())
    checks = [(self_plan, 'flip_model.txt', 'model records')]
    if records_matched:
        checks.append((plan_path, 'flip_rtl.txt', f'rtl records of {source}'))
    shown = []
    for plan_file, log_name, label in checks:
        log = os.path.join(work, log_name)
        code = run([sys.executable, compare, plan_file, '--flip', 'auto'], log, timeout=600)
        with open(log) as handle:
            text = handle.read()
        if code == 0:
            return False, f'compare passed with a flipped bit in the {label}'
        if 'MISMATCH' not in text or 'flipped bit' not in text:
            return False, f'compare failed for another reason on the {label}:\n{text[-2000:]}'
        first = next(line for line in text.splitlines() if line.startswith('MISMATCH'))
        shown.append(f'{label}: {first}')
    if not records_matched:
        # flip a bit in a channel's first rtl record where that record still matched
        import re
        with open(os.path.join(run_dir, 'compare.txt')) as handle:
            first = re.findall(r'^MISMATCH channel (\d+): record (\d+) differs', handle.read(), re.M)
        matched = [channel for channel, index in first if int(index) > 0]
        if not matched:
            shown.append(f'{source} has no channel whose first rtl record matched, so only the model records were flipped')
        else:
            channel = matched[0]
            log = os.path.join(work, 'flip_rtl.txt')
            run([sys.executable, compare, plan_path, '--flip', f'{channel}:0:3:0'], log, timeout=600)
            with open(log) as handle:
                text = handle.read()
            wanted = f'MISMATCH channel {channel}: record 0 differs'
            if wanted not in text:
                return False, f'a flipped bit in record 0 of channel {channel} was not reported:\n{text[-2000:]}'
            shown.append(f'rtl records of {source}: {wanted} after flipping a bit of a record that matched')
    return True, 'compare failed as expected; ' + '; '.join(shown)


def run_flip_reads(work, source):
    """A changed register read must fail the comparison"""
    run_dir = os.path.join(work, source)
    plan_path = os.path.join(run_dir, 'plan.json')
    reads = os.path.join(run_dir, 'reads.txt')
    if not os.path.exists(plan_path) or not os.path.exists(reads):
        return False, f'{source} left no plan or register reads'
    with open(reads) as handle:
        lines = handle.read().splitlines()
    snapshot = next((number for number, line in enumerate(lines) if line.startswith('S ')), None)
    dropped = next((number for number in reversed(range(len(lines))) if lines[number].startswith('D ')), None)
    if snapshot is not None:
        fields = lines[snapshot].split()
        fields[4] = f'{int(fields[4], 16) ^ 1:08x}'
        lines[snapshot] = ' '.join(fields)
        wanted = 'registers read at count'
    elif dropped is not None:
        fields = lines[dropped].split()
        lines[dropped] = f'D {int(fields[1]) + 1}'
        wanted = 'QUEUE_DROPPED reads'
    else:
        return False, f'{source} has no register reads to change'
    with open(os.path.join(run_dir, 'reads_changed.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(plan_path) as handle:
        plan = json.load(handle)
    plan['reads'] = 'reads_changed.txt'
    changed_plan = os.path.join(run_dir, 'plan_reads_changed.json')
    with open(changed_plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    log = os.path.join(work, f'flip_reads_{source}.txt')
    code = run([sys.executable, os.path.join(HERE, 'compare.py'), changed_plan], log, timeout=600)
    with open(log) as handle:
        text = handle.read()
    if code == 0:
        return False, f'compare passed with a changed register read of {source}'
    first = next((line for line in text.splitlines() if line.startswith('MISMATCH')), '')
    if wanted not in first:
        return False, f'compare failed for another reason on {source}:\n{text[-2000:]}'
    return True, f'compare failed as expected: {first}'


# MAIN

def read_known_misses():
    # case name, then the reason; the same misses stand in the README's known issues
    path = os.path.join(HERE, 'known_misses.txt')
    misses = {}
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith('#'):
                name, _, reason = line.strip().partition(' ')
                misses[name] = reason.strip()
    return misses


def run_cost(definition):
    # simulated samples, with the code load of each channel counted as about 2,500 samples
    return int(definition.get('samples', 0)) + 2500 * len(definition.get('channels', []))


def case_set(name):
    with open(os.path.join(CASES, f'{name}.json')) as handle:
        return json.load(handle).get('set', 'ci')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Top-level testbench cases against the bit-exact model.')
    parser.add_argument('--binary', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--set', choices=('ci', 'coverage', 'all', 'rates'), default='ci',
                        help='ci: the short cases; coverage: the long ones; all: both; rates: the full-length rate runs')
    parser.add_argument('--wall-limit', type=float,
                        help='wall-clock seconds per case in place of its own limit, for a slower build')
    parser.add_argument('--fail-fast', action='store_true',
                        help='stop at the first case that fails, as a planted fault needs only one')
    parser.add_argument('cases', nargs='*', help='case names (default: the whole set in tests/cases/tb)')
    args = parser.parse_args(argv)

    names = args.cases or sorted(os.path.splitext(name)[0] for name in os.listdir(CASES) if name.endswith('.json'))
    if not args.cases:
        wanted = ('ci', 'coverage') if args.set == 'all' else (args.set,)
        names = [name for name in names if case_set(name) in wanted]
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0
    started = time.time()
    known = read_known_misses()
    missed, healed = [], []

    def report(name, ok, text):
        nonlocal passed, failed
        if name in known and not ok:
            missed.append(name)
            print(f'KNOWN MISS {name}: {text} ({known[name]})', flush=True)
            return
        if name in known:
            healed.append(name)
        status = 'PASS' if ok else 'FAIL'
        passed += ok
        failed += not ok
        print(f'{status} {name}: {text}', flush=True)

    # latency first, its offset maps the samples in every other case
    capture_offset = 1
    definitions = {}
    for name in names:
        with open(os.path.join(CASES, f'{name}.json')) as handle:
            definitions[name] = json.load(handle)
    if 'latency' in definitions:
        ok, text, offset = run_latency(args.binary, args.work, definitions['latency']['bench'])
        report('latency', ok, text)
        if offset is not None:
            capture_offset = offset

    ordinary = [name for name in names
                if definitions[name].get('kind') not in ('latency', 'flip', 'flip_reads', 'flip_timebase', 'flip_check',
                                                          'placement', 'repeat')]
    # The runs of the placement cases share the pool with the ordinary cases,
    # and the longest runs start first so that no long case is left alone at the end.
    runs = [(name, os.path.join(CASES, f'{name}.json'), args.work, definitions[name]) for name in ordinary]
    placements = {}
    for name in names:
        if definitions[name].get('kind') == 'placement':
            placement_work = os.path.join(args.work, name)
            placements[name] = placement_runs(placement_work, definitions[name])
            runs += [(run_name, path, placement_work, definitions[name]) for path, run_name in placements[name]]
    runs.sort(key=lambda run: run_cost(run[3]), reverse=True)
    results, placement_outcomes = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_case, args.binary, path, work, capture_offset, args.wall_limit): (name, work)
                   for name, path, work, _ in runs}
        for future in concurrent.futures.as_completed(futures):
            name, work = futures[future]
            ok, text, summary = future.result()
            if work != args.work:
                placement_outcomes[name] = (ok, text, summary)
                continue
            results[name] = (ok, summary)
            report(name, ok, text)
            if args.fail_fast and not ok and name not in known:
                for pending in futures:
                    pending.cancel()
                stop_all()
                print('stopped at the first failure', flush=True)
                return 1

    # latency seen by every case must be the calibrated one; a known miss's figures are not trusted
    latencies = {name: summary.get('latency_cycles') for name, (ok, summary) in results.items()
                 if summary and name not in known}
    if len(set(latencies.values())) > 1:
        report('latency_across_cases', False, f'cases see different latencies: {latencies}')

    # CONTROL resets last 16 cycles of clk_sys62; the release synchronizer of
    # the domain adds up to 3 of its own cycles
    lengths = []
    for name, (ok, summary) in results.items():
        for reset in definitions[name].get('bench', {}).get('resets', []):
            domain = reset['domain']
            if domain == 'qspi' or not summary:
                continue
            lengths += [(domain, int(value)) for value in summary.get(f'reset_{domain}_ns', '').split()]
    if lengths:
        own = {'smp': 25 / 3, 'sys125': 8.0, 'sys62': 16.0}
        wrong = [f'{domain} {value} ns' for domain, value in lengths if not 256 <= value <= 272 + 3 * own[domain] + 1]
        text = ', '.join(sorted({f'{domain} {value} ns' for domain, value in lengths}))
        report('control_reset_length', not wrong,
               f'reset lengths {text}' + (' (16 clk_sys62 cycles and the release synchronizer expected)' if wrong else ''))

    for name, paths in placements.items():
        ok, text = judge_placement(os.path.join(args.work, name), paths,
                                   [placement_outcomes[run_name] for _, run_name in paths])
        report(name, ok, text)
    for name in names:
        if definitions[name].get('kind') == 'repeat':
            ok, text = run_repeat(args.binary, os.path.join(args.work, name), definitions[name], capture_offset,
                                  args.wall_limit, args.jobs)
            report(name, ok, text)

    for name in names:
        kind = definitions[name].get('kind')
        if kind in ('flip', 'flip_reads', 'flip_timebase', 'flip_check'):
            source = definitions[name]['source']
            if source not in results:
                ok, text = False, f'{source} was not run'
            elif kind == 'flip_timebase':
                ok, text = run_flip_timebase(args.work, source)
            elif kind == 'flip_check':
                ok, text = run_flip_check(args.work, source, definitions[name]['check'])
            elif kind == 'flip':
                ok, text = run_flip(args.work, source, results[source][0])
            else:
                ok, text = run_flip_reads(args.work, source)
            report(name, ok, text)

    print(f'suite time {time.time() - started:.0f} s')
    for name in missed:
        print(f'known miss, listed in the README: {name}')
    for name in healed:
        print(f'{name} passes now: take it off the known-miss list')
    failed += len(healed)
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == '__main__':
    sys.exit(main())

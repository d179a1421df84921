import argparse
import json
import math
import os

import numpy as np

from . import capture
from .channel import MAX_CODE, PROMPT_DELAY
from .engine import (CHANNEL_BLOCK, CHANNEL_REGISTERS, CODE_MEMORY, CODE_WORDS_PER_CHANNEL,
                     GLOBAL_REGISTERS, MASK32, MIN_ARM_AHEAD, NUM_CHANNELS, SIGNED_16)

SAMPLE_RATE = 120e6
CHIP_RATE = 10.23e6
SUB_FREQ = 15.345e6
CARRIER_FREQ = 1191.795e6
TWO32 = 2.0 ** 32
DEFAULT_TIC = 120000
CHUNK = 1 << 17
QUARTER_CYCLE = 1 << 30

SATELLITE_DEFAULTS = {
    'code_len': 10230, 'cn0_dbhz': 45.0, 'doppler_hz': 0.0, 'doppler_rate_hz_s': 0.0,
    'code_delay_chips': 0.0, 'sub_delay_ns': 0.0, 'carrier_phase_cycles': 0.0,
    'sec_len_a': 0, 'sec_len_b': 0, 'data_sec_len': [0, 0], 'data_symbols': False,
}
INIT_DEFAULTS = {'code_delay_err_chips': 0.0, 'doppler_err_hz': 0.0, 'sub_err_ns': 0.0}


# CASE FILES

def load_case(path):
    with open(path) as handle:
        return normalize(json.load(handle))


def normalize(case):
    case = dict(case)
    case.setdefault('tic_period', DEFAULT_TIC)
    case.setdefault('noise_sigma', 4.0)
    case.setdefault('pulses', [])
    case.setdefault('clock_stops', [])
    case.setdefault('channels', [])
    case['satellites'] = [{**SATELLITE_DEFAULTS, **satellite} for satellite in case.get('satellites', [])]
    channels = []
    for entry in case['channels']:
        entry = dict(entry)
        entry['init'] = {**INIT_DEFAULTS, **entry.get('init', {})}
        entry.setdefault('gains', {})
        entry.setdefault('thresholds', {})
        entry.setdefault('epochs', 1)
        channels.append(entry)
    case['channels'] = channels
    return case


def satellite_for(case, channel):
    for satellite in case['satellites']:
        if satellite['channel'] == channel:
            return satellite
    raise ValueError(f'no satellite for channel {channel}')


# CODES AND SECONDARY SEQUENCES

def draw_sequences(case):
    # Draw order is part of the case format: per satellite in case order the
    # four primary codes, then the secondary chips of codes 1, 3, 0 and 2,
    # then the data symbols of codes 0 and 2.
    rng = np.random.default_rng(case['seed'])
    duration = (case['samples'] + sum(stop['length_samples'] for stop in case['clock_stops'])) / SAMPLE_RATE
    sequences = {}
    for satellite in case['satellites']:
        length = satellite['code_len']
        if not 1 <= length <= MAX_CODE:
            raise ValueError(f'code length {length} outside 1..{MAX_CODE}')
        codes = rng.integers(0, 2, size=(4, length), dtype=np.uint8)
        data_a, data_b = satellite['data_sec_len']
        secondary = {}
        for code, count in ((1, satellite['sec_len_a']), (3, satellite['sec_len_b']),
                            (0, data_a), (2, data_b)):
            if count > 100:
                raise ValueError('secondary sequences hold at most 100 chips')
            secondary[code] = rng.integers(0, 2, size=count, dtype=np.uint8)
        symbols = {}
        epochs = int(duration * CHIP_RATE * 1.01 / length) + 4
        for code in (0, 2):
            per_symbol = max(1, len(secondary[code]))
            count = epochs // per_symbol + 4
            symbols[code] = (rng.integers(0, 2, size=count, dtype=np.uint8)
                             if satellite['data_symbols'] else np.zeros(count, dtype=np.uint8))
        sequences[satellite['channel']] = {'codes': codes, 'secondary': secondary, 'symbols': symbols}
    return sequences


# SATELLITE TRUTH

def doppler_cycles(satellite, time):
    return satellite['doppler_hz'] * time + 0.5 * satellite['doppler_rate_hz_s'] * time * time


def code_phase(satellite, time):
    return (CHIP_RATE * time + CHIP_RATE / CARRIER_FREQ * doppler_cycles(satellite, time)
            - satellite['code_delay_chips'])


def sub_phase(satellite, time):
    return (SUB_FREQ * time + SUB_FREQ / CARRIER_FREQ * doppler_cycles(satellite, time)
            - 1.5 * satellite['code_delay_chips'] - SUB_FREQ * satellite['sub_delay_ns'] * 1e-9)


def carrier_phase(satellite, time):
    return satellite['carrier_phase_cycles'] + doppler_cycles(satellite, time)


def doppler_at(satellite, time):
    return satellite['doppler_hz'] + satellite['doppler_rate_hz_s'] * time


def stop_positions(case):
    # A stop's count is the sample count at which the clock stops. The counter
    # is advanced over the lost samples on resume, so the sample count stays
    # equal to the signal's own sample index and only the file index lags.
    positions = []
    lost = 0
    for stop in sorted(case['clock_stops'], key=lambda stop: stop['at']):
        positions.append((stop['at'] - lost, stop['length_samples']))
        lost += stop['length_samples']
    return positions


def returned_clock_offset(case, files):
    # A clock that returns from a stop at return_mhz takes return_samples
    # samples at that rate, so the signal runs on by the longer periods.
    offset = np.zeros(len(files))
    lost = 0
    for stop in sorted(case['clock_stops'], key=lambda stop: stop['at']):
        position = stop['at'] - lost
        lost += stop['length_samples']
        if 'return_mhz' not in stop:
            continue
        extra = 1 / (stop['return_mhz'] * 1e6) - 1 / SAMPLE_RATE
        inside = np.clip(files - position, 0, stop['return_samples'])
        offset += inside * extra
    return offset


# SIGNAL

def chip_signs(sequence, satellite, chips):
    length = satellite['code_len']
    chip_index = np.floor(chips).astype(np.int64)
    epoch = np.floor_divide(chip_index, length)
    primary = np.mod(chip_index, length)
    signs = []
    for code in range(4):
        bits = sequence['codes'][code][primary].astype(np.int64)
        secondary = sequence['secondary'][code]
        if len(secondary) > 1:
            bits ^= secondary[np.mod(epoch, len(secondary))]
        if code in (0, 2):
            per_symbol = max(1, len(secondary))
            symbols = sequence['symbols'][code]
            bits ^= symbols[np.mod(np.floor_divide(epoch, per_symbol), len(symbols))]
        signs.append(1.0 - 2.0 * bits)
    return signs


def complex_sidebands(sequence, satellite, time, amplitude):
    signs = chip_signs(sequence, satellite, code_phase(satellite, time))
    sub = np.exp(2j * np.pi * np.mod(sub_phase(satellite, time), 1.0))
    lower = (signs[0] + 1j * signs[1]) * np.conj(sub)
    upper = (signs[2] + 1j * signs[3]) * sub
    carrier = np.exp(2j * np.pi * np.mod(carrier_phase(satellite, time), 1.0))
    return amplitude * (lower + upper) * carrier


def sideband_amplitude(case, satellite):
    # Noise power 2 sigma^2 spreads over the sample rate, and the two
    # sidebands carry four unit components.
    noise_density = 2.0 * case['noise_sigma'] ** 2 / SAMPLE_RATE
    power = 10.0 ** (satellite['cn0_dbhz'] / 10.0) * noise_density
    return math.sqrt(power / 4.0)


def quantize(values):
    ci = np.clip(np.floor((values.real + 16.0) / 2.0), 0, 15).astype(np.uint8)
    cq = np.clip(np.floor((values.imag + 16.0) / 2.0), 0, 15).astype(np.uint8)
    return ci, cq


def pack_samples(ci, cq):
    return ((cq.astype(np.uint8) << 4) | ci.astype(np.uint8)).astype(np.uint8)


def make_samples(case, sequences):
    total = case['samples']
    noise_rng = np.random.default_rng([case['seed'], 1])
    pulse_rng = np.random.default_rng([case['seed'], 2])
    pulses = [dict(pulse, frequency=pulse_rng.uniform(-5e6, 5e6), phase=pulse_rng.uniform(0, 1))
              for pulse in case['pulses']]
    amplitudes = {satellite['channel']: sideband_amplitude(case, satellite)
                  for satellite in case['satellites']}
    stops = stop_positions(case)
    output = np.empty(total, dtype=np.uint8)

    for begin in range(0, total, CHUNK):
        end = min(total, begin + CHUNK)
        files = np.arange(begin, end, dtype=np.int64)
        counts = files.copy()
        for position, length in stops:
            counts += np.where(files >= position, length, 0)
        time = counts / SAMPLE_RATE
        time += returned_clock_offset(case, files)

        values = case['noise_sigma'] * (noise_rng.standard_normal(end - begin)
                                        + 1j * noise_rng.standard_normal(end - begin))
        for satellite in case['satellites']:
            sequence = sequences[satellite['channel']]
            values += complex_sidebands(sequence, satellite, time, amplitudes[satellite['channel']])

        # pulses, placed by sample count
        for pulse in pulses:
            inside = (counts >= pulse['start']) & (counts < pulse['start'] + pulse['length'])
            if inside.any():
                angle = 2 * np.pi * (pulse['frequency'] * time[inside] + pulse['phase'])
                values[inside] += pulse['amplitude'] * np.exp(1j * angle)

        output[begin:end] = pack_samples(*quantize(values))
    return output


# HOST PROGRAM

def loop_defaults():
    try:
        from . import loop
    except ImportError:
        return {}
    defaults = {}
    defaults.update(getattr(loop, 'DEFAULT_GAINS', {}))
    defaults.update(getattr(loop, 'DEFAULT_THRESHOLDS', {}))
    for name in ('AID_CODE', 'AID_SUB'):
        if hasattr(loop, name):
            defaults[name] = getattr(loop, name)
    if hasattr(loop, 'DEFAULT_SHIFT'):
        defaults['dump_shift'] = loop.DEFAULT_SHIFT
    return defaults


def word(frequency):
    return int(round(frequency / SAMPLE_RATE * TWO32))


def start_registers(case, entry, secondary, defaults=None):
    satellite = satellite_for(case, entry['channel'])
    init = entry['init']
    arm = entry['start_at']
    time = arm / SAMPLE_RATE
    early_time = (arm + PROMPT_DELAY) / SAMPLE_RATE
    frequency = doppler_at(satellite, time) + init['doppler_err_hz']

    # The replica runs at the estimated delay, so a positive error delays it.
    chips = code_phase(satellite, early_time) - init['code_delay_err_chips']
    chips = chips % satellite['code_len']
    sub = sub_phase(satellite, time) - SUB_FREQ * init['sub_err_ns'] * 1e-9
    cfrac = int(math.floor((chips % 1.0) * TWO32))

    # The pilot is on the quadrature rail, a quarter cycle ahead of the
    # carrier, and the loop holds the pilot prompt on the real axis.
    carrier = carrier_phase(satellite, time)
    regs = {
        'START_CHIP': int(math.floor(chips)) % satellite['code_len'],
        'START_CFRAC': min(cfrac, MASK32),
        'START_SUB': int(math.floor((sub % 1.0) * TWO32)) & MASK32,
        'START_CARR': (int(math.floor((carrier % 1.0) * TWO32)) + QUARTER_CYCLE) & MASK32,
        'CARR_BASE': word(frequency) & MASK32,
        'CODE_BASE': word(CHIP_RATE + frequency * CHIP_RATE / CARRIER_FREQ) & MASK32,
        'SUB_BASE': word(SUB_FREQ + frequency * SUB_FREQ / CARRIER_FREQ) & MASK32,
    }

    # loop settings, the case overriding the loop defaults
    settings = dict(loop_defaults() if defaults is None else defaults)
    settings.update(entry['gains'])
    settings.update(entry['thresholds'])
    if 'dump_shift' in entry:
        settings['dump_shift'] = entry['dump_shift']
    missing = [name for name in ('GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL',
                                 'AID_CODE', 'AID_SUB', 'T_LOSS', 'T_SUB', 'T_CARR', 'dump_shift')
               if name not in settings]
    if missing:
        raise ValueError(f'channel {entry["channel"]}: no value for {", ".join(missing)}')
    for name in ('GAIN_PLL_P', 'GAIN_PLL_I', 'GAIN_FLL', 'GAIN_DLL', 'GAIN_SLL', 'AID_CODE',
                 'AID_SUB', 'T_LOSS', 'T_SUB', 'T_CARR'):
        regs[name] = int(settings[name]) & (0xFFFF if name in SIGNED_16 else MASK32)

    epochs = entry['epochs']
    regs['CODE_CFG'] = (satellite['code_len'] | ((epochs - 1) << 16)
                        | (int(settings['dump_shift']) << 24))

    # An odd code length puts the subcarrier half a period apart in alternate
    # code periods, so the code phase cannot check it there, and a dump below
    # 65,536 samples cannot take the whole slew.
    regs['SUB_CHECK'] = 0
    samples = epochs * satellite['code_len'] * SAMPLE_RATE / CHIP_RATE
    if settings.get('sub_check', True) and satellite['code_len'] % 2 == 0 and samples >= 65536:
        from .loop import sub_check_register
        regs['SUB_CHECK'] = sub_check_register(samples)

    regs.update(secondary_registers(secondary))
    regs['ARM_LO'] = arm & MASK32
    regs['ARM_HI'] = (arm >> 32) & 0xFFFF
    return regs


def secondary_registers(secondary):
    regs = {'SEC_CFG': len(secondary[1]) | (len(secondary[3]) << 8)}
    for prefix, code in (('SEC_A', 1), ('SEC_B', 3)):
        chips = secondary[code]
        for number in range(4):
            value = 0
            for bit in range(32):
                position = 32 * number + bit
                if position < len(chips) and chips[position]:
                    value |= 1 << bit
            regs[f'{prefix}{number}'] = value
    return regs


def code_words(codes):
    length = codes.shape[1]
    padded = np.zeros((4, -(-length // 8) * 8), dtype=np.int64)
    padded[:, :length] = codes
    chips = padded.reshape(4, -1, 8)
    shifts = 4 * np.arange(8)[None, :] + np.arange(4)[:, None]
    return [int(value) for value in (chips.transpose(1, 0, 2) << shifts[None]).sum(axis=(1, 2))]


def program_line(count, address, data):
    return f'W {count} {address:06x} {data & MASK32:08x}'


def channel_address(channel, name):
    return CHANNEL_BLOCK + 64 * channel + CHANNEL_REGISTERS[name]


def build_program(case, sequences, defaults=None):
    lines = []
    for stop in sorted(case['clock_stops'], key=lambda stop: stop['at']):
        lines.append(f'# STOP {stop["at"]} {stop["length_samples"]}')
    if case['tic_period'] != DEFAULT_TIC:
        lines.append(program_line(0, GLOBAL_REGISTERS['TIC_PERIOD'], case['tic_period']))

    # blanker, ahead of the code loads so that it lands early in the first window
    if 'blanker' in case:
        settings = {**capture.RESET_SETTINGS, **case['blanker']}
        for address, value in capture.register_values(settings).items():
            lines.append(program_line(0, address, value))

    # code loads
    for entry in case['channels']:
        channel = entry['channel']
        codes = sequences[channel]['codes']
        for number, value in enumerate(code_words(codes)):
            lines.append(program_line(0, CODE_MEMORY + CODE_WORDS_PER_CHANNEL * channel + number, value))

    # channel set-up and start
    for entry in sorted(case['channels'], key=lambda entry: entry.get('start_at', 0)):
        channel = entry['channel']
        if entry.get('start') == 'handoff':
            lines += handoff_channel_lines(case, entry, sequences, defaults)
            continue
        if entry['start_at'] < MIN_ARM_AHEAD:
            raise ValueError(f'channel {channel}: start must be armed at least {MIN_ARM_AHEAD} samples ahead')
        regs = start_registers(case, entry, sequences[channel]['secondary'], defaults)
        for name, value in sorted(regs.items(), key=lambda item: CHANNEL_REGISTERS[item[0]]):
            if name not in ('ARM_LO', 'ARM_HI'):
                lines.append(program_line(0, channel_address(channel, name), value))
        lines.append(program_line(0, channel_address(channel, 'ARM_LO'), regs['ARM_LO']))
        lines.append(program_line(0, channel_address(channel, 'ARM_HI'), regs['ARM_HI']))
        lines.append(program_line(0, channel_address(channel, 'CMD'), 1))
        if 'stop_at' in entry:
            stop = entry['stop_at']
            when = stop - MIN_ARM_AHEAD - 1000
            if when < entry['start_at']:
                raise ValueError(f'channel {channel}: stop too close to its start')
            lines.append(program_line(when, channel_address(channel, 'ARM_LO'), stop & MASK32))
            lines.append(program_line(when, channel_address(channel, 'ARM_HI'), (stop >> 32) & 0xFFFF))
            lines.append(program_line(when, channel_address(channel, 'CMD'), 2))
    if 'search' in case:
        lines += search_lines(case, sequences)
    return lines


# SEARCH AND HAND-OFF
# A channel entry with "start": "handoff" gets its set-up registers only; the
# search bank writes its start registers and command after a detection. The
# case's "search" entry names that channel, whose satellite it searches.

SEARCH_DEFAULTS = {'dwells': 1, 'bins': 5, 'doppler_centre': 0.0, 'code': 1, 'pair_shift': 7,
                   'handoff_delay': 131072, 'handoff': True}
HANDOFF_WRITTEN = {'ARM_LO', 'ARM_HI', 'CARR_BASE', 'CODE_BASE', 'SUB_BASE', 'START_CHIP',
                   'START_CFRAC', 'START_SUB', 'START_CARR'}


def handoff_channel_lines(case, entry, sequences, defaults):
    channel = entry['channel']
    regs = start_registers(case, dict(entry, start_at=MIN_ARM_AHEAD), sequences[channel]['secondary'],
                           defaults)
    return [program_line(0, channel_address(channel, name), value)
            for name, value in sorted(regs.items(), key=lambda item: CHANNEL_REGISTERS[item[0]])
            if name not in HANDOFF_WRITTEN]


def search_lines(case, sequences):
    from . import search
    setup = {**SEARCH_DEFAULTS, **case['search']}
    satellite = satellite_for(case, setup['channel'])
    length = satellite['code_len']
    width = CHIP_RATE / (2 * length)
    first = setup['doppler_centre'] - (setup['bins'] - 1) / 2 * width
    arm = setup['start_at']
    if arm < MIN_ARM_AHEAD:
        raise ValueError(f'search: start must be armed at least {MIN_ARM_AHEAD} samples ahead')
    threshold = int(setup['threshold'])
    regs = {
        'CODE_CFG': length | ((setup['dwells'] - 1) << 16) | (setup['pair_shift'] << 20)
                    | (setup['code'] << 24),
        'BINS': setup['bins'] - 1,
        'CARR_FIRST': word(first) & MASK32, 'CARR_STEP': word(width) & MASK32,
        'CODE_FIRST': word(CHIP_RATE + first * CHIP_RATE / CARRIER_FREQ) & MASK32,
        'CODE_STEP': word(width * CHIP_RATE / CARRIER_FREQ) & MASK32,
        'THRESH_LO': threshold & MASK32, 'THRESH_HI': (threshold >> 32) & 0xF,
        'HANDOFF': (0x100 if setup['handoff'] else 0) | setup['channel'],
        'HANDOFF_DELAY': setup['handoff_delay'],
        'ARM_LO': arm & MASK32, 'ARM_HI': (arm >> 32) & 0xFFFF,
    }
    lines = [program_line(0, search.SEARCH_CODE + number, value)
             for number, value in enumerate(code_words(sequences[setup['channel']]['codes']))]
    lines += [program_line(0, search.SEARCH_BLOCK + search.REGISTERS[name], value)
              for name, value in regs.items()]
    lines.append(program_line(0, search.SEARCH_BLOCK + search.REGISTERS['CONTROL'], search.CMD_START))
    return lines


# FULL-SCALE INPUT
# With the carrier index held at 10 and the subcarrier index at 0, code
# (15, 15) gives ya.re = +447 and code (0, 0) gives -447. Following the prompt
# chip of code 0 makes accumulator 0 grow by 447 on every sample.

FULL_SCALE_CARRIER = 10 << 26
FULL_SCALE_BYTES = (0xFF, 0x00)


def full_scale_samples(case, sequences):
    entry = case['channels'][0]
    satellite = satellite_for(case, entry['channel'])
    length = satellite['code_len']
    codes = sequences[entry['channel']]['codes']
    arm = entry['start_at']
    start_chip = entry['full_scale_chip']
    code_word_value = word(CHIP_RATE)

    counts = np.arange(case['samples'], dtype=np.int64)
    early_offset = counts - PROMPT_DELAY - arm
    chips = (start_chip + ((early_offset * code_word_value) >> 32)) % length
    prompt_bits = codes[0][chips]
    samples = np.where(prompt_bits == 0, FULL_SCALE_BYTES[0], FULL_SCALE_BYTES[1]).astype(np.uint8)
    samples[early_offset < 0] = FULL_SCALE_BYTES[0]
    return samples


def full_scale_program(case, sequences):
    entry = dict(case['channels'][0])
    lines = build_program(dict(case, channels=[]), sequences)
    channel = entry['channel']
    satellite = satellite_for(case, channel)
    for number, value in enumerate(code_words(sequences[channel]['codes'])):
        lines.append(program_line(0, CODE_MEMORY + CODE_WORDS_PER_CHANNEL * channel + number, value))
    regs = {
        'CODE_CFG': satellite['code_len'] | (int(entry.get('dump_shift', 15)) << 24),
        'CARR_BASE': 0, 'CODE_BASE': word(CHIP_RATE), 'SUB_BASE': 0,
        'START_CHIP': entry['full_scale_chip'], 'START_CFRAC': 0, 'START_SUB': 0,
        'START_CARR': FULL_SCALE_CARRIER,
        'GAIN_PLL_P': 0, 'GAIN_PLL_I': 0, 'GAIN_FLL': 0, 'GAIN_DLL': 0, 'GAIN_SLL': 0,
        'AID_CODE': 0, 'AID_SUB': 0, 'T_LOSS': 0, 'T_SUB': 0, 'T_CARR': 0,
        'SEC_CFG': 0,
        'ARM_LO': entry['start_at'] & MASK32, 'ARM_HI': (entry['start_at'] >> 32) & 0xFFFF,
        'CMD': 1,
    }
    for name, value in regs.items():
        lines.append(program_line(0, channel_address(channel, name), value))
    return lines


# CASE OUTPUT

def program_for(case):
    sequences = draw_sequences(case)
    if case.get('signal') == 'full_scale':
        return full_scale_program(case, sequences)
    return build_program(case, sequences)


def generate(case):
    sequences = draw_sequences(case)
    if case.get('signal') == 'full_scale':
        return full_scale_samples(case, sequences), full_scale_program(case, sequences)
    return make_samples(case, sequences), build_program(case, sequences)


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    samples, program = generate(case)
    samples.tofile(os.path.join(directory, 'samples.bin'))
    with open(os.path.join(directory, 'program.txt'), 'w') as handle:
        handle.write('\n'.join(program) + '\n')
    return samples, program


# CASE DEFINITIONS

def _satellite(rng, channel, **fields):
    satellite = {
        'channel': channel, 'code_len': 10230, 'cn0_dbhz': round(float(rng.uniform(42, 50)), 1),
        'doppler_hz': round(float(rng.uniform(-4000, 4000)), 1), 'doppler_rate_hz_s': 0.0,
        'code_delay_chips': round(float(rng.uniform(0, 10230)), 3), 'sub_delay_ns': 0.0,
        'carrier_phase_cycles': round(float(rng.uniform(0, 1)), 4),
        'sec_len_a': 0, 'sec_len_b': 0, 'data_sec_len': [0, 0],
    }
    satellite.update(fields)
    return satellite


def _channel(channel, start_at, **fields):
    entry = {'channel': channel, 'start_at': start_at,
             'init': {'code_delay_err_chips': 0.0, 'doppler_err_hz': 0.0, 'sub_err_ns': 0.0}}
    entry.update(fields)
    return entry


def standard_cases():
    rng = np.random.default_rng(20240)
    cases = {}

    # Smoke delays put each channel's first code epoch 3000 samples after its
    # start, so that every channel delivers a full dump within 2 ms.
    cases['smoke'] = {
        'name': 'smoke', 'seed': 101, 'samples': 241000, 'tic_period': DEFAULT_TIC, 'noise_sigma': 4.0,
        'satellites': [_satellite(rng, channel, cn0_dbhz=50.0,
                                  code_delay_chips=round((73000 + 1000 * channel) * CHIP_RATE / SAMPLE_RATE
                                                         % 10230, 3))
                       for channel in range(4)],
        'pulses': [], 'clock_stops': [],
        'channels': [_channel(channel, 70000 + 1000 * channel,
                              init={'code_delay_err_chips': round(0.1 * channel, 3), 'doppler_err_hz': 20.0 * channel,
                                    'sub_err_ns': 0.0})
                     for channel in range(4)],
    }

    cases['doppler_ramp'] = {
        'name': 'doppler_ramp', 'seed': 102, 'samples': 1200000, 'tic_period': DEFAULT_TIC,
        'noise_sigma': 4.0,
        'satellites': [_satellite(rng, channel, doppler_rate_hz_s=round(float(rng.uniform(-60, 60)), 1))
                       for channel in range(24)],
        'pulses': [], 'clock_stops': [],
        'channels': [_channel(channel, 70000 + 2500 * channel,
                              init={'code_delay_err_chips': round(float(rng.uniform(-0.2, 0.2)), 3),
                                    'doppler_err_hz': round(float(rng.uniform(-50, 50)), 1),
                                    'sub_err_ns': 0.0})
                     for channel in range(24)],
    }

    cases['secondary'] = {
        'name': 'secondary', 'seed': 103, 'samples': 36000000, 'tic_period': DEFAULT_TIC,
        'noise_sigma': 4.0,
        'satellites': [_satellite(rng, channel, cn0_dbhz=48.0, sec_len_a=100, sec_len_b=100,
                                  data_sec_len=[20, 4], data_symbols=True,
                                  doppler_rate_hz_s=round(float(rng.uniform(-5, 5)), 1))
                       for channel in range(4)],
        'pulses': [], 'clock_stops': [],
        'channels': [_channel(channel, 70000 + 5000 * channel,
                              init={'code_delay_err_chips': 0.05, 'doppler_err_hz': 10.0, 'sub_err_ns': 2.0})
                     for channel in range(4)],
    }

    cases['code_limit'] = {
        'name': 'code_limit', 'seed': 104, 'samples': 600000, 'tic_period': DEFAULT_TIC,
        'noise_sigma': 4.0,
        'satellites': [_satellite(rng, channel, code_len=MAX_CODE, cn0_dbhz=50.0,
                                  code_delay_chips=round(float(rng.uniform(0, MAX_CODE)), 3))
                       for channel in range(4)],
        'pulses': [], 'clock_stops': [],
        'channels': [_channel(channel, 70000 + 3000 * channel) for channel in range(4)],
    }

    cases['full_scale'] = {
        'name': 'full_scale', 'seed': 105, 'samples': 480000, 'tic_period': DEFAULT_TIC,
        'noise_sigma': 4.0, 'signal': 'full_scale',
        'satellites': [_satellite(rng, 0, code_len=MAX_CODE)],
        'pulses': [], 'clock_stops': [],
        'channels': [_channel(0, 70000, full_scale_chip=MAX_CODE - 300, dump_shift=15)],
    }

    cases['pulses'] = {
        'name': 'pulses', 'seed': 106, 'samples': 360000, 'tic_period': DEFAULT_TIC, 'noise_sigma': 4.0,
        'satellites': [_satellite(rng, channel, cn0_dbhz=50.0) for channel in range(4)],
        'pulses': [{'start': 100000 + 30000 * number, 'length': 200 + 300 * number, 'amplitude': 60.0}
                   for number in range(6)],
        'blanker': {'enable': 1, 'threshold': 15, 'pre': 8, 'post': 32, 'window': 60000},
        'clock_stops': [],
        'channels': [_channel(channel, 70000 + 1000 * channel) for channel in range(4)],
    }

    cases['clock_stop'] = {
        'name': 'clock_stop', 'seed': 107, 'samples': 1200000, 'tic_period': DEFAULT_TIC,
        'noise_sigma': 4.0,
        'satellites': [_satellite(rng, channel, cn0_dbhz=50.0) for channel in range(4)],
        'pulses': [],
        'clock_stops': [{'at': 400000, 'length_samples': 1200},
                        {'at': 700000, 'length_samples': 60000, 'held_samples': 480},
                        {'at': 959900, 'length_samples': 250}],
        'channels': [_channel(channel, 70000 + 1000 * channel) for channel in range(4)],
    }
    return cases


def case_text(case):
    # one line per satellite, channel, pulse and stop
    lines = []
    for key, value in case.items():
        if isinstance(value, list):
            items = [f'    {json.dumps(item)}' for item in value]
            body = '[\n' + ',\n'.join(items) + '\n  ]' if items else '[]'
            lines.append(f'  {json.dumps(key)}: {body}')
        else:
            lines.append(f'  {json.dumps(key)}: {json.dumps(value)}')
    return '{\n' + ',\n'.join(lines) + '\n}\n'


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    for name, case in standard_cases().items():
        with open(os.path.join(directory, f'{name}.json'), 'w') as handle:
            handle.write(case_text(case))


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model.gen')
    parser.add_argument('case', nargs='?')
    parser.add_argument('--out')
    parser.add_argument('--write-cases', metavar='DIR')
    args = parser.parse_args(argv)
    if args.write_cases:
        write_cases(args.write_cases)
    if args.case:
        if not args.out:
            parser.error('--out is needed with a case')
        write_case(load_case(args.case), args.out)
    if not args.case and not args.write_cases:
        parser.error('nothing to do')


if __name__ == '__main__':
    main()

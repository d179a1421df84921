import math

import numpy as np
import pytest

from model import search
from model.engine import CHANNEL_BLOCK, CHANNEL_REGISTERS, run_case

FS = 120e6
CHIP_RATE = 10.23e6
CARRIER = 1191.795e6
MASK32 = (1 << 32) - 1


def word(frequency):
    return int(round(frequency / FS * 2 ** 32)) & MASK32


# SIZES AND SWEEP TIME

def test_parallelism_from_budget():
    parallel = search.parallel_hypotheses()
    assert parallel['fixed_sites'] == 1900
    assert parallel['lane_sites'] == 110
    assert parallel['lanes'] == search.LANES == 19
    assert parallel['hypotheses'] == search.HYPOTHESES == 190


@pytest.mark.parametrize('length, dwells, bins, rounds, seconds', [
    (10230, 1, 17, 108, 1.853), (10230, 10, 17, 108, 18.38),
    (16384, 1, 27, 173, 7.524), (16384, 10, 27, 173, 74.85)])
def test_sweep_time(length, dwells, bins, rounds, seconds):
    assert search.bin_count(length) == bins
    assert search.rounds(length) == rounds
    assert search.sweep_time(length, dwells, bins) == pytest.approx(seconds, abs=0.01)


# FRONT END

def test_requantize_levels():
    pairs = np.array([-10 ** 6, -513, -512, -129, -128, -1, 0, 127, 128, 511, 512, 10 ** 6])
    assert list(search.requantize(pairs, 7)) == [-7, -7, -7, -3, -1, -1, 1, 1, 3, 7, 7, 7]


def test_subcarrier_follows_code_phase():
    # 1.5 subcarrier cycles per chip, never reset at a code epoch
    rng = np.random.default_rng(3)
    w_code = word(CHIP_RATE)
    count = 5000
    ci = rng.integers(0, 16, count).astype(np.uint8)
    cq = rng.integers(0, 16, count).astype(np.uint8)
    rows, half = search.products(ci, cq, 0, w_code)
    n = np.arange(count)
    chips = n * w_code / 2 ** 32
    assert np.array_equal(half, np.floor(2 * chips + 1e-12).astype(np.int64))
    psi = np.mod(1.5 * chips, 1.0)
    index = np.floor(psi * 8 + 1e-9).astype(np.int64) % 8
    # with carrier word 0 the carrier index stays 0
    cos_t, sin_t = round(31 * math.cos(math.pi / 64)), round(31 * math.sin(math.pi / 64))
    bi = ((2 * ci.astype(np.int64) - 15) * cos_t + (2 * cq.astype(np.int64) - 15) * sin_t + 4) >> 3
    sub_c = np.array([5, 2, -2, -5, -5, -2, 2, 5])[index]
    assert np.array_equal(rows[0], bi * sub_c)


def test_round_powers_follow_the_formula():
    rng = np.random.default_rng(5)
    length, dwells, base = 70, 2, 6
    levels = 2 * rng.integers(-4, 4, (4, base + 2 * dwells * length + search.HYPOTHESES + 4)) + 1
    chips = rng.integers(0, 2, length)
    signs = 1 - 2 * chips
    power = search.round_powers(levels, base, signs, dwells)
    for i in (0, 1, 2, 37, 188, 189):
        total = 0
        for d in range(dwells):
            sums = [sum(int(signs[j]) * int(levels[row, base + i + 2 * (d * length + j)])
                        for j in range(length)) for row in range(4)]
            total += sum(value * value for value in sums) >> 4
        assert power[i] == total


# SWEEP, DETECTION AND HAND-OFF

def signal(length, delay, doppler, cn0, count, seed, count0=0):
    rng = np.random.default_rng(seed)
    codes = rng.integers(0, 2, (4, length)).astype(np.uint8)
    t = (np.arange(count) + count0) / FS
    phase = CHIP_RATE * (t + doppler * t / CARRIER) - delay
    chip = np.floor(phase).astype(np.int64) % length
    sign = 1 - 2 * codes[:, chip].astype(np.float64)
    sub = np.exp(2j * np.pi * 1.5 * phase)
    amplitude = math.sqrt(10 ** (cn0 / 10) * 2 * 16.0 / FS / 4)
    values = amplitude * np.exp(2j * np.pi * doppler * t) * (
        (sign[0] + 1j * sign[1]) * np.conj(sub) + (sign[2] + 1j * sign[3]) * sub)
    values += 4.0 * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    ci = np.clip(np.floor((values.real + 16) / 2), 0, 15).astype(np.uint8)
    cq = np.clip(np.floor((values.imag + 16) / 2), 0, 15).astype(np.uint8)
    return codes, ci, cq


def sweep_settings(length, bins, threshold, arm, dwells=2):
    width = CHIP_RATE / (2 * length)
    first = -(bins - 1) / 2 * width
    return {'arm': arm, 'code_len': length, 'dwells': dwells, 'pair_shift': 7, 'code': 1,
            'bins': bins, 'carr_first': word(first), 'carr_step': word(width),
            'code_first': word(CHIP_RATE + first * CHIP_RATE / CARRIER),
            'code_step': word(width * CHIP_RATE / CARRIER), 'threshold': threshold,
            'handoff_channel': 5, 'handoff_enable': True, 'handoff_delay': 131072}


def test_detection_and_handoff_close_to_the_signal():
    length, delay = 512, 211.4
    codes, ci, cq = signal(length, delay, 0.0, 70.0, 200_000, seed=8)
    settings = sweep_settings(length, 3, 20_000, arm=500)
    result = search.run_sweep(ci, cq, 0, settings, codes[1])
    assert result['state'] == search.DETECTED
    detection = result['detection']
    # the first bin passing the threshold wins, which may be a neighbour
    assert detection['bin'] in (0, 1, 2)
    # the hypothesis says a code epoch starts at the detection's start count
    phase = (CHIP_RATE * detection['start'] / FS - delay) % length
    assert min(phase, length - phase) < 0.3
    values = search.handoff(detection, settings)
    arm = values['ARM_LO'] | (values['ARM_HI'] << 32)
    assert arm == detection['end'] + 131072
    early = (CHIP_RATE * (arm + 4) / FS - delay) % length
    start = values['START_CHIP'] + values['START_CFRAC'] / 2 ** 32
    # half a half chip, the start sample and a neighbour bin's code Doppler
    assert abs((start - early + length / 2) % length - length / 2) < 0.5
    prompt = (CHIP_RATE * arm / FS - delay) % length
    sub = (1.5 * prompt) % 1.0
    assert abs((values['START_SUB'] / 2 ** 32 - sub + 0.5) % 1.0 - 0.5) < 0.45


def test_noise_only_sweep_reports_its_peak():
    codes, ci, cq = signal(256, 0.0, 0.0, -50.0, 120_000, seed=9)
    settings = sweep_settings(256, 3, 1 << 35, arm=100)
    result = search.run_sweep(ci, cq, 0, settings, codes[1])
    assert result['state'] == search.DONE and result['detection'] is None
    rounds = result['rounds']
    assert len(rounds) == 3 * search.rounds(256)
    best = max(rounds, key=lambda entry: entry['power'])
    assert result['peak']['power'] == best['power']


def test_handoff_arithmetic():
    rng = np.random.default_rng(11)
    for _ in range(200):
        length = int(rng.integers(64, 16385))
        w_code = int(rng.integers(1 << 24, search.CODE_WORD_MAX + 1))
        w_carr = int(rng.integers(0, 1 << 32))
        start = int(rng.integers(0, 1 << 47))
        end = start + int(rng.integers(1000, 1 << 25))
        delay = int(rng.integers(1 << 14, 1 << 30))
        detection = {'start': start, 'end': end, 'w_carr': w_carr, 'w_code': w_code}
        values = search.handoff(detection, {'code_len': length, 'handoff_delay': delay})
        delta = end + delay - start
        prompt = (w_code * delta) % (length << 32)
        early = (values['START_CHIP'] << 32) | values['START_CFRAC']
        assert values['START_CHIP'] < length
        assert early == (prompt + 4 * w_code) % (length << 32)
        assert values['START_CARR'] == (w_carr * delta) & MASK32
        assert values['SUB_BASE'] == (w_code + (w_code >> 1)) & MASK32


# REGISTERS

def test_register_writes_and_states():
    unit = search.Search()
    base = search.SEARCH_BLOCK
    unit.write(0, base + search.REGISTERS['CODE_CFG'], 0xFFFF_FFFF)
    assert unit.regs['CODE_CFG'] == 0x03FF7FFF
    unit.write(0, base + search.REGISTERS['HANDOFF'], 0xFFFF_FFFF)
    assert unit.regs['HANDOFF'] == 0x11F
    unit.write(0, base + search.REGISTERS['ARM_LO'], 1000)
    unit.write(900, base, search.CMD_START)
    assert unit.sequence == 1 and unit.settings['arm'] == 1000
    assert unit.settings['dwells'] == 16 and unit.settings['code'] == 3
    missed = search.Search()
    missed.write(0, base + search.REGISTERS['ARM_LO'], 50)
    missed.write(60, base + search.REGISTERS['CODE_CFG'], 256 | (7 << 20))
    missed.write(60, base, search.CMD_START)
    assert missed.run(np.zeros(10, np.uint8), np.zeros(10, np.uint8), 0)['state'] == search.MISSED
    short = {'arm': 0, 'code_len': 40, 'dwells': 1}
    assert search.run_sweep(np.zeros(10, np.uint8), np.zeros(10, np.uint8), 0, short,
                            np.zeros(40))['state'] == search.ERROR


def test_sample_domain_reset_keeps_the_sequence():
    unit = search.Search()
    base = search.SEARCH_BLOCK
    unit.write(0, base + search.REGISTERS['ARM_LO'], 100_000)
    unit.write(0, base + search.REGISTERS['CODE_CFG'], 256 | (7 << 20))
    unit.write(10, base, search.CMD_START)
    unit.write(20, base, search.CMD_STOP)
    unit.write(30, base, search.CMD_START)
    assert unit.reset_sample_domain() == {'STATE': search.IDLE, 'SEQUENCE': 2}
    assert unit.settings is None
    assert unit.run(np.zeros(10, np.uint8), np.zeros(10, np.uint8), 0) is None

    # registers kept, the next start has the next number
    unit.write(40, base, search.CMD_START)
    assert unit.sequence == 3 and unit.settings['arm'] == 100_000 and unit.settings['code_len'] == 256


def test_register_domain_reset_keeps_the_sequence():
    unit = search.Search()
    base = search.SEARCH_BLOCK
    unit.write(0, base + search.REGISTERS['ARM_LO'], 100_000)
    unit.write(0, base + search.REGISTERS['CODE_CFG'], 256 | (7 << 20))
    unit.write(0, base + search.REGISTERS['HANDOFF'], 0x107)
    unit.write(10, base, search.CMD_START)
    unit.reset_register_domain()
    assert unit.sequence == 1 and unit.regs == search.RESET_VALUES
    assert unit.settings['arm'] == 100_000 and not unit.settings['handoff_enable']

    # the next start is numbered on and takes the reset values
    unit.write(20, base, search.CMD_START)
    assert unit.sequence == 2 and unit.settings['arm'] == 0 and unit.settings['code_len'] == 0


def test_engine_arms_the_handoff_start():
    length = 256
    codes, ci, cq = signal(length, 77.7, 0.0, 72.0, 400_000, seed=12)
    settings = sweep_settings(length, 3, 20_000, arm=1 << 16)
    program = []
    for w in range(length // 8):
        value = 0
        for j in range(8):
            for m in range(4):
                value |= int(codes[m, 8 * w + j]) << (4 * j + m)
        program.append(f'W 0 {search.SEARCH_CODE + w:x} {value:x}')
        program.append(f'W 0 {0x10000 + 2048 * 5 + w:x} {value:x}')
    registers = {
        'ARM_LO': settings['arm'], 'CODE_CFG': length | (1 << 16) | (7 << 20) | (1 << 24), 'BINS': 2,
        'CARR_FIRST': settings['carr_first'], 'CARR_STEP': settings['carr_step'],
        'CODE_FIRST': settings['code_first'], 'CODE_STEP': settings['code_step'],
        'THRESH_LO': settings['threshold'], 'HANDOFF': 0x105,
    }
    for name, value in registers.items():
        program.append(f'W 10 {search.SEARCH_BLOCK + search.REGISTERS[name]:x} {value:x}')
    program.append(f'W 10 {CHANNEL_BLOCK + 64 * 5 + CHANNEL_REGISTERS["CODE_CFG"]:x} {length | (4 << 24):x}')
    program.append(f'W 20 {search.SEARCH_BLOCK:x} 1')
    case = {'seed': 1, 'samples': len(ci), 'satellites': [], 'channels': []}
    samples = ((cq.astype(np.uint8) << 4) | ci).astype(np.uint8)
    result = run_case(case, samples, program)
    assert result['search']['STATE'] == search.DETECTED
    arm = result['search']['DET_END_LO'] + 131072
    records = result[5]
    assert records, 'the handed-off channel wrote no record'
    # the first dump ends at a code epoch of the signal, less than two
    # periods after the armed start
    first_count = records[0][1] | ((records[0][2] & 0xFFFF) << 32)
    assert arm < first_count <= arm + 2 * search.first_sample(2 * length, settings['code_first']) + 8
    phase = (CHIP_RATE * first_count / FS - 77.7) % length
    assert min(phase, length - phase) < 0.35


def test_generated_case_with_search_and_handoff():
    from model import gen
    case = gen.normalize({
        'name': 'search_handoff', 'seed': 21, 'samples': 420_000,
        'satellites': [{'channel': 3, 'code_len': 1024, 'cn0_dbhz': 60.0, 'doppler_hz': 300.0,
                        'code_delay_chips': 500.3}],
        'channels': [{'channel': 3, 'start': 'handoff', 'epochs': 10}],
        'search': {'channel': 3, 'start_at': 70_000, 'bins': 3, 'threshold': 15_000},
    })
    samples, program = gen.generate(case)
    result = run_case(case, samples, program)
    report = result['search']
    assert report['STATE'] == search.DETECTED and report['DET_BIN'] in (0, 1)
    arm = (report['DET_END_LO'] | (report['DET_END_HI'] << 32)) + 131072
    assert result[3], 'the handed-off channel wrote no record'
    first = result[3][0][1] | ((result[3][0][2] & 0xFFFF) << 32)
    assert arm < first


def test_handoff_reaches_carrier_lock():
    # 60 dB-Hz with the signal 40 Hz from the centre bin, whose neighbours
    # stay below the threshold; the channel starts with the pull-in gains.
    from model import gen, loop
    case = gen.normalize({
        'name': 'handoff_lock', 'seed': 31, 'samples': 18_000_000,
        'satellites': [{'channel': 3, 'code_len': 1024, 'cn0_dbhz': 60.0, 'doppler_hz': 40.0,
                        'code_delay_chips': 500.3}],
        'channels': [{'channel': 3, 'start': 'handoff', 'epochs': 10, 'gains': loop.PULL_IN_GAINS}],
        'search': {'channel': 3, 'start_at': 70_000, 'bins': 3, 'dwells': 4, 'threshold': 80_000},
    })
    samples, program = gen.generate(case)
    result = run_case(case, samples, program)
    assert result['search']['STATE'] == search.DETECTED and result['search']['DET_BIN'] == 1
    dumps = [words for words in result[3] if words[0] >> 28 == 1]
    flags = [words[0] & 0xFF for words in dumps]
    assert all(flag & 3 == 3 for flag in flags), 'code or subcarrier lock lost'
    assert sum(1 for flag in flags[-20:] if flag & 4) >= 18, 'no carrier lock at the end'

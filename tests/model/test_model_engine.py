import numpy as np
import pytest

import spec_reference as ref
from spec_reference import MASK32
from model.engine import Engine, parse_program, run_case

TIC_PERIOD = 1000
TOTAL = 140_000
ARM_AHEAD = 1 << 16

CHANNELS = {
    0: dict(length=200, w_code=0xE000_0000, w_carr=0x0345_6789, w_sub=-0x1234_5678, chip=0,
            cfrac=0, sub_phase=0x4000_0000, carr_phase=0x8000_0000, arm=70_538, stop=None),
    1: dict(length=150, w_code=0xD555_5555, w_carr=-0x0111_1111, w_sub=0x2222_2222, chip=140,
            cfrac=0x7000_0000, sub_phase=0, carr_phase=0x1234_5678, arm=70_517, stop=137_003),
}

# TWO-CHIP SECONDARY CODES
# A secondary code 0 1 has a transition at every index, so no dump ever
# singles one out: the channel never synchronizes and never takes a
# half-cycle step, and with zero gains every update repeats the base words.
SEC_CHIPS = 0b10


def channel_address(channel, offset):
    return 0x1000 + 64 * channel + offset


def code_words(codes):
    length = codes.shape[1]
    out = []
    for w in range((length + 7) // 8):
        word = 0
        for j in range(8):
            chip = 8 * w + j
            if chip < length:
                for m in range(4):
                    word |= int(codes[m, chip]) << (4 * j + m)
        out.append(word)
    return out


def build_program(codes):
    lines = []
    for channel, setup in CHANNELS.items():
        for w, word in enumerate(code_words(codes[channel])):
            lines.append(f'W 0 {0x10000 + 2048 * channel + w:x} {word:x}')
        registers = {
            0x03: setup['length'], 0x04: setup['w_carr'] & MASK32, 0x05: setup['w_code'],
            0x06: setup['w_sub'] & MASK32, 0x07: setup['chip'], 0x08: setup['cfrac'],
            0x09: setup['sub_phase'], 0x0A: setup['carr_phase'], 0x12: 0, 0x13: 0, 0x14: 0,
            0x15: 2 | (2 << 8), 0x16: SEC_CHIPS, 0x1A: SEC_CHIPS,
            0x01: setup['arm'] & MASK32, 0x02: setup['arm'] >> 32,
        }
        for offset, value in registers.items():
            lines.append(f'W 10 {channel_address(channel, offset):x} {value:x}')
        lines.append(f'W 20 {channel_address(channel, 0):x} 1')
        assert setup['arm'] - 20 >= ARM_AHEAD
        if setup['stop'] is not None:
            # start registers refuse writes until the run begins at the first frame
            write_at = setup['arm'] - setup['arm'] % TIC_PERIOD + TIC_PERIOD + 100
            assert setup['stop'] - write_at >= ARM_AHEAD
            lines.append(f'W {write_at} {channel_address(channel, 1):x} {setup["stop"]:x}')
            lines.append(f'W {write_at} {channel_address(channel, 2):x} 0')
            lines.append(f'W {write_at} {channel_address(channel, 0):x} 2')
    return lines


def case_dict():
    return {'name': 'engine_unit', 'seed': 1, 'samples': TOTAL, 'tic_period': TIC_PERIOD,
            'noise_sigma': 3.0, 'satellites': [], 'pulses': [], 'clock_stops': [], 'channels': []}


def predicted_boundaries(setup, end):
    boundaries = []
    steps = 0
    chip, cfrac = setup['chip'], setup['cfrac']
    while True:
        steps_to_wrap = -(-(((setup['length'] - chip) << 32) - cfrac) // setup['w_code'])
        first_zero = setup['arm'] + steps + steps_to_wrap
        boundary = first_zero + 4
        if boundary >= end:
            return boundaries
        boundaries.append(boundary)
        total = cfrac + steps_to_wrap * setup['w_code']
        cfrac = total & MASK32
        chip = 0
        steps += steps_to_wrap


@pytest.fixture(scope='module')
def engine_run():
    rng = np.random.default_rng(2718)
    codes = {channel: rng.integers(0, 2, size=(4, setup['length']), dtype=np.uint8)
             for channel, setup in CHANNELS.items()}
    ci = rng.integers(0, 16, TOTAL, dtype=np.uint8)
    cq = rng.integers(0, 16, TOTAL, dtype=np.uint8)
    samples = (cq << 4) | ci
    result = run_case(case_dict(), samples, build_program(codes))
    return codes, ci, cq, result


def parse_header(word):
    return {'type': word >> 28, 'channel': (word >> 23) & 0x1F, 'length': (word >> 16) & 0x7F,
            'index': (word >> 8) & 0xFF, 'flags': word & 0xFF}


def record_count(record):
    return record[1] | ((record[2] & 0xFFFF) << 32)


def test_engine_record_counts_and_indices(engine_run):
    _, _, _, result = engine_run
    for channel, setup in CHANNELS.items():
        end = setup['stop'] if setup['stop'] is not None else TOTAL
        boundaries = predicted_boundaries(setup, end)
        records = [[int(w) & MASK32 for w in record] for record in result[channel]]
        dump_records = [r for r in records if parse_header(r[0])['type'] == 1]
        tic_records = [r for r in records if parse_header(r[0])['type'] == 2]
        assert len(dump_records) + len(tic_records) == len(records)

        # dump 0 is never reported, the first record is dump 1
        assert [record_count(r) for r in dump_records] == boundaries[1:]
        assert [parse_header(r[0])['index'] for r in dump_records] == \
            [k & 0xFF for k in range(1, len(boundaries))]
        assert all(len(r) == 11 and parse_header(r[0])['length'] == 11 for r in dump_records)

        tic_counts = [t for t in range(0, TOTAL, TIC_PERIOD) if setup['arm'] <= t < end]
        assert [record_count(r) for r in tic_records] == tic_counts
        for record in tic_records:
            t = record_count(record)
            holding = sum(1 for b in boundaries if b <= t)
            assert parse_header(record[0])['index'] == holding & 0xFF
            assert len(record) == 8
        assert all(parse_header(r[0])['channel'] == channel for r in records)
    # channel 0 is armed so that dump 1 ends on a TIC sample
    assert predicted_boundaries(CHANNELS[0], TOTAL)[1] % TIC_PERIOD == 0


def test_engine_records_match_reference_pipeline(engine_run):
    codes, ci, cq, result = engine_run
    for channel, setup in CHANNELS.items():
        regs = {'CODE_CFG': setup['length'], 'CARR_BASE': setup['w_carr'] & MASK32,
                'CODE_BASE': setup['w_code'], 'SUB_BASE': setup['w_sub'] & MASK32,
                'START_CHIP': setup['chip'], 'START_CFRAC': setup['cfrac'],
                'START_SUB': setup['sub_phase'], 'START_CARR': setup['carr_phase'],
                'SEC_CFG': 2 | (2 << 8), 'SEC_A0': SEC_CHIPS, 'SEC_B0': SEC_CHIPS,
                'ARM_LO': setup['arm']}
        loop = ref.ReferenceLoop(channel, regs)
        message = loop.start()
        hardware = ref.ReferenceChannel(codes[channel], channel)
        hardware.start(**message)
        if setup['stop'] is not None:
            first = hardware.run(ci[:setup['arm'] + 11], cq[:setup['arm'] + 11], 0, TIC_PERIOD)
            hardware.stop(setup['stop'])
            frames = first + hardware.run(ci[setup['arm'] + 11:], cq[setup['arm'] + 11:],
                                          setup['arm'] + 11, TIC_PERIOD)
        else:
            frames = hardware.run(ci, cq, 0, TIC_PERIOD)
        expected = []
        for frame in frames:
            if frame['type'] == 'dump':
                record, update = loop.process_dump(frame)
                assert update['w_carr'] == setup['w_carr'] & MASK32 and update['dtheta'] == 0
            else:
                record = loop.tic_record(frame)
            expected.append(record)
        got = [[int(w) & MASK32 for w in record] for record in result[channel]]
        assert len(got) == len(expected)
        for position, (g, e) in enumerate(zip(got, expected)):
            assert g == e, (channel, position)


def test_engine_markers(engine_run):
    _, _, _, result = engine_run
    markers = [[int(w) & MASK32 for w in m] for m in result['markers']]
    expected_counts = list(range(0, TOTAL, TIC_PERIOD))
    assert [m[1] | ((m[2] & 0xFFFF) << 32) for m in markers] == expected_counts
    assert all(len(m) == 3 and m[0] >> 16 == 0x3003 and m[2] >> 16 == 0 for m in markers)


def test_engine_stream_epochs(engine_run):
    # every record sits in the epoch of the last marker before it; a dump
    # whose boundary is the TIC sample belongs to the epoch before
    _, _, _, result = engine_run
    epoch = None
    seen_markers = 0
    for channel, record in result['stream']:
        words = [int(w) & MASK32 for w in record]
        if channel is None:
            epoch = record_count(words)
            seen_markers += 1
            continue
        count = record_count(words)
        kind = parse_header(words[0])['type']
        expected = (count // TIC_PERIOD) * TIC_PERIOD if kind == 2 else \
            ((count - 1) // TIC_PERIOD) * TIC_PERIOD
        assert epoch == expected, (channel, kind, count)
    assert seen_markers == TOTAL // TIC_PERIOD


def test_state_clears_running_and_lock_when_the_stop_takes_effect():
    rng = np.random.default_rng(2718)
    codes = {channel: rng.integers(0, 2, size=(4, setup['length']), dtype=np.uint8)
             for channel, setup in CHANNELS.items()}
    samples = rng.integers(0, 256, TOTAL, dtype=np.uint8)
    ci, cq = samples & 15, samples >> 4
    writes, _ = parse_program(build_program(codes))
    engine = Engine(TIC_PERIOD)
    stop = CHANNELS[1]['stop']
    cursor = engine.run(ci[:stop], cq[:stop], 0, writes)
    before = engine.registers(1)['STATE']
    assert before & 0x3F == 0x03
    engine.run(ci[stop:], cq[stop:], stop, writes, cursor)

    after = engine.registers(1)['STATE']
    assert after == before & ~0x3F
    assert engine.registers(0)['STATE'] & 0x3F == 0x03

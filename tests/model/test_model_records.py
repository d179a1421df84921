import numpy as np
import pytest

import spec_reference as ref
from spec_reference import MASK32, signed
from model import records


def random_dump(rng):
    return {'type': 'dump', 'channel': int(rng.integers(0, 24)), 'index': int(rng.integers(0, 256)),
            'count': int(rng.integers(0, 1 << 48)),
            'acc': [int(v) for v in rng.integers(-(1 << 27), 1 << 27, 16)], 'overrun': False}


def random_tic(rng):
    return {'type': 'tic', 'channel': int(rng.integers(0, 24)), 'index': int(rng.integers(0, 256)),
            'count': int(rng.integers(0, 1 << 48)), 'chip': int(rng.integers(0, 16384)),
            'cfrac': int(rng.integers(0, 1 << 32)), 'sub_phase': int(rng.integers(0, 1 << 32)),
            'sub_cycles': int(rng.integers(-(1 << 31), 1 << 31)),
            'carr_phase': int(rng.integers(0, 1 << 32)),
            'carr_cycles': int(rng.integers(-(1 << 31), 1 << 31)), 'overrun': False}


def words(values):
    return [int(v) for v in values]


# LAYOUTS

def test_dump_record_hand_example():
    frame = {'type': 'dump', 'channel': 23, 'index': 0x1AB & 0xFF, 'count': 0x1234_89AB_CDEF,
             'acc': [-1, 2, -3, 4, 5, -6, 7, -(1 << 27)] + [99] * 8, 'overrun': False}
    out = words(records.dump_record(frame, 0x5B, 17, 0xFF))
    assert out == [0x1000_0000 | (23 << 23) | (11 << 16) | (0xAB << 8) | 0x5B,
                   0x89AB_CDEF,
                   0xFF11_1234,
                   0xFFFF_FFFF, 2, 0xFFFF_FFFD, 4, 5, 0xFFFF_FFFA, 7, 0xF800_0000]
    assert out[0] == 0x1B8B_AB5B


def test_tic_record_hand_example():
    frame = {'type': 'tic', 'channel': 5, 'index': 3, 'count': 0xBEEF_0000_0001, 'chip': 16383,
             'cfrac': 0x8000_0001, 'sub_phase': 7, 'sub_cycles': -2, 'carr_phase': 0xFFFF_FFFF,
             'carr_cycles': 1 << 20, 'overrun': False}
    out = words(records.tic_record(frame, 0x07))
    assert out == [0x2000_0000 | (5 << 23) | (8 << 16) | (3 << 8) | 0x07,
                   0x0000_0001,
                   (16383 << 16) | 0xBEEF,
                   0x8000_0001, 7, 0xFFFF_FFFE, 0xFFFF_FFFF, 1 << 20]


def test_marker_record_layout():
    out = words(records.marker_record(0x0102_0304_0506, 0x1_2345))
    assert len(out) == 3
    assert out[0] >> 16 == 0x3003
    assert out[1] == 0x0304_0506
    assert out[2] == (0x2345 << 16) | 0x0102


@pytest.mark.parametrize('seed', range(5))
def test_dump_record_random(seed):
    rng = np.random.default_rng(seed)
    for _ in range(50):
        frame = random_dump(rng)
        flags = int(rng.integers(0, 128))
        sec_a, sec_b = int(rng.integers(0, 100)), int(rng.choice([0xFF, int(rng.integers(0, 100))]))
        expected = ref.dump_record(frame['channel'], frame['index'], frame['count'], frame['acc'],
                                   flags, sec_a, sec_b)
        assert words(records.dump_record(frame, flags, sec_a, sec_b)) == expected


@pytest.mark.parametrize('seed', range(5))
def test_tic_record_random(seed):
    rng = np.random.default_rng(100 + seed)
    for _ in range(50):
        frame = random_tic(rng)
        flags = int(rng.integers(0, 128))
        expected = ref.tic_record(frame['channel'], frame['index'], frame['count'], frame['chip'],
                                  frame['cfrac'], frame['sub_phase'], frame['sub_cycles'],
                                  frame['carr_phase'], frame['carr_cycles'], flags)
        assert words(records.tic_record(frame, flags)) == expected


def test_header_fields_decode():
    rng = np.random.default_rng(77)
    for _ in range(100):
        frame = random_dump(rng)
        flags = int(rng.integers(0, 128))
        header = words(records.dump_record(frame, flags, 0xFF, 0xFF))[0]
        assert header >> 28 == 1
        assert (header >> 23) & 0x1F == frame['channel']
        assert (header >> 16) & 0x7F == 11
        assert (header >> 8) & 0xFF == frame['index'] & 0xFF
        assert header & 0xFF == flags
        tic = random_tic(rng)
        header = words(records.tic_record(tic, flags))[0]
        assert (header >> 28, (header >> 23) & 0x1F, (header >> 16) & 0x7F) == (2, tic['channel'], 8)


# ROUND TRIP

def test_parse_round_trip():
    rng = np.random.default_rng(5)
    stream, expected = [], []
    for _ in range(40):
        kind = int(rng.integers(0, 3))
        if kind == 0:
            frame = random_dump(rng)
            flags, sec_a, sec_b = int(rng.integers(0, 128)), int(rng.integers(0, 100)), 0xFF
            stream += words(records.dump_record(frame, flags, sec_a, sec_b))
            expected.append(dict(type='dump', channel=frame['channel'], index=frame['index'],
                                 flags=flags, count=frame['count'], sec_a=sec_a, sec_b=sec_b,
                                 prompts=frame['acc'][:8]))
        elif kind == 1:
            frame = random_tic(rng)
            flags = int(rng.integers(0, 128))
            stream += words(records.tic_record(frame, flags))
            expected.append(dict(type='tic', channel=frame['channel'], index=frame['index'],
                                 flags=flags, count=frame['count'], chip=frame['chip'],
                                 cfrac=frame['cfrac'], sub_phase=frame['sub_phase'],
                                 sub_cycles=frame['sub_cycles'], carr_phase=frame['carr_phase'],
                                 carr_cycles=frame['carr_cycles']))
        else:
            count, dropped = int(rng.integers(0, 1 << 48)), int(rng.integers(0, 1 << 16))
            stream += words(records.marker_record(count, dropped))
            expected.append(dict(type='marker', count=count, dropped=dropped))
    parsed = records.parse_records(stream)
    assert len(parsed) == len(expected)
    for got, want in zip(parsed, expected):
        for key, value in want.items():
            got_value = got[key]
            if key in ('sub_cycles', 'carr_cycles'):
                got_value = signed(int(got_value), 32)
            elif key == 'prompts':
                got_value = [signed(int(v), 32) for v in got_value]
            assert got_value == value, key


def test_parse_stops_at_zero_word():
    rng = np.random.default_rng(6)
    stream = words(records.dump_record(random_dump(rng), 1, 0xFF, 0xFF))
    stream += words(records.marker_record(120_000, 0))
    assert len(records.parse_records(stream + [0, 0, 0, 0])) == 2

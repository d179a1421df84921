import math

import spec_reference as ref
from model import tables


def as_ints(values):
    return [int(v) for v in values]


def test_carrier_cos_table():
    expected = [round(31 * math.cos(2 * math.pi * (k + 0.5) / 64)) for k in range(64)]
    assert as_ints(tables.CARR_COS) == expected


def test_carrier_sin_table():
    expected = [round(31 * math.sin(2 * math.pi * (k + 0.5) / 64)) for k in range(64)]
    assert as_ints(tables.CARR_SIN) == expected


def test_carrier_table_spot_values():
    assert as_ints(tables.CARR_COS)[:4] == [31, 31, 30, 29]
    assert as_ints(tables.CARR_SIN)[:4] == [2, 5, 8, 10]
    assert as_ints(tables.CARR_COS)[16] == -2
    assert as_ints(tables.CARR_SIN)[48] == -31


def test_carrier_table_largest_magnitude_sum():
    sums = [abs(c) + abs(s) for c, s in zip(as_ints(tables.CARR_COS), as_ints(tables.CARR_SIN))]
    assert max(sums) == 44


def test_subcarrier_table():
    assert as_ints(tables.SUB_C) == [5, 2, -2, -5, -5, -2, 2, 5]
    assert as_ints(tables.SUB_S) == [2, 5, 5, 2, -2, -5, -5, -2]


def test_subcarrier_table_follows_phasor():
    for p, (c, s) in enumerate(zip(as_ints(tables.SUB_C), as_ints(tables.SUB_S))):
        angle = 2 * math.pi * (p + 0.5) / 8
        assert math.copysign(1, c) == math.copysign(1, math.cos(angle))
        assert math.copysign(1, s) == math.copysign(1, math.sin(angle))
        assert (abs(c) > abs(s)) == (abs(math.cos(angle)) > abs(math.sin(angle)))


def test_cordic_table():
    expected = [round(math.atan(2.0 ** -i) * 2 ** 16 / (2 * math.pi)) for i in range(16)]
    assert expected == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
    assert as_ints(tables.CORDIC_T) == expected


def test_wipeoff_range_over_all_inputs():
    # BI and BQ fit 8 bits signed, the spec range is -82..83
    lowest, highest = 0, 0
    for k in range(64):
        for ci in range(16):
            for cq in range(16):
                i_level, q_level = 2 * ci - 15, 2 * cq - 15
                c, s = ref.COS_T[k], ref.SIN_T[k]
                for value in ((i_level * c + q_level * s + 4) >> 3,
                              (q_level * c - i_level * s + 4) >> 3):
                    lowest, highest = min(lowest, value), max(highest, value)
    assert lowest >= -82 and highest <= 83

import math

import numpy as np
import pytest

import spec_reference as ref
from model import cordic

LIMIT = 1 << 23

EDGES = [0, 1, -1, 2, -2, 127, -128, LIMIT - 1, -LIMIT, LIMIT // 2, -(LIMIT // 2), 4096, -4096]


def test_cordic_random_inputs_match_iteration():
    rng = np.random.default_rng(2024)
    xs = rng.integers(-LIMIT, LIMIT, 20000)
    ys = rng.integers(-LIMIT, LIMIT, 20000)
    for x, y in zip(xs.tolist(), ys.tolist()):
        assert int(cordic.atan2(y, x)) == ref.cordic_atan2(y, x), (y, x)


def test_cordic_small_inputs_match_iteration():
    for x in range(-40, 41):
        for y in range(-40, 41):
            assert int(cordic.atan2(y, x)) == ref.cordic_atan2(y, x), (y, x)


@pytest.mark.parametrize('x', EDGES)
def test_cordic_axes_and_quadrant_edges(x):
    for y in EDGES:
        assert int(cordic.atan2(y, x)) == ref.cordic_atan2(y, x), (y, x)


def test_cordic_hand_values():
    # x < 0 folds through z = 32768, and the result is read back as 16-bit signed
    assert ref.cordic_atan2(0, 1000 << 7) == cordic.atan2(0, 1000 << 7)
    assert ref.cordic_atan2(0, -(1000 << 7)) == -32768 + ref.cordic_atan2(0, 1000 << 7)
    for y, x, expected in [(0, 0, 0), (0, -1, 30970), (1000, 1000, 8188), (0, 1000, 12),
                           (-1000, -1000, -24580)]:
        assert ref.cordic_atan2(y, x) == expected
        assert int(cordic.atan2(y, x)) == expected


def test_cordic_origin_is_zero():
    # Left to the iteration, (0, 0) would give 18182 because y >= 0 turns
    # every step the same way, so the origin is a special case.
    assert sum(ref.CORDIC_T) == 18182
    assert int(cordic.atan2(0, 0)) == 0
    assert int(cordic.atan2(0, 1)) != 0 and int(cordic.atan2(0, -1)) != 0


def test_reference_cordic_is_an_arctangent():
    # guards the reference itself: within a few units of 2^-16 cycle at full scale
    rng = np.random.default_rng(5)
    for _ in range(2000):
        angle = rng.uniform(-math.pi, math.pi)
        x, y = round(LIMIT * 0.9 * math.cos(angle)), round(LIMIT * 0.9 * math.sin(angle))
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (ref.cordic_atan2(y, x) - expected + 32768) % 65536 - 32768
        assert abs(error) < 4

import math


def _carrier(function):
    return tuple(round(31 * function(2 * math.pi * (k + 0.5) / 64)) for k in range(64))


CARR_COS = _carrier(math.cos)
CARR_SIN = _carrier(math.sin)

SUB_C = (5, 2, -2, -5, -5, -2, 2, 5)
SUB_S = (2, 5, 5, 2, -2, -5, -5, -2)

CORDIC_T = tuple(round(math.atan(2.0 ** -i) * 2 ** 16 / (2 * math.pi)) for i in range(16))

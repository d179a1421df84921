from .tables import CORDIC_T

INPUT_LIMIT = 1 << 23     # |x|, |y| of a discriminator, see atan2
STATE_BITS = 26
ANGLE_BITS = 16


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def atan2(y, x):
    # The inputs are 24-bit signed except that +2^23 must be accepted: the
    # combined pilot prompt reaches 65536 << 7 when both scaled prompts are
    # -32768 and both secondary chips are -1.
    if not (-INPUT_LIMIT <= x <= INPUT_LIMIT and -INPUT_LIMIT <= y <= INPUT_LIMIT):
        raise ValueError(f'CORDIC input out of range: x={x}, y={y}')

    # an all-zero dump gives no angle rather than the sum of the table
    if x == 0 and y == 0:
        return 0

    # half-plane fold
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)

    # rotations
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_T[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_T[i]
        if wrap(x, STATE_BITS) != x or wrap(y, STATE_BITS) != y:
            raise AssertionError('CORDIC state exceeds 26 bits')

    return wrap(z, ANGLE_BITS)

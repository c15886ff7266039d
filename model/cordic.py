STAGES = 18
WORD = 26
GUARD = 2                   # fraction bits below the operand LSB
WIDTH = WORD + 2 + GUARD    # two bits above the operands for the gain
KINV = 159188               # 1/K in units of 2^-18
GAIN = 1.6467602581
SCALE_SHIFT = 18

# direction word: bits 1:0 quadrant step, bit 2 + i micro-rotation i
QUADRANT_NONE = 0
QUADRANT_CW = 1             # (x, y) -> (y, -x)
QUADRANT_CCW = 2            # (x, y) -> (-y, x)
DIRECTION_BITS = 2 + STAGES

WORD_MAX = (1 << (WORD - 1)) - 1
WORD_MIN = -(1 << (WORD - 1))
MAGNITUDE_MAX = (1 << WORD) - 1


class Overflow(ArithmeticError):
    pass


def check(value):
    if not -(1 << (WIDTH - 1)) <= value < (1 << (WIDTH - 1)):
        raise Overflow('CORDIC value %d does not fit %d bits' % (value, WIDTH))
    return value


def saturate(value, low=WORD_MIN, high=WORD_MAX):
    return max(low, min(high, value))


def forget(value, sqrt_lambda):
    """Forgetting pre-scale of a stored operand, sqrt_lambda in units of 2^-18."""
    return (value * sqrt_lambda + (1 << (SCALE_SHIFT - 1))) >> SCALE_SHIFT


COMPENSATE_SHIFT = 18 + GUARD


def compensate(value):
    """Gain compensation of a raw pass output, rounded to a saturated 26-bit word."""
    return saturate((value * KINV + (1 << (COMPENSATE_SHIFT - 1))) >> COMPENSATE_SHIFT)


def compensate_magnitude(value):
    """Gain compensation of a new R_ii, a 26-bit unsigned magnitude."""
    return saturate((value * KINV + (1 << (COMPENSATE_SHIFT - 1))) >> COMPENSATE_SHIFT, 0, MAGNITUDE_MAX)


def quadrant(x, y, step):
    if step == QUADRANT_CW:
        return y, -x
    if step == QUADRANT_CCW:
        return -y, x
    return x, y


def micro(x, y, i, ccw):
    if ccw:
        return check(x - (y >> i)), check(y + (x >> i))
    return check(x + (y >> i)), check(y - (x >> i))


def vector(x, y):
    """Vectoring pass on two operand words: returns the raw x, y and the direction word."""
    x = check(x << GUARD)
    y = check(y << GUARD)
    if x < 0:
        step = QUADRANT_CW if y >= 0 else QUADRANT_CCW
    else:
        step = QUADRANT_NONE
    x, y = quadrant(x, y, step)
    directions = step
    for i in range(STAGES):
        ccw = y < 0
        if ccw:
            directions |= 1 << (2 + i)
        x, y = micro(x, y, i, ccw)
    return x, y, directions


def rotate(x, y, directions):
    """Rotation pass on two operand words driven by a direction word: returns the raw x, y."""
    x = check(x << GUARD)
    y = check(y << GUARD)
    x, y = quadrant(x, y, directions & 3)
    for i in range(STAGES):
        x, y = micro(x, y, i, directions >> (2 + i) & 1)
    return x, y


def boundary(rii, x, sqrt_lambda):
    """Boundary cell of one row: returns the new R_ii and the two direction words."""
    magnitude, _, d1 = vector(x[0], x[1])
    magnitude = compensate(magnitude)
    new_rii, _, d2 = vector(forget(rii, sqrt_lambda), magnitude)
    return compensate_magnitude(new_rii), d1, d2


def internal(r, x, d1, d2, sqrt_lambda):
    """Internal cell: passes A, B and C. Returns the new r and the x for the next row."""
    a_re, a_im = rotate(x[0], x[1], d1)
    a_re = compensate(a_re)
    a_im = compensate(a_im)
    b_first, b_second = rotate(forget(r[0], sqrt_lambda), a_re, d2)
    c_first, c_second = rotate(forget(r[1], sqrt_lambda), a_im, d2)
    new_r = (compensate(b_first), compensate(c_first))
    x_out = (compensate(b_second), compensate(c_second))
    return new_r, x_out

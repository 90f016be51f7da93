#!/usr/bin/env python3
import math
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scalar_tables  # noqa: E402

NOP = 0
RCP = 1
RSQ = 2
EX2 = 3
LG2 = 4
SIN = 5
COS = 6
F2I = 7
I2F = 8
MOV = 9

CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
NEGATIVE = 0x80000000
INTEGER_MAXIMUM = 0x7FFFFFFF
INTEGER_MINIMUM = 0x80000000

MASK = 0xFFFFFFFF


# FORMATS

def unpack(x):
    """Sign, biased exponent and fraction of a float, with denormals flushed to zero."""
    sign = (x >> 31) & 1
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        fraction = 0
    return sign, exponent, fraction


def significand(exponent, fraction):
    return (1 << 23 | fraction) if exponent else 0


def normalize(sign, value, scale):
    """Pack value * 2^(scale - 127) as a float, truncated to 24 bits and flushed below 2^-126."""
    assert 0 <= value < 1 << 32
    if value == 0:
        return sign << 31
    leading = 32 - value.bit_length()
    mantissa = ((value << leading) & MASK) >> 8
    exponent = scale + 31 - leading
    if exponent >= 255:
        return sign << 31 | INFINITY
    if exponent <= 0:
        return sign << 31
    return sign << 31 | exponent << 23 | (mantissa & 0x7FFFFF)


def quadratic(table, index, offset, negate=False, whole=0):
    """Fixed-point value of one table segment, V = max(0, S) >> (40 - F)."""
    constant, linear, curvature = scalar_tables.coefficients()[table][index]
    total = scalar_tables.quadratic_sum((constant + (whole << scalar_tables.CONSTANT_FRACTION), linear, curvature),
                                        offset)
    if negate:
        total = -total
    fraction = scalar_tables.OUTPUT_FRACTION[table]
    return max(total, 0) >> (scalar_tables.SUM_FRACTION - fraction)


def fixed_point(sign, exponent, fraction, amount):
    """Signed significand, seven places up, shifted right by amount toward minus infinity."""
    value = significand(exponent, fraction) << 7
    if sign:
        value = -value
    return value >> min(amount, 31)


# OPERATIONS

def rcp(x):
    sign, exponent, fraction = unpack(x)
    if exponent == 255:
        return CANONICAL_NAN if fraction else sign << 31
    if exponent == 0:
        return sign << 31 | INFINITY
    value = quadratic('reciprocal', fraction >> 17, fraction & 0x1FFFF)
    return normalize(sign, value, 224 - exponent)


def rsq(x):
    sign, exponent, fraction = unpack(x)
    if exponent == 255:
        return CANONICAL_NAN if fraction or sign else 0
    if exponent == 0:
        return INFINITY
    if sign:
        return CANONICAL_NAN
    odd = 1 - (exponent & 1)
    half = (exponent - 127) >> 1
    value = quadratic('root', odd << 6 | fraction >> 17, fraction & 0x1FFFF)
    return normalize(0, value, 97 - half)


def ex2(x):
    sign, exponent, fraction = unpack(x)
    if exponent == 255:
        if fraction:
            return CANONICAL_NAN
        return 0 if sign else INFINITY
    if exponent >= 134:
        return 0 if sign else INFINITY
    fixed = fixed_point(sign, exponent, fraction, 134 - exponent)
    whole = fixed >> 23
    value = quadratic('exponential', (fixed >> 17) & 0x3F, fixed & 0x1FFFF)
    return normalize(0, value, 97 + whole)


def lg2(x):
    sign, exponent, fraction = unpack(x)
    if exponent == 255:
        return CANONICAL_NAN if fraction or sign else INFINITY
    if exponent == 0:
        return NEGATIVE | INFINITY
    if sign:
        return CANONICAL_NAN
    whole = exponent - 127
    negative = whole < 0
    value = quadratic('logarithm', fraction >> 17, fraction & 0x1FFFF, negative, whole)
    return normalize(int(negative), value, 102)


def _trigonometric(x, cosine):
    sign, exponent, fraction = unpack(x)
    if exponent >= 129:
        return CANONICAL_NAN
    radians = significand(exponent, fraction) >> min(128 - exponent, 31)
    reflect = radians > scalar_tables.HALF_PI_FIXED
    if reflect:
        radians = max(scalar_tables.PI_FIXED - radians, 0)
    value = quadratic('cosine' if cosine else 'sine', radians >> 17, radians & 0x1FFFF)
    negative = int(reflect) if cosine else sign
    return normalize(negative, value, 97)


def sin(x):
    return _trigonometric(x, 0)


def cos(x):
    return _trigonometric(x, 1)


def f2i(x):
    sign, exponent, fraction = unpack(x)
    if exponent == 255 and fraction:
        return 0
    if exponent >= 158:
        return INTEGER_MINIMUM if sign else INTEGER_MAXIMUM
    magnitude = (significand(exponent, fraction) << 7) >> min(157 - exponent, 31)
    return (-magnitude if sign else magnitude) & MASK


def i2f(x):
    negative = (x >> 31) & 1
    magnitude = (-x) & MASK if negative else x & MASK
    if magnitude == 0:
        return 0
    length = magnitude.bit_length()
    if length <= 24:
        return negative << 31 | (126 + length) << 23 | ((magnitude << (24 - length)) & 0x7FFFFF)
    drop = length - 24
    mantissa = magnitude >> drop
    remainder = magnitude - (mantissa << drop)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and mantissa & 1):
        mantissa += 1
    exponent = 126 + length
    if mantissa >> 24:
        mantissa >>= 1
        exponent += 1
    return negative << 31 | exponent << 23 | (mantissa & 0x7FFFFF)


def mov(x):
    return x & MASK


OPERATIONS = {RCP: rcp, RSQ: rsq, EX2: ex2, LG2: lg2, SIN: sin, COS: cos, F2I: f2i, I2F: i2f, MOV: mov}


def scalar_op(opcode, x):
    """Result bits of the scalar slot; NOP and the reserved codes give zero."""
    operation = OPERATIONS.get(opcode)
    return operation(x & MASK) if operation else 0


# EXACT VALUES

def _mpmath():
    import mpmath
    mpmath.mp.prec = 80
    return mpmath


def to_float(bits):
    """Value of a float bit pattern as a Python float, denormals flushed."""
    sign, exponent, fraction = unpack(bits)
    if exponent == 255:
        return math.nan if fraction else (-math.inf if sign else math.inf)
    value = math.ldexp(significand(exponent, fraction), exponent - 150) if exponent else 0.0
    return -value if sign else value


def exact_rcp(x):
    mp = _mpmath()
    return 1 / mp.mpf(to_float(x))


def exact_rsq(x):
    mp = _mpmath()
    return 1 / mp.sqrt(mp.mpf(to_float(x)))


def exact_ex2(x):
    mp = _mpmath()
    return mp.power(2, mp.mpf(to_float(x)))


def exact_lg2(x):
    mp = _mpmath()
    return mp.log(mp.mpf(to_float(x)), 2)


def exact_sin(x):
    mp = _mpmath()
    return mp.sin(mp.mpf(to_float(x)))


def exact_cos(x):
    mp = _mpmath()
    return mp.cos(mp.mpf(to_float(x)))


# ERROR BOUNDS

def float_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def _binade_sweep(exponent, count, sign=0, dense=()):
    """Segment ends and an even spread of fractions across one binade, every seventh in dense segments."""
    fractions = set()
    for i in range(64):
        fractions.update(i << 17 | offset for offset in (0, 1, 2047, 2048, 4095, 0x1FFFF))
    step = (1 << 23) // count
    fractions.update(range(step // 3, 1 << 23, step))
    for i in dense:
        fractions.update(range(i << 17, (i + 1) << 17, 7))
    return [sign << 31 | exponent << 23 | f for f in sorted(fractions)]


def _range_sweep(low, high, count):
    """Floats spread evenly over [low, high], with every binade edge inside it."""
    points = {float_bits(low + (high - low) * k / count) for k in range(count + 1)}
    for exponent in range(1, 255):
        for sign in (0, 1):
            edge = sign << 31 | exponent << 23
            if low <= to_float(edge) <= high:
                points.add(edge)
                points.add(edge - 1 if exponent > 1 else edge)
    return sorted(p for p in points if low <= to_float(p) <= high)


def measure(operation, exact, inputs, relative):
    worst = 0.0
    worst_input = None
    for x in inputs:
        reference = exact(x)
        error = abs(to_float(operation(x)) - reference)
        if relative:
            error /= abs(reference)
        if error > worst:
            worst = float(error)
            worst_input = x
    return worst, worst_input


def error_report(count=8192):
    """Worst error of each function over its domain, as (name, kind, stated bound, error, operand)."""
    report = []

    inputs = _binade_sweep(127, count, 0, dense=(0, 1, 2, 3))
    for exponent in (1, 2, 100, 126, 128, 200, 252, 253):
        inputs += _binade_sweep(exponent, count // 8, 0)
        inputs += _binade_sweep(exponent, count // 8, 1)
    inputs = [x for x in inputs if abs(to_float(x)) <= 2.0 ** 126]
    report.append(('RCP', 'relative', 2.0 ** -21.99, *measure(rcp, exact_rcp, inputs, True)))

    inputs = _binade_sweep(127, count, dense=(0, 1)) + _binade_sweep(128, count, dense=(0, 1, 4))
    for exponent in (1, 2, 3, 126, 129, 253, 254):
        inputs += _binade_sweep(exponent, count // 8)
    report.append(('RSQ', 'relative', 2.0 ** -22.7, *measure(rsq, exact_rsq, inputs, True)))

    inputs = _range_sweep(-126.0, 127.99999237060547, 8 * count)
    inputs += _range_sweep(-1.0, 1.0, 8 * count)
    inputs += _range_sweep(0.0, 1.0 / 64, count)
    inputs += _range_sweep(0.95, 1.0, count)
    inputs += [float_bits(v) for v in (2.0 ** -30, -2.0 ** -30, 2.0 ** -10, -2.0 ** -10)]
    report.append(('EX2', 'relative', 2.0 ** -22.0, *measure(ex2, exact_ex2, inputs, True)))

    inputs = _binade_sweep(126, count, dense=(0, 62, 63)) + _binade_sweep(127, count, dense=(0, 1, 2))
    report.append(('LG2', 'absolute in [0.5, 2)', 2.0 ** -22.1, *measure(lg2, exact_lg2, inputs, False)))
    inputs = _binade_sweep(125, count, dense=(0, 63)) + _binade_sweep(128, count, dense=(0, 1))
    for exponent in (1, 2, 64, 124, 129, 200, 254):
        inputs += _binade_sweep(exponent, count // 8)
    report.append(('LG2', 'relative elsewhere', 2.0 ** -22.0, *measure(lg2, exact_lg2, inputs, True)))

    angles = _range_sweep(-math.pi, math.pi, 8 * count)
    angles += _range_sweep(-0.04, 0.04, 2 * count)
    angles += _range_sweep(1.5, 1.65, 2 * count)
    angles += _range_sweep(3.05, math.pi, count)
    angles = [x for x in angles if abs(to_float(x)) <= math.pi]
    report.append(('SIN', 'absolute', 2.0 ** -20.5, *measure(sin, exact_sin, angles, False)))
    report.append(('COS', 'absolute', 2.0 ** -20.5, *measure(cos, exact_cos, angles, False)))
    return report


def check_bounds(count=8192, verbose=True):
    """Hold every function to its stated error bound over a dense sweep of its domain."""
    passed = True
    for name, kind, bound, error, x in error_report(count):
        ok = error <= bound
        passed &= ok
        if verbose:
            print(f'{name} {kind:22s} 2^{math.log2(error):7.3f} at {x:08x}  bound 2^{math.log2(bound):.2f}  '
                  f'{"ok" if ok else "FAIL"}')
    return passed


if __name__ == '__main__':
    sys.exit(0 if check_bounds() else 1)

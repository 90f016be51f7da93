import math
from fractions import Fraction

SIGN_BIT = 0x80000000
CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000

OPCODES = {
    "NOP": 0,
    "MOV": 1,
    "ADD": 2,
    "MUL": 3,
    "MAD": 4,
    "MIN": 5,
    "MAX": 6,
    "SLT": 7,
    "SGE": 8,
    "SEQ": 9,
    "SNE": 10,
    "FRC": 11,
    "FLR": 12,
    "SEL": 13,
}


# FIELDS

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    return exponent_of(x) == 0 and fraction_of(x) == 0


def flush(x):
    """Denormal to zero of the same sign; other patterns unchanged."""
    x &= 0xFFFFFFFF
    if exponent_of(x) == 0:
        return x & SIGN_BIT
    return x


def value_of(x):
    """Exact value of a finite, flushed pattern."""
    magnitude = Fraction((1 << 23) | fraction_of(x)) * Fraction(2) ** (exponent_of(x) - 150)
    if exponent_of(x) == 0:
        magnitude = Fraction(0)
    return -magnitude if sign_of(x) else magnitude


# ROUNDING

def round_pack(negative, magnitude):
    """Round a nonzero exact magnitude to nearest even with an unbounded
    exponent, then flush below 2^-126 and overflow to infinity."""
    sign = SIGN_BIT if negative else 0
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    mantissa = math.floor(scaled)
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return sign | INFINITY
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (mantissa & 0x7FFFFF)


def pack_exact(value):
    """Pack a value that needs no rounding (or round it once)."""
    if value == 0:
        return 0
    return round_pack(value < 0, abs(value))


# FUSED MULTIPLY-ADD

def fma(a, b, c):
    a = flush(a)
    b = flush(b)
    c = flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | INFINITY
    if is_inf(c):
        return c
    product = value_of(a) * value_of(b)
    total = product + value_of(c)
    if total == 0:
        if product == 0 and is_zero(c):
            return (product_sign & sign_of(c)) << 31
        return 0
    return round_pack(total < 0, abs(total))


def mul(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def mad(a, b, c):
    return fma(a, b, c)


# COMPARISONS

def order_key(x):
    """Total order of flushed, non-NaN patterns with -0 below +0."""
    magnitude = x & 0x7FFFFFFF
    return -magnitude - 1 if sign_of(x) else magnitude


def ordered_less(a, b):
    """IEEE a < b on flushed operands; False when either is NaN."""
    if is_nan(a) or is_nan(b):
        return False
    return value_or_inf(a) < value_or_inf(b)


def ordered_equal(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return value_or_inf(a) == value_or_inf(b)


def value_or_inf(x):
    if is_inf(x):
        return math.inf if sign_of(x) == 0 else -math.inf
    return value_of(x)


def vmin(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return a if order_key(a) <= order_key(b) else b


def vmax(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return b if order_key(a) <= order_key(b) else a


def boolean(condition):
    return ONE if condition else 0


def slt(a, b):
    return boolean(ordered_less(flush(a), flush(b)))


def sge(a, b):
    a = flush(a)
    b = flush(b)
    return boolean(ordered_less(b, a) or ordered_equal(a, b))


def seq(a, b):
    return boolean(ordered_equal(flush(a), flush(b)))


def sne(a, b):
    return boolean(not ordered_equal(flush(a), flush(b)))


# FLOOR AND FRACTION

def frc(a):
    a = flush(a)
    if is_nan(a) or is_inf(a):
        return CANONICAL_NAN
    value = value_of(a)
    fraction = value - math.floor(value)
    if fraction == 0:
        return 0
    return round_pack(False, fraction)


def flr(a):
    a = flush(a)
    if is_nan(a):
        return CANONICAL_NAN
    if is_inf(a) or is_zero(a):
        return a
    return pack_exact(Fraction(math.floor(value_of(a))))


# BIT COPIES

def sel(a, b, c):
    """b if the flushed a is >= 0.0 (-0 included), else c; bits copied."""
    condition = flush(a)
    if is_nan(condition):
        return c & 0xFFFFFFFF
    if sign_of(condition) == 0 or is_zero(condition):
        return b & 0xFFFFFFFF
    return c & 0xFFFFFFFF


def mov(a):
    return a & 0xFFFFFFFF


# ADDRESS REGISTER LOAD

def arl(x):
    """floor of the flushed operand, saturated to -512..511; NaN gives 0."""
    x = flush(x)
    if is_nan(x):
        return 0
    if is_inf(x):
        return -512 if sign_of(x) else 511
    return max(-512, min(511, math.floor(value_of(x))))


# DISPATCH

def vec4_op(opcode, a, b, c):
    """Result of one component, or None where the slot writes nothing."""
    table = {
        1: lambda: mov(a),
        2: lambda: add(a, b),
        3: lambda: mul(a, b),
        4: lambda: mad(a, b, c),
        5: lambda: vmin(a, b),
        6: lambda: vmax(a, b),
        7: lambda: slt(a, b),
        8: lambda: sge(a, b),
        9: lambda: seq(a, b),
        10: lambda: sne(a, b),
        11: lambda: frc(a),
        12: lambda: flr(a),
        13: lambda: sel(a, b, c),
    }
    operation = table.get(opcode & 0xF)
    if operation is None:
        return None
    return operation()

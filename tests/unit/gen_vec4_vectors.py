#!/usr/bin/env python3
"""Usage, from the repository root:

  python3 tests/unit/gen_vec4_vectors.py
  verilator --binary --timing -j 4 --top-module vec4_slot_tb \\
      --Mdir build/unit_vec4/obj_dir -o vec4_slot_tb \\
      tests/unit/vec4_slot_tb.sv rtl/vec4_slot.sv rtl/fma32.sv rtl/leading_zero_count.sv
  build/unit_vec4/obj_dir/vec4_slot_tb

The same bench runs in the four-state simulator by `make unit`.

The first command writes tests/cases/vec4_vectors.hex. Its first word is the
number of vectors. Each further word is one cycle of the slot:
{opcode, a_x, b_x, c_x, a_y, b_y, c_y, expected_x, expected_y}, 65 hex digits.
The testbench ignores the expected results of NOP and the reserved opcodes.
"""

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fp32  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "vec4_vectors.hex")
RANDOM_VECTORS = 20000
SEED = 20240611

OP = fp32.OPCODES
TWO_OPERAND = ["ADD", "MUL", "MIN", "MAX", "SLT", "SGE", "SEQ", "SNE"]
ALL_OPERATIONS = list(range(16))

rng = random.Random(SEED)


# OPERANDS

def pattern(sign, exponent, mantissa):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (mantissa & 0x7FFFFF)


def exact(value):
    """Pattern of a value that is representable, else None."""
    if value == 0:
        return 0
    bits = fp32.round_pack(value < 0, abs(value))
    if fp32.is_inf(bits) or fp32.is_zero(bits) or fp32.value_of(bits) != value:
        return None
    return bits


def power(exponent, sign=0):
    return pattern(sign, exponent + 127, 0)


CORNERS = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,  # denormals
    0x00400000, 0x80400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000,  # largest normals
    0x7F800000, 0xFF800000,                          # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,  # NaNs
    0x7FC12345,
    0x3F800000, 0xBF800000, 0x3F000000, 0xBF000000,  # 1.0, 0.5
    0x3FC00000, 0xBFC00000, 0x40000000, 0xC0000000,  # 1.5, 2.0
    0x3F7FFFFF, 0xBF7FFFFF, 0x3F800001, 0xBF800001,  # 1.0 -+ ulp
    0x4B000000, 0xCB000000, 0x4AFFFFFF, 0xCAFFFFFF,  # 2^23 and below
    0x4B800000, 0xCB800000, 0x4B7FFFFF, 0x4E800000,  # 2^24, 2^30
    0x33000000, 0xB3000000, 0x33400000, 0xB3400000,  # 2^-25, 1.5 x 2^-25
    0x33800000, 0xB3800000, 0x0D800000, 0x8D800000,  # 2^-24, 2^-100
    0x1F800000, 0x5F800000, 0x20000000, 0x5F000000,  # 2^-64, 2^64 region
    0x3EAAAAAB, 0xBEAAAAAB, 0x40490FDB, 0xC0490FDB,  # 1/3, pi
]

SMALL_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x33000000, 0xB3400000, 0x4B000000,
    0x1F800000, 0x5F800000,
]


def random_normal(low=1, high=254, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return pattern(sign, rng.randint(low, high), rng.getrandbits(23))


def random_operand():
    """Mix of raw bit patterns, moderate normals and corner values."""
    choice = rng.random()
    if choice < 0.25:
        return rng.getrandbits(32)
    if choice < 0.75:
        return random_normal(100, 154)
    if choice < 0.85:
        return random_normal()
    return rng.choice(CORNERS)


def near(x, span=3):
    """A pattern a few places above or below x, same sign."""
    return (x + rng.randint(-span, span)) & 0xFFFFFFFF


def with_exponent(exponent, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return pattern(sign, max(1, min(254, exponent)), rng.getrandbits(23))


def exponent_field(x):
    return (x >> 23) & 0xFF


# DIRECTED CASES

def corner_cases():
    cases = []
    for name in TWO_OPERAND:
        pool = CORNERS if name in ("ADD", "MUL") else SMALL_CORNERS
        for a in pool:
            for b in pool:
                cases.append((OP[name], a, b, rng.getrandbits(32)))
    for a in SMALL_CORNERS:
        for b in SMALL_CORNERS:
            for c in SMALL_CORNERS:
                cases.append((OP["MAD"], a, b, c))
    for a in CORNERS:
        for name in ["MOV", "FRC", "FLR"]:
            cases.append((OP[name], a, rng.getrandbits(32), rng.getrandbits(32)))
        for b in SMALL_CORNERS:
            cases.append((OP["SEL"], a, b, rng.choice(SMALL_CORNERS)))
    return cases


def rounding_cases(count):
    """MAD whose exact result sits on, next to or far from a rounding point."""
    cases = []
    while len(cases) < count:
        a = random_normal(110, 144)
        b = random_normal(110, 144)
        product = fp32.value_of(a) * fp32.value_of(b)
        rounded = fp32.value_of(fp32.mul(a, b))
        step = Fraction(2) ** (exponent_field(fp32.mul(a, b)) - 150)
        kind = rng.randrange(5)
        if kind == 0:
            target = rounded + step / 2 * rng.choice([1, -1])
        elif kind == 1:
            target = rounded
        elif kind == 2:
            target = rounded + step / 2 * rng.choice([1, -1]) + step * rng.choice([1, -1]) / 2 ** 30
        elif kind == 3:
            target = Fraction(0)
        else:
            target = product - rounded + step * rng.randint(-4, 4)
        c = exact(target - product)
        if c is not None:
            cases.append((OP["MAD"], a, b, c))
    return cases


def addition_cases(count):
    """ADD ties, cancellation and far-apart addends."""
    cases = []
    while len(cases) < count:
        a = random_normal(20, 234)
        kind = rng.randrange(5)
        if kind == 0:
            b = pattern(rng.getrandbits(1), exponent_field(a) - 24, rng.choice([0, rng.getrandbits(23)]))
        elif kind == 1:
            b = near(a ^ 0x80000000, 4)
        elif kind == 2:
            b = with_exponent(exponent_field(a) - rng.randint(0, 30))
        elif kind == 3:
            b = a ^ 0x80000000
        else:
            b = with_exponent(exponent_field(a) + rng.randint(-2, 2), (a >> 31) ^ 1)
        cases.append((OP["ADD"], a, b, rng.getrandbits(32)))
    return cases


def alignment_cases(count):
    """MAD with every product-to-addend exponent distance near the edges of
    the alignment shifter, and both signs."""
    distances = list(range(-3, 4)) + list(range(22, 30)) + list(range(46, 54)) + list(range(70, 84)) + [100, 200]
    cases = []
    while len(cases) < count:
        a = random_normal(60, 194)
        b = random_normal(60, 194)
        distance = rng.choice(distances)
        exponent = exponent_field(a) + exponent_field(b) - 100 - distance
        if not 1 <= exponent <= 254:
            continue
        c = with_exponent(exponent)
        cases.append((OP["MAD"], a, b, c))
    return cases


def range_edge_cases(count):
    """Products and sums whose results sit at the flush and overflow limits."""
    cases = []
    while len(cases) < count:
        kind = rng.randrange(6)
        if kind < 2:
            a = random_normal(1, 253)
            target = -126 if kind == 0 else 127
            exponent = target - (exponent_field(a) - 127) + rng.randint(-1, 1)
            b = with_exponent(exponent + 127)
            if rng.random() < 0.5:
                b = pattern(b >> 31, exponent_field(b), 0x7FFFFF - rng.getrandbits(3))
            name = rng.choice(["MUL", "MAD"])
            c = rng.choice([0x80000000, 0x00000000, with_exponent(rng.randint(1, 10)), near(0x00800000)])
            cases.append((OP[name], a, b, c))
        elif kind == 2:
            a = with_exponent(rng.randint(1, 3))
            b = near(a ^ 0x80000000, 1 << rng.randint(0, 23))
            cases.append((OP["ADD"], a, b, rng.getrandbits(32)))
        elif kind == 3:
            a = pattern(rng.getrandbits(1), 254, rng.getrandbits(23))
            b = pattern(a >> 31, 254 - rng.randint(0, 25), rng.getrandbits(23))
            cases.append((OP["ADD"], a, b, rng.getrandbits(32)))
        elif kind == 4:
            a = pattern(0, 254, 0x7FFFFF - rng.getrandbits(2))
            b = pattern(0, 127, rng.getrandbits(2))
            c = pattern(rng.getrandbits(1), 103 + rng.randint(0, 2), rng.getrandbits(23))
            cases.append((OP["MAD"], a, b, c))
        else:
            a = power(-63, rng.getrandbits(1))
            b = pattern(rng.getrandbits(1), 127 - 63, 0x7FFFFF - rng.getrandbits(2))
            c = pattern(rng.getrandbits(1), rng.randint(100, 104), rng.getrandbits(23))
            cases.append((OP["MAD"], a, b, c))
    return cases


def limit_rounding_cases(count):
    """Products whose mantissas multiply to just below 2, at exponents where
    rounding reaches the smallest normal or infinity, or just fails to."""
    cases = []
    while len(cases) < count:
        multiplicand = rng.randint(1 << 23, (1 << 24) - 1)
        multiplier = ((1 << 47) - 1) // multiplicand
        if multiplicand * multiplier < (1 << 47) - (1 << 23) or multiplier >= (1 << 24):
            continue
        exponent_sum = rng.choice([127, 381])
        exponent = rng.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
        sign = rng.getrandbits(1)
        a = pattern(sign, exponent, multiplicand)
        b = pattern(rng.getrandbits(1), exponent_sum - exponent, multiplier)
        c = rng.choice([0x00000000, 0x80000000, 0x00000001])
        cases.append((OP[rng.choice(["MUL", "MAD"])], a, b, c))
    return cases


def floor_cases(count):
    """FRC and FLR over integers, halves, tiny and huge magnitudes."""
    cases = []
    while len(cases) < count:
        kind = rng.randrange(5)
        if kind == 0:
            a = random_normal(90, 160)
        elif kind == 1:
            a = exact(Fraction(rng.randint(-(1 << 24), 1 << 24), 1 << rng.randint(0, 3)))
            if a is None:
                continue
        elif kind == 2:
            a = with_exponent(rng.randint(100, 104))
        elif kind == 3:
            a = pattern(rng.getrandbits(1), rng.randint(148, 152), rng.getrandbits(23))
        else:
            a = rng.choice(CORNERS)
        cases.append((OP[rng.choice(["FRC", "FLR"])], a, rng.getrandbits(32), rng.getrandbits(32)))
    return cases


def compare_cases(count):
    """Compares, MIN, MAX and SEL on close, equal and signed-zero operands."""
    cases = []
    while len(cases) < count:
        a = random_operand()
        kind = rng.randrange(4)
        if kind == 0:
            b = a
        elif kind == 1:
            b = near(a, 2)
        elif kind == 2:
            b = a ^ 0x80000000
        else:
            b = rng.getrandbits(32) & 0x807FFFFF
        name = rng.choice(TWO_OPERAND[2:] + ["SEL"])
        cases.append((OP[name], a, b, rng.getrandbits(32)))
    return cases


def random_cases(count):
    """Random components of every opcode, MAD addends often near the product."""
    cases = []
    for _ in range(count):
        opcode = rng.choice(ALL_OPERATIONS)
        a = random_operand()
        b = random_operand()
        c = random_operand()
        if opcode == OP["MAD"] and rng.random() < 0.5:
            exponent = exponent_field(a) + exponent_field(b) - 127 + rng.randint(-2, 2)
            c = with_exponent(exponent)
        cases.append((opcode, a, b, c))
    return cases


# OUTPUT

def pair_up(components):
    """Two components of one opcode per cycle."""
    by_opcode = {}
    for case in components:
        by_opcode.setdefault(case[0], []).append(case)
    lines = []
    for opcode, cases in sorted(by_opcode.items()):
        if len(cases) % 2:
            cases.append((opcode, random_operand(), random_operand(), random_operand()))
        for i in range(0, len(cases), 2):
            lines.append((cases[i], cases[i + 1]))
    rng.shuffle(lines)
    return lines


def expected(case):
    value = fp32.vec4_op(*case)
    return 0 if value is None else value


def main():
    directed = corner_cases()
    directed += rounding_cases(2000)
    directed += addition_cases(2000)
    directed += alignment_cases(2000)
    directed += range_edge_cases(2000)
    directed += limit_rounding_cases(500)
    directed += floor_cases(2000)
    directed += compare_cases(2000)
    lines = pair_up(directed)
    random_lines = pair_up(random_cases(2 * RANDOM_VECTORS))
    lines += random_lines
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as out:
        out.write(f"{len(lines):065x}\n")
        for x, y in lines:
            words = [x[1], x[2], x[3], y[1], y[2], y[3], expected(x), expected(y)]
            out.write(f"{x[0]:x}" + "".join(f"{w & 0xFFFFFFFF:08x}" for w in words) + "\n")
    print(f"{len(lines)} vectors ({len(random_lines)} random) written to {os.path.normpath(OUTPUT)}")


if __name__ == "__main__":
    main()

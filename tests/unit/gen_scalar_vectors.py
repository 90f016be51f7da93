#!/usr/bin/env python3
"""Write the scalar slot test vectors from the bit-exact model.

Usage, from the repository root:
  python3 model/scalar_tables.py --check
  python3 tests/unit/gen_scalar_vectors.py
  verilator --binary --timing -Wall -j 4 --top-module scalar_slot_tb -Mdir build/unit_scalar/verilator \
      rtl/scalar_table.sv rtl/scalar_compress.sv rtl/scalar_normalize.sv rtl/scalar_slot.sv \
      tests/unit/scalar_slot_tb.sv
  build/unit_scalar/verilator/Vscalar_slot_tb
  python3 model/scalar.py

Each line of tests/cases/scalar_vectors.hex is {4'h1, opcode[3:0], operand[31:0], expected[31:0]}.
The bench takes another file with +vectors=FILE.
"""
import argparse
import math
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import scalar  # noqa: E402
import scalar_tables  # noqa: E402


def bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


COMMON = [
    0x00000000, 0x80000000,                         # zeros
    0x00000001, 0x007fffff, 0x80400000, 0x807fffff,  # denormals
    0x00800000, 0x80800000, 0x00800001,             # smallest normals
    0x7f7fffff, 0xff7fffff, 0x7f000000, 0x7e800000,  # largest
    0x7f800000, 0xff800000,                         # infinities
    0x7fc00000, 0xffc00000, 0x7f800001, 0x7fbfffff, 0xffffffff,  # NaNs
    bits(1.0), bits(-1.0), bits(2.0), bits(-2.0), bits(0.5), bits(-0.5),
    bits(1.0) - 1, bits(1.0) + 1, bits(2.0) - 1, bits(0.5) - 1,
]

SPECIAL = {
    scalar.RCP: [bits(2.0 ** 126), bits(2.0 ** 126) + 1, bits(2.0 ** 127), bits(-2.0 ** 126), bits(2.0 ** -126),
                 bits(2.0 ** -125) - 1, bits(3.0), bits(1.5), bits(1.0 + 1.0 / 64), bits(1.0 + 1.0 / 64) - 1,
                 bits(10.0), bits(-0.1)],
    scalar.RSQ: [bits(4.0), bits(0.25), bits(2.0 ** 126), bits(2.0 ** -126), bits(2.0 ** 127), bits(3.0),
                 bits(8.0), bits(4.0) - 1, bits(-4.0), bits(2.0 ** -125), bits(100.0)],
    scalar.EX2: [bits(v) for v in (-126.0, -125.5, -126.5, -127.0, -128.0, -129.0, 127.0, 127.5, 127.99999,
                                   128.0, 64.0, -64.0, 0.25, -0.25, 1e-9, -1e-9, 2.0 ** -24, -2.0 ** -24,
                                   3.0, -3.0, 10.5, -10.5, 63.999996, -0.99999994)] +
                [0x42ffffff, 0xc2fc0000, 0xc2fbffff, 0xc2fc0001, 0x43000000, 0xc3000000, 0x42ff0000],
    scalar.LG2: [bits(v) for v in (4.0, 0.25, 2.0 ** 127, 2.0 ** -126, 3.0, 1.5, 0.75, 0.9999999, 1.0000001,
                                   1000.0, 1e-30, -3.0)] + [0x3f7fffff, 0x3f800001, 0x3f000001, 0x3fffffff],
    scalar.SIN: [bits(v) for v in (math.pi, -math.pi, math.pi / 2, -math.pi / 2, math.pi / 4, 3 * math.pi / 4,
                                   1e-7, -1e-7, 1e-20, 3.9999998, -3.9999998, 4.0, -4.0, 8.0, 1e30, 0.1, -0.1,
                                   3.0, 2.0 ** -126)],
    scalar.F2I: [bits(v) for v in (2.0 ** 31, -2.0 ** 31, 2.0 ** 30, -2.0 ** 30, 2.0 ** 31 - 128, -(2.0 ** 31 - 128),
                                   2.0 ** 32, 0.999, -0.999, 1.5, -1.5, 2.5, -2.5, 123456.75, -123456.75,
                                   8388608.5, 16777217.0, 1e10, -1e10, 2.0 ** -30)],
    scalar.I2F: [0x00000000, 0x00000001, 0xffffffff, 0x7fffffff, 0x80000000, 0x80000001, 0x01000001,
                 0x01000003, 0x01000002, 0x00ffffff, 0x02000005, 0x02000006, 0xfeffffff, 0x7fffffc0,
                 0x7fffffbf, 0x7fffff80, 0x12345678, 0xedcba988],
    scalar.MOV: [0x12345678, 0xdeadbeef],
}
SPECIAL[scalar.COS] = SPECIAL[scalar.SIN] + [bits(v) for v in (math.pi / 2 * 3 / 2, 1.5707963, 1.5707964)]


def random_operand(generator, opcode):
    choice = generator.random()
    if opcode in (scalar.I2F, scalar.MOV, scalar.NOP) or opcode > scalar.MOV or choice < 0.15:
        return generator.getrandbits(32)
    if opcode in (scalar.RCP, scalar.RSQ, scalar.LG2):
        sign = int(opcode == scalar.RCP and generator.random() < 0.5)
        exponent = generator.randint(1, 254) if choice < 0.4 else generator.randint(117, 137)
        return sign << 31 | exponent << 23 | generator.getrandbits(23)
    if opcode == scalar.EX2:
        return bits(generator.uniform(-130.0, 130.0) if choice < 0.8 else generator.uniform(-2.0, 2.0))
    if opcode in (scalar.SIN, scalar.COS):
        if choice < 0.8:
            return bits(generator.uniform(-math.pi, math.pi))
        return bits(generator.uniform(-4.5, 4.5) * 2.0 ** -generator.randint(0, 30))
    if opcode == scalar.F2I:
        return bits(generator.uniform(-1.0, 1.0) * 2.0 ** generator.randint(-3, 33))
    return generator.getrandbits(32)


def vectors(seed, count):
    generator = random.Random(seed)
    cases = []
    for opcode in range(16):
        for operand in COMMON + SPECIAL.get(opcode, []):
            cases.append((opcode, operand))
    functional = list(range(scalar.RCP, scalar.MOV + 1))
    for _ in range(count):
        if generator.random() < 0.02:
            opcode = generator.choice([scalar.NOP] + list(range(10, 16)))
        else:
            opcode = generator.choice(functional)
        cases.append((opcode, random_operand(generator, opcode)))
    generator.shuffle(cases)
    return [(opcode, operand, scalar.scalar_op(opcode, operand)) for opcode, operand in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=24000, help='random vectors')
    parser.add_argument('--output', default=os.path.join(ROOT, 'tests', 'cases', 'scalar_vectors.hex'))
    arguments = parser.parse_args()

    table_path = os.path.join(ROOT, 'rtl', 'scalar_table.sv')
    with open(table_path) as handle:
        if handle.read() != scalar_tables.verilog_text():
            sys.exit(f'{table_path} differs from the model tables: run model/scalar_tables.py')

    cases = vectors(arguments.seed, arguments.count)
    with open(arguments.output, 'w') as handle:
        for opcode, operand, expected in cases:
            handle.write(f'1{opcode:x}{operand:08x}{expected:08x}\n')
    print(f'{len(cases)} vectors written to {os.path.relpath(arguments.output, ROOT)}')


if __name__ == '__main__':
    main()

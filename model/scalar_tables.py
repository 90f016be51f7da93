#!/usr/bin/env python3
import argparse
import functools
import math
import os

import numpy as np

# TABLE FORMAT
INDEX_BITS = 6
OFFSET_BITS = 17
SQUARE_INPUT_BITS = 13
SQUARE_BITS = 11
CONSTANT_FRACTION = 27
LINEAR_FRACTION = 23
SQUARE_FRACTION = 21
CONSTANT_WIDTH = 28
LINEAR_WIDTH = 20
SQUARE_WIDTH = 12
SUM_FRACTION = LINEAR_FRACTION + OFFSET_BITS
SEGMENTS = 1 << INDEX_BITS

# Sine and cosine take radians with 22 fraction bits, so t is half the angle and a quarter turn
# ends at the reflection threshold below.
PI_FIXED = 13176795
HALF_PI_FIXED = PI_FIXED >> 1
QUARTER_TURN = (HALF_PI_FIXED + 1) / float(1 << (INDEX_BITS + OFFSET_BITS))

# Each table approximates f(t) on t in [0, 1), segment i covering [i/64, (i+1)/64), up to the end
# of its domain. A start value is held exactly at t = 0 so that exact cases stay exact. The bias is
# half a unit in the last place of the result, because the result is truncated to 24 bits.
TABLES = [
    ('reciprocal', 'RECIPROCAL', 30, 2.0 ** -25, [(lambda t: 1.0 / (1.0 + t), 1.0, 1.0)]),
    ('root', 'RECIPROCAL SQUARE ROOT', 30, 2.0 ** -25, [(lambda t: 1.0 / math.sqrt(1.0 + t), 1.0, 1.0),
                                                         (lambda t: 1.0 / math.sqrt(2.0 * (1.0 + t)), None, 1.0)]),
    ('exponential', 'EXP2', 30, 2.0 ** -24, [(lambda t: 2.0 ** t, 1.0, 1.0)]),
    ('logarithm', 'LOG2', 25, 0.0, [(lambda t: math.log2(1.0 + t), 0.0, 1.0)]),
    ('sine', 'SINE', 30, 0.0, [(lambda t: math.sin(2.0 * t), 0.0, QUARTER_TURN)]),
    ('cosine', 'COSINE', 30, 0.0, [(lambda t: math.cos(2.0 * t), 1.0, QUARTER_TURN)]),
]

OUTPUT_FRACTION = {name: fraction for name, _, fraction, _, _ in TABLES}


def square(offset):
    high = offset >> (OFFSET_BITS - SQUARE_INPUT_BITS)
    return (high * high) >> (2 * SQUARE_INPUT_BITS - SQUARE_BITS)


def quadratic_sum(entry, offset):
    constant, linear, curvature = entry
    total = constant << (SUM_FRACTION - CONSTANT_FRACTION)
    total += linear * offset << (SUM_FRACTION - LINEAR_FRACTION - OFFSET_BITS)
    total += curvature * square(offset) << (SUM_FRACTION - SQUARE_FRACTION - SQUARE_BITS)
    return total


def _segment_values(function, offsets, count):
    points = [(i + offset / float(1 << OFFSET_BITS)) / SEGMENTS
              for i in range(count) for offset in offsets.tolist()]
    return np.array([function(t) for t in points]).reshape(count, len(offsets))


def _fit(function, start, end, output_fraction, bias, samples=128):
    step = 1 << (OFFSET_BITS - SQUARE_INPUT_BITS)
    steps = np.linspace(0, (1 << SQUARE_INPUT_BITS) - 1, samples).astype(np.int64)
    offsets = np.unique(np.concatenate([steps * step, steps * step + step - 1]))
    count = math.ceil(end * SEGMENTS)
    exact = _segment_values(function, offsets, count)
    target = exact + bias
    inside = (np.arange(count)[:, None] + offsets[None, :] / float(1 << OFFSET_BITS)) / SEGMENTS <= end
    target = np.where(inside, target, np.nan)
    squares = square(offsets)
    shift = SUM_FRACTION - output_fraction
    fixed = np.zeros(count, bool)
    fixed[0] = start is not None
    fixed_constant = round((start or 0.0) * (1 << CONSTANT_FRACTION))

    # Chebyshev interpolation gives the starting coefficients
    nodes = [(1 - math.cos((2 * k + 1) * math.pi / 6)) / 2 for k in range(3)]
    at_nodes = np.array([[function((i + n) / SEGMENTS) for n in nodes] for i in range(count)]) + bias
    x0, x1, x2 = nodes
    w0 = at_nodes[:, 0] / ((x0 - x1) * (x0 - x2))
    w1 = at_nodes[:, 1] / ((x1 - x0) * (x1 - x2))
    w2 = at_nodes[:, 2] / ((x2 - x0) * (x2 - x1))
    second = w0 + w1 + w2
    first = -(w0 * (x1 + x2) + w1 * (x0 + x2) + w2 * (x0 + x1))

    def error(linear, curvature):
        partial = linear[:, None] * offsets[None, :]
        partial += curvature[:, None] * squares[None, :] << (SUM_FRACTION - SQUARE_FRACTION - SQUARE_BITS)
        residual = target - partial / float(1 << SUM_FRACTION)
        middle = 0.5 * (np.nanmax(residual, 1) + np.nanmin(residual, 1))
        base = np.floor(middle * (1 << CONSTANT_FRACTION)).astype(np.int64)
        best = np.full(count, np.inf)
        chosen = np.zeros(count, np.int64)
        for delta in (-1, 0, 1, 2):
            constant = np.where(fixed, fixed_constant, base + delta)
            total = (constant[:, None] << (SUM_FRACTION - CONSTANT_FRACTION)) + partial
            value = np.maximum(total, 0) >> shift
            worst = np.nanmax(np.abs(value / float(1 << output_fraction) - target), 1)
            worst = np.round(worst * 2.0 ** 44)
            better = worst < best
            best = np.where(better, worst, best)
            chosen = np.where(better, constant, chosen)
        return best, chosen

    result = None
    centre_square = np.round(second * (1 << SQUARE_FRACTION)).astype(np.int64)
    centre_linear = np.round(first * (1 << LINEAR_FRACTION)).astype(np.int64)
    span = (4 << (LINEAR_FRACTION - SQUARE_FRACTION)) + 8
    for delta in range(-2, 3):
        curvature = centre_square + delta
        low = centre_linear - span
        high = centre_linear + span
        while np.any(high - low > 3):
            third = (high - low) // 3
            left = low + third
            right = high - third
            left_error, _ = error(left, curvature)
            right_error, _ = error(right, curvature)
            open_range = high - low > 3
            high = np.where(open_range & (left_error <= right_error), right, high)
            low = np.where(open_range & (left_error > right_error), left, low)
        for step_linear in range(4):
            linear = low + step_linear
            worst, constant = error(linear, curvature)
            if result is None:
                result = [worst, constant, linear, curvature]
                continue
            better = worst < result[0]
            result = [np.where(better, new, old) for new, old in zip((worst, constant, linear, curvature), result)]
    entries = list(zip(result[1].tolist(), result[2].tolist(), result[3].tolist()))
    for constant, linear, curvature in entries:
        assert 0 <= constant < 1 << CONSTANT_WIDTH
        assert -(1 << (LINEAR_WIDTH - 1)) <= linear < 1 << (LINEAR_WIDTH - 1)
        assert -(1 << (SQUARE_WIDTH - 1)) <= curvature < 1 << (SQUARE_WIDTH - 1)
    return entries


@functools.lru_cache(maxsize=None)
def coefficients():
    tables = {}
    for name, _, fraction, bias, parts in TABLES:
        tables[name] = []
        for function, start, end in parts:
            tables[name] += _fit(function, start, end, fraction, bias)
    assert all(entry[0] < 1 << CONSTANT_FRACTION for entry in tables['logarithm'])
    return tables


def truncate(value):
    """Clear every bit below the 24 most significant, as the result packing does."""
    length = np.frexp(value.astype(np.float64))[1]
    drop = np.maximum(length - 24, 0)
    return (value >> drop) << drop


def table_error(name):
    """Worst error of one table over every offset after truncation to 24 bits, as (absolute, relative)."""
    fraction = OUTPUT_FRACTION[name]
    parts = [part for table, _, _, _, part in TABLES if table == name][0]
    entries = coefficients()[name]
    offsets = np.arange(1 << OFFSET_BITS, dtype=np.int64)
    worst_absolute = 0.0
    worst_relative = 0.0
    first = 0
    for function, _, end in parts:
        values = np.vectorize(function)
        count = math.ceil(end * SEGMENTS)
        for i in range(count):
            total = quadratic_sum(entries[first + i], offsets)
            value = truncate(np.maximum(total, 0) >> (SUM_FRACTION - fraction))
            points = (i + offsets / float(1 << OFFSET_BITS)) / SEGMENTS
            value = value[points <= end]
            exact = values(points[points <= end])
            difference = np.abs(value / float(1 << fraction) - exact)
            worst_absolute = max(worst_absolute, difference.max())
            nonzero = exact > 0
            worst_relative = max(worst_relative, (difference[nonzero] / exact[nonzero]).max())
        first += count
    return worst_absolute, worst_relative


def _hex(value, width):
    return f"{width}'h{value & ((1 << width) - 1):0{(width + 3) // 4}x}"


def verilog_text():
    tables = coefficients()
    entry_width = CONSTANT_WIDTH + LINEAR_WIDTH + SQUARE_WIDTH
    lines = [
        '// Scalar slot coefficient tables, generated by model/scalar_tables.py.',
        '',
        'module scalar_table (',
        '  input  logic [2:0]  table_select,',
        '  input  logic [6:0]  index,',
        f'  output logic [{CONSTANT_WIDTH - 1}:0] constant_term,',
        f'  output logic [{LINEAR_WIDTH - 1}:0] linear_term,',
        f'  output logic [{SQUARE_WIDTH - 1}:0] square_term',
        ');',
        '',
    ]
    for name, _, _, _, _ in TABLES:
        lines.append(f'  logic [{entry_width - 1}:0] {name}_entry;')
    lines.append(f'  logic [{entry_width - 1}:0] entry;')
    for name, title, _, _, _ in TABLES:
        entries = tables[name]
        bits = (len(entries) - 1).bit_length()
        lines += ['', f'  // {title}', '  always_comb begin', f'    case (index[{bits - 1}:0])']
        for i, (constant, linear, curvature) in enumerate(entries):
            fields = ', '.join([_hex(constant, CONSTANT_WIDTH), _hex(linear, LINEAR_WIDTH),
                                _hex(curvature, SQUARE_WIDTH)])
            lines.append(f"      {bits}'d{i}: {name}_entry = {{{fields}}};")
        if len(entries) < 1 << bits:
            lines.append(f"      default: {name}_entry = '0;")
        lines += ['    endcase', '  end']
    lines += ['', '  // TABLE SELECT', '  always_comb begin', '    case (table_select)']
    for code, (name, _, _, _, _) in enumerate(TABLES):
        lines.append(f"      3'd{code}: entry = {name}_entry;")
    lines += [
        "      default: entry = '0;",
        '    endcase',
        '  end',
        '',
        f'  assign constant_term = entry[{entry_width - 1}:{LINEAR_WIDTH + SQUARE_WIDTH}];',
        f'  assign linear_term = entry[{LINEAR_WIDTH + SQUARE_WIDTH - 1}:{SQUARE_WIDTH}];',
        f'  assign square_term = entry[{SQUARE_WIDTH - 1}:0];',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def write_verilog(path):
    with open(path, 'w') as handle:
        handle.write(verilog_text())


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description='Fit the scalar slot tables and write their RTL.')
    parser.add_argument('--output', default=os.path.join(root, 'rtl', 'scalar_table.sv'))
    parser.add_argument('--check', action='store_true', help='report each table error over every offset')
    arguments = parser.parse_args()
    write_verilog(arguments.output)
    if arguments.check:
        for name, _, _, _, _ in TABLES:
            absolute, relative = table_error(name)
            print(f'{name:12s} absolute 2^{math.log2(absolute):6.2f}  relative 2^{math.log2(relative):6.2f}')


if __name__ == '__main__':
    main()

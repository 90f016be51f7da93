import glob
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases
from asm import AsmError, assemble, assemble_bundle, assemble_file, disassemble
from ginan import Machine, ModelError


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def vector(*values):
    return sum(bits(value) << (32 * j) for j, value in enumerate(values))


def run(source, batch, machine=None):
    machine = machine or Machine()
    loads, _ = assemble(source)
    for load in loads:
        machine.load(load.beats())
    return machine, machine.run_batch(batch)


def expect_error(error, action):
    try:
        action()
    except error as caught:
        return str(caught)
    raise AssertionError(f"expected {error.__name__}")


# ARITHMETIC AND OPERANDS

def test_mad_exact():
    source = """
    .load
    .attributes 2
    .const 0 0.5 -1.0 2.0 0.25
    mov r0, v1
    mad o0, v0, c[0], r0 ; end
    """
    _, result = run(source, [[vector(1.0, 2.0, 3.0, 4.0), vector(1.0, 1.0, 1.0, 1.0)]])
    assert result.beats == [(True, vector(1.5, -1.0, 7.0, 2.0))]


def test_swizzle_then_negate_and_sources():
    source = """
    .load
    .exports 3
    mov o0, -v0.wzyx
    mad o1, one, -zero, src7
    add o2, one.x, -one ; end
    """
    _, result = run(source, [[vector(1.0, -2.0, 0.0, 8.0)]])
    assert result.beats[0] == (False, vector(-8.0, -0.0, 2.0, -1.0))
    assert result.beats[1] == (False, vector(0.0, 0.0, 0.0, 0.0))
    assert result.beats[2] == (True, vector(0.0, 0.0, 0.0, 0.0))


def test_scalar_wins_overlap():
    source = """
    .load
    .attributes 2
    .exports 2
    mov r0, v1
    mul o0, v0, r0 ; smov o0.xz, v0.w
    mul r1, v0, r0 ; smov r1.yw, -r0.x
    mov o1, r1 ; end
    """
    _, result = run(source, [[vector(2.0, 3.0, 4.0, 5.0), vector(0.5, 0.5, 0.5, 0.5)]])
    assert result.beats[0] == (False, vector(5.0, 1.5, 5.0, 2.5))
    assert result.beats[1] == (True, vector(1.0, -0.5, 2.0, -0.5))


def test_relative_reads():
    source = """
    .load
    .const 0 1.0 1.0 1.0 1.0
    .const 5 5.0 5.0 5.0 5.0
    .const 255 9.0 9.0 9.0 9.0
    .exports 3
    arl a0, v0.x
    mov o0, c[3+a0]     ; arl a0, v0.y
    mov o1, c[3+a0]
    arl a0, v0.z
    mov o2, c[255+a0]   ; end
    """
    _, result = run(source, [[vector(2.75, -4.0, 1.0e9, 0.0)]])
    assert result.beats[0][1] == vector(5.0, 5.0, 5.0, 5.0)
    assert result.beats[1][1] == 0
    assert result.beats[2][1] == 0


# FLOW

def test_loop_count_and_address():
    source = """
    .load
    .integer 1 5 2 3
    .fill 0 20
    mov r0, zero
    mov r1, zero
    loop i1, done
    top:
    add r0, r0, one
    add r1, r1, c[aL] ; endloop top
    done:
    add o0, r0, r1 ; end
    """
    machine = Machine()
    machine.trace = []
    _, result = run(source, [[0]], machine)
    total = sum(2 + 3 * n + 0.125 for n in range(5))
    assert result.beats[0][1] & 0xFFFFFFFF == bits(5.0 + total)
    assert len(machine.trace) == 3 + 2 * 5 + 1


def test_loop_address_wraps():
    source = """
    .load
    .integer 0 5 127 127
    .fill 0 255
    mov r0, zero
    loop i0, done
    top:
    add r0, r0, c[aL] ; endloop top
    done:
    mov o0, r0 ; end
    """
    _, result = run(source, [[0]])
    assert result.beats[0][1] & 0xFFFFFFFF == bits(127.125 + 254.125)


def test_stack_overflow_and_underflow():
    source = """
    .load
    call one
    mov o0, one ; end
    one: call two
    return
    two: call three
    return
    three: call four
    return
    four: call five
    return
    five: return
    """
    machine = Machine()
    machine.trace = []
    _, result = run(source, [[0]], machine)
    assert (result.overflow, result.underflow) == (True, False)
    assert machine.trace == [0, 2, 4, 6, 8, 10, 7, 5, 3, 1]
    _, result = run(".load\nmov o0, one ; return if b0\nreturn\nmov o0, zero ; end", [[0]])
    assert (result.overflow, result.underflow) == (False, True)
    assert result.beats == [(True, vector(1.0, 1.0, 1.0, 1.0))]


def test_partial_batch_exports():
    source = ".load\n.exports 2\nmov o0, v0\nmov o1, one ; end"
    _, result = run(source, [[vector(1.0, 2.0, 3.0, 4.0)] for _ in range(3)])
    assert len(result.beats) == 6
    assert [last for last, _ in result.beats] == [False, True] * 3


# STRICT CHECKS

def test_unspecified_reads_fail():
    cases = [
        ".load\nmov o0, r5 ; end",
        ".load\n.attributes 2\nmov o0, v2 ; end",
        ".load\n.exports 2\nmov o0, one ; end",
        ".load\nmov o0.xyz, one ; end",
        ".load\nmov o0, c[7] ; end",
        ".load\nspin: jump spin",
    ]
    for source in cases:
        expect_error(ModelError, lambda: run(source, [[0, 0]] if "attributes 2" in source else [[0]]))


# ASSEMBLER

def test_round_trip_programs():
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.vsa"))):
        loads, _ = assemble_file(path)
        for load in loads:
            for address, value in load.bundles.items():
                text = disassemble(value)
                assert assemble_bundle(text, {}) == value, f"{path} {address:#x}: {text}"


def test_round_trip_random():
    rng = random.Random(11)
    for _ in range(2000):
        value = rng.getrandbits(128)
        assert assemble_bundle(disassemble(value), {}) == value


def test_bad_input_fails():
    cases = [
        "mad r0, r1, r2",
        "mad r0, r1, r2, r3, r4",
        "mad r0, r1, r2, r3 ; add r4, r5, r6",
        "add r0, c[1], c[2]",
        "add r0, v1, v2",
        "mad r0, r1, r2, r3 ; rcp r4.x, r5.x",
        "mov r0.yx, r1",
        "mov r64, r1",
        "mov r0, c[256]",
        "jump nowhere",
        "rcp r0.x, r1",
        "frobnicate r0, r1",
        "vop=16",
    ]
    for text in cases:
        expect_error(AsmError, lambda: assemble_bundle(text, {}))
    expect_error(AsmError, lambda: assemble("mov r0, r1"))
    expect_error(AsmError, lambda: assemble(".load\n.exports 17"))


# VECTOR FILES

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_cases.HEADER.strip()
    return [int(line, 16) for line in lines[1:]]


def test_vector_files_current():
    for name, kinds, sizes, seed in make_cases.CASE_LIST:
        base = os.path.join(ROOT, "tests", "cases", name)
        loads, batches, results = make_cases.build(name, kinds, sizes, seed)
        index = read_hex(base + ".index.hex")
        load_beats = read_hex(base + ".ld.hex")
        attribute_beats = read_hex(base + ".attr.hex")
        export_beats = read_hex(base + ".exp.hex")
        assert index[0] == (len(loads) << 16) | len(batches)
        entries = index[1:]
        load_entries = entries[: len(loads)]
        attribute_entries = entries[len(loads): len(loads) + len(batches)]
        export_entries = entries[len(loads) + len(batches): len(loads) + len(batches) + len(results)]
        flags = entries[len(loads) + len(batches) + len(results):]
        assert len(flags) == len(results)
        for (start, count), load in zip(((e >> 16, e & 0xFFFF) for e in load_entries), loads):
            beats = load.beats()
            assert [(b >> 128) & 0x3FF for b in load_beats[start:start + count]] == [a for a, _, _ in beats]
            assert [b >> 138 for b in load_beats[start:start + count]] == [int(last) for _, _, last in beats]
            assert {a for a, _, _ in beats} >= set(range(0x300, 0x306))
        for entry, batch in zip(attribute_entries, batches):
            start, count = entry >> 16, entry & 0xFFFF
            values = [value for vertex in batch for value in vertex]
            assert [b & ((1 << 128) - 1) for b in attribute_beats[start:start + count]] == values
            assert [b >> 128 for b in attribute_beats[start:start + count]] == [0] * (count - 1) + [1]
        for entry, flag, result in zip(export_entries, flags, results):
            start, count = entry >> 16, entry & 0xFFFF
            assert [(b >> 128 == 1, b & ((1 << 128) - 1)) for b in export_beats[start:start + count]] == result.beats
            assert flag == (int(result.underflow) << 1) | int(result.overflow)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

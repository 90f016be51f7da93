import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from asm import FIELDS, get_field
from fp32 import arl, vec4_op
from scalar import scalar_op

ZERO_VECTOR = (0, 0, 0, 0)
ONE_VECTOR = (0x3F800000,) * 4
SIGN = 0x80000000

VEC4_WRITES = range(1, 14)
SCALAR_WRITES = range(1, 10)
VEC4_OPERANDS = {1: 1, 2: 2, 3: 2, 4: 3, 5: 2, 6: 2, 7: 2, 8: 2, 9: 2, 10: 2, 11: 1, 12: 1, 13: 3}

STEP_LIMIT = 1 << 16

DECODED = {}

BatchResult = collections.namedtuple("BatchResult", "beats overflow underflow")


class ModelError(Exception):
    pass


def unpack(value):
    return tuple((value >> (32 * j)) & 0xFFFFFFFF for j in range(4))


def pack(vector):
    return sum(component << (32 * j) for j, component in enumerate(vector))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode(bits):
    if bits not in DECODED:
        DECODED[bits] = {name: get_field(bits, name) for name, _, _ in FIELDS}
    return DECODED[bits]


def swizzle(vector, code):
    return tuple(vector[(code >> (2 * j)) & 3] for j in range(4))


class Machine:
    def __init__(self, lanes=2, strict=True):
        self.lanes = lanes
        self.strict = strict
        self.trace = None
        self.bundles = [0] * 512
        self.constants = [0] * 256
        self.bundle_written = [False] * 512
        self.constant_written = [False] * 256
        self.reset()

    def reset(self):
        self.program = 0
        self.booleans = 0
        self.integer = [0] * 4
        slots = 4 * self.lanes
        self.inputs = [[[ZERO_VECTOR] * 16 for _ in range(slots)] for _ in range(2)]
        self.outputs = [[[ZERO_VECTOR] * 16 for _ in range(slots)] for _ in range(2)]
        self.temporaries = [[ZERO_VECTOR] * 64 for _ in range(slots)]
        self.half = 0

    # STATE REGISTERS

    @property
    def start(self):
        return self.program & 0x1FF

    @property
    def attribute_count(self):
        return ((self.program >> 16) & 15) + 1

    @property
    def export_count(self):
        return ((self.program >> 24) & 15) + 1

    def loop_register(self, index):
        value = self.integer[index]
        return value & 0xFF, signed(value >> 8, 8), signed(value >> 16, 8)

    # STATE LOAD

    def load(self, beats):
        for beat in beats:
            address, data = beat[0], beat[1]
            if address < 0x200:
                self.bundles[address] = data
                self.bundle_written[address] = True
            elif address < 0x300:
                self.constants[address - 0x200] = data
                self.constant_written[address - 0x200] = True
            elif address == 0x300:
                self.program = data & 0x0F0F01FF
            elif address == 0x301:
                self.booleans = data & 0xFFFF
            elif 0x302 <= address <= 0x305:
                self.integer[address - 0x302] = data & 0xFFFFFF

    # BATCH

    def fail(self, pc, message):
        raise ModelError(f"bundle {pc:#05x}: {message}")

    def run_batch(self, attributes):
        slots = 4 * self.lanes
        count = len(attributes)
        if not 1 <= count <= slots:
            raise ModelError(f"a batch holds 1 to {slots} vertices, not {count}")
        attribute_count = self.attribute_count
        half = self.half
        loaded = []
        for vertex, values in enumerate(attributes):
            if len(values) > attribute_count or not values:
                raise ModelError(f"vertex {vertex} has {len(values)} attributes, A is {attribute_count}")
            if len(values) < attribute_count and vertex != count - 1:
                raise ModelError(f"vertex {vertex} is short but not the last of its batch")
            for index, value in enumerate(values):
                self.inputs[half][vertex][index] = unpack(value)
            loaded.append(len(values))

        inputs = self.inputs[half]
        outputs = self.outputs[half]
        temporary_written = [0] * 64
        output_written = [0] * 16
        address = [0] * slots
        loop_address = 0
        counter = 0
        step = None
        stack = []
        overflow = underflow = False
        pc = self.start

        for _ in range(STEP_LIMIT):
            if self.strict and not self.bundle_written[pc]:
                self.fail(pc, "bundle never loaded")
            field = decode(self.bundles[pc])
            if self.trace is not None:
                self.trace.append(pc)

            # OPERAND USE
            vop, sop = field["vop"], field["sop"]
            scalar_writes = sop in SCALAR_WRITES and field["smask"] != 0
            vmask = field["vmask"] if vop in VEC4_WRITES else 0
            same_register = field["vfile"] == field["sfile"] and (
                field["vdst"] == field["sdst"]
                if field["vfile"] == 0
                else (field["vdst"] & 15) == (field["sdst"] & 15)
            )
            if same_register and scalar_writes:
                vmask &= ~field["smask"]
            if self.strict and same_register and sop not in SCALAR_WRITES and field["smask"] & vmask:
                self.fail(pc, "scalar mask overlaps the vec4 mask with no scalar operation")
            used = [set(), set(), set()]
            if vmask:
                for slot in range(VEC4_OPERANDS[vop]):
                    used[slot].update(j for j in range(4) if vmask >> j & 1)
            if scalar_writes:
                used[field["ssel"] % 3].add(field["scomp"])
            if field["arl"]:
                used[field["asel"] % 3].add(field["acomp"])
            self.check_reads(pc, field, used, temporary_written, attribute_count)
            constant_used = any(field[letter + "src"] == 3 and used[slot] for slot, letter in enumerate("abc"))

            # VERTICES
            for vertex in range(slots):
                held = vertex < count
                temporaries = self.temporaries[vertex]
                sources = [
                    temporaries[field["t0"]],
                    temporaries[field["t1"]],
                    temporaries[field["t2"]],
                    self.read_constant(pc, field, address[vertex], loop_address, held and constant_used),
                    inputs[vertex][field["vaddr"]],
                    ZERO_VECTOR,
                    ONE_VECTOR,
                    ZERO_VECTOR,
                ]
                if held and field["vaddr"] >= loaded[vertex] and any(
                    field[letter + "src"] == 4 and used[slot]
                    for slot, letter in enumerate("abc")
                ):
                    if self.strict:
                        self.fail(pc, f"vertex {vertex} reads v{field['vaddr']}, cut short by attr_last")
                operands = []
                for letter in "abc":
                    vector = swizzle(sources[field[letter + "src"]], field[letter + "swz"])
                    if field[letter + "neg"]:
                        vector = tuple(component ^ SIGN for component in vector)
                    operands.append(vector)

                if vmask:
                    a, b, c = operands
                    result = tuple(vec4_op(vop, a[j], b[j], c[j]) for j in range(4))
                    self.write(field["vfile"], field["vdst"], vmask, result, vertex, outputs)
                if scalar_writes:
                    value = scalar_op(sop, operands[field["ssel"] % 3][field["scomp"]])
                    self.write(field["sfile"], field["sdst"], field["smask"], (value,) * 4, vertex, outputs)
                if field["arl"]:
                    address[vertex] = arl(operands[field["asel"] % 3][field["acomp"]])

            for file, register, mask in (
                (field["vfile"], field["vdst"], vmask),
                (field["sfile"], field["sdst"], field["smask"] if scalar_writes else 0),
            ):
                if file:
                    output_written[register & 15] |= mask
                else:
                    temporary_written[register] |= mask

            # FLOW
            flow = field["flow"]
            condition = {
                0: True,
                1: bool(self.booleans >> field["k"] & 1),
                2: not self.booleans >> field["k"] & 1,
                3: True,
            }[field["cond"]]
            following = (pc + 1) & 0x1FF
            target = field["target"]
            if flow == 1:
                pc = target if condition else following
            elif flow == 2:
                if condition and len(stack) == 4:
                    overflow = True
                    pc = target
                elif condition:
                    stack.append(following)
                    pc = target
                else:
                    pc = following
            elif flow == 3:
                if condition and stack:
                    pc = stack.pop()
                elif condition:
                    underflow = True
                    break
                else:
                    pc = following
            elif flow == 4:
                counter, start, step = self.loop_register(field["k"] & 3)
                loop_address = signed(start, 10)
                pc = target if counter == 0 else following
            elif flow == 5:
                if step is None and self.strict:
                    self.fail(pc, "ENDLOOP before any LOOP of the batch")
                counter = (counter - 1) & 0xFF
                loop_address = signed(loop_address + (step or 0), 10)
                pc = target if counter else following
            elif flow == 6:
                break
            else:
                pc = following
        else:
            raise ModelError(f"program from {self.start:#05x} did not end within {STEP_LIMIT} bundles")

        # EXPORT
        export_count = self.export_count
        if self.strict:
            for register in range(export_count):
                if output_written[register] != 0xF:
                    raise ModelError(f"o{register} exported but not fully written in this batch")
        beats = []
        for vertex in range(count):
            for register in range(export_count):
                beats.append((register == export_count - 1, pack(outputs[vertex][register])))
        self.half ^= 1
        return BatchResult(beats, overflow, underflow)

    def read_constant(self, pc, field, vertex_address, loop_address, checked):
        mode = field["cmode"]
        offset = vertex_address if mode == 1 else loop_address if mode == 2 else 0
        address = field["cbase"] + offset
        if not 0 <= address <= 255:
            return ZERO_VECTOR
        if checked and self.strict and not self.constant_written[address]:
            self.fail(pc, f"reads c[{address}], never loaded")
        return unpack(self.constants[address])

    def check_reads(self, pc, field, used, temporary_written, attribute_count):
        for slot, letter in enumerate("abc"):
            if not used[slot]:
                continue
            source = field[letter + "src"]
            components = {(field[letter + "swz"] >> (2 * j)) & 3 for j in used[slot]}
            if source < 3:
                register = field["t" + str(source)]
                missing = [j for j in components if not temporary_written[register] >> j & 1]
                if missing and self.strict:
                    self.fail(pc, f"reads r{register}.{''.join('xyzw'[j] for j in sorted(missing))} before writing it")
            elif source == 4 and field["vaddr"] >= attribute_count and self.strict:
                self.fail(pc, f"reads v{field['vaddr']} with A = {attribute_count}")

    def write(self, file, register, mask, result, vertex, outputs):
        if not mask:
            return
        bank = outputs[vertex] if file else self.temporaries[vertex]
        index = register & 15 if file else register
        old = bank[index]
        bank[index] = tuple(result[j] if mask >> j & 1 else old[j] for j in range(4))


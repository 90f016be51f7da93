# One line holds one bundle, with its operations separated by ';' in any
# order. A bundle takes at most one vec4 operation, one scalar operation,
# one arl and one flow operation, and any number of field overrides.
#
#   mad r3, c[4+a0], r0.wzyx, -r3 ; rcp r1.x, v0.y ; arl a0, r2.x ; endloop top
#
# A destination is rN or oN with an optional write mask in xyzw order. A
# vec4 operand is [-]source[.swizzle] with one or four swizzle letters, and
# a scalar or arl operand is [-]source.c with the source component c. The
# sources are rN, vN, cN or c[N], c[N+a0], c[N+aL], zero, one and src7
# (codes 5, 6 and 7). Vec4 operands fill A, B and C in order. A scalar or
# arl operand shares an operand that reads the same source with the same
# negate, or else takes the next free one.
#
# The flow operations are next, end, jump T, call T, return, loop iK, T and
# endloop T. Jump, call and return take an optional "if bK" or "if !bK".
# The target of loop lies past the loop, that of endloop is the loop's
# first bundle. An override field=value is applied last, so that every bit
# pattern can be written. Labels end with ':' and comments start with '//'.
#
# A .load directive starts a state load, which writes the bundles and
# constants that follow and all six state words. The state words are set
# by .start, .attributes, .exports, .boolean K V and .integer K COUNT START
# STEP, and carry over to the next load. .const N x y z w writes c[N] from
# floats or 0x raw bits, .fill FIRST LAST writes n + 0.125 (j + 1) into
# component j of c[n], .word ADDRESS DATA adds a raw load beat and .org N
# moves the bundle address.

import re
import struct
import sys

FIELDS = [
    ("t0", 0, 6),
    ("t1", 6, 6),
    ("t2", 12, 6),
    ("cbase", 18, 8),
    ("cmode", 26, 2),
    ("vaddr", 28, 4),
    ("asrc", 32, 3),
    ("bsrc", 35, 3),
    ("csrc", 38, 3),
    ("vdst", 41, 6),
    ("vfile", 47, 1),
    ("vmask", 48, 4),
    ("sdst", 52, 6),
    ("sfile", 58, 1),
    ("smask", 59, 4),
    ("reserved63", 63, 1),
    ("target", 64, 9),
    ("flow", 73, 3),
    ("cond", 76, 2),
    ("k", 78, 4),
    ("vop", 82, 4),
    ("sop", 86, 4),
    ("ssel", 90, 2),
    ("scomp", 92, 2),
    ("arl", 94, 1),
    ("asel", 95, 2),
    ("acomp", 97, 2),
    ("aswz", 99, 8),
    ("bswz", 107, 8),
    ("cswz", 115, 8),
    ("aneg", 123, 1),
    ("bneg", 124, 1),
    ("cneg", 125, 1),
    ("reserved126", 126, 2),
]
FIELD = {name: (low, width) for name, low, width in FIELDS}

VEC4_OPS = {
    "mov": (1, 1),
    "add": (2, 2),
    "mul": (3, 2),
    "mad": (4, 3),
    "min": (5, 2),
    "max": (6, 2),
    "slt": (7, 2),
    "sge": (8, 2),
    "seq": (9, 2),
    "sne": (10, 2),
    "frc": (11, 1),
    "flr": (12, 1),
    "sel": (13, 3),
}
VEC4_NAMES = {code: (name, count) for name, (code, count) in VEC4_OPS.items()}

SCALAR_OPS = {
    "rcp": 1,
    "rsq": 2,
    "ex2": 3,
    "lg2": 4,
    "sin": 5,
    "cos": 6,
    "f2i": 7,
    "i2f": 8,
    "smov": 9,
}
SCALAR_NAMES = {code: name for name, code in SCALAR_OPS.items()}

FLOW_CODES = {
    "next": 0,
    "jump": 1,
    "call": 2,
    "return": 3,
    "loop": 4,
    "endloop": 5,
    "end": 6,
}

COMPONENTS = "xyzw"
IDENTITY = 0xE4
SOURCE_NAMES = {5: "zero", 6: "one", 7: "src7"}


class AsmError(Exception):
    pass


def get_field(bits, name):
    low, width = FIELD[name]
    return (bits >> low) & ((1 << width) - 1)


def set_field(bits, name, value):
    low, width = FIELD[name]
    if value < 0 or value >= (1 << width):
        raise AsmError(f"value {value} does not fit field {name}")
    mask = ((1 << width) - 1) << low
    return (bits & ~mask) | (value << low)


def float_bits(text):
    text = text.strip()
    if text.lower().startswith("0x"):
        value = int(text, 16)
        if value >= 1 << 32:
            raise AsmError(f"raw constant {text} wider than 32 bits")
        return value
    try:
        value = float(text)
    except ValueError:
        raise AsmError(f"bad number {text!r}")
    if value != value:
        return 0x7FC00000
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        raise AsmError(f"{text} does not fit FP32")


def parse_int(text):
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f"bad integer {text!r}")


def vector_bits(components):
    value = 0
    for j, component in enumerate(components):
        value |= (component & 0xFFFFFFFF) << (32 * j)
    return value


# OPERANDS

SOURCE_PATTERN = re.compile(
    r"^(?P<negate>-)?(?P<source>r\d+|v\d+|c\d+|c\[[^\]]*\]|zero|one|src7)"
    r"(?:\.(?P<swizzle>[xyzw]+))?$"
)
CONSTANT_PATTERN = re.compile(
    r"^c\[\s*(?:(\d+|0x[0-9a-fA-F]+)\s*(?:\+\s*(a0|aL))?"
    r"|(a0|aL)\s*(?:\+\s*(\d+|0x[0-9a-fA-F]+))?)\s*\]$"
)


def parse_source(text):
    if text in ("zero", "one", "src7"):
        return (text,)
    if text[0] in "rv":
        number = int(text[1:])
        limit = 64 if text[0] == "r" else 16
        if number >= limit:
            raise AsmError(f"register {text} out of range")
        return (text[0], number)
    if re.fullmatch(r"c\d+", text):
        base = int(text[1:])
        mode = 0
    else:
        match = CONSTANT_PATTERN.match(text)
        if not match:
            raise AsmError(f"bad constant reference {text!r}")
        number = match.group(1) or match.group(4) or "0"
        register = match.group(2) or match.group(3)
        base = int(number, 0)
        mode = {None: 0, "a0": 1, "aL": 2}[register]
    if base > 255:
        raise AsmError(f"constant base {base} out of range")
    return ("c", base, mode)


def parse_vector_operand(text):
    match = SOURCE_PATTERN.match(text.strip())
    if not match:
        raise AsmError(f"bad operand {text!r}")
    swizzle = match.group("swizzle")
    if swizzle is None:
        code = IDENTITY
    elif len(swizzle) == 1:
        code = COMPONENTS.index(swizzle) * 0x55
    elif len(swizzle) == 4:
        code = 0
        for j, letter in enumerate(swizzle):
            code |= COMPONENTS.index(letter) << (2 * j)
    else:
        raise AsmError(f"swizzle of {text!r} needs one or four letters")
    return parse_source(match.group("source")), code, bool(match.group("negate"))


def parse_scalar_operand(text):
    match = SOURCE_PATTERN.match(text.strip())
    if not match or match.group("swizzle") is None or len(match.group("swizzle")) != 1:
        raise AsmError(f"scalar operand {text!r} needs one component, e.g. r1.y")
    component = COMPONENTS.index(match.group("swizzle"))
    return parse_source(match.group("source")), component, bool(match.group("negate"))


def parse_destination(text):
    match = re.fullmatch(r"([ro])(\d+)(?:\.([xyzw]+))?", text.strip())
    if not match:
        raise AsmError(f"bad destination {text!r}")
    register = int(match.group(2))
    if register >= (64 if match.group(1) == "r" else 16):
        raise AsmError(f"destination {text} out of range")
    letters = match.group(3) or "xyzw"
    mask = 0
    previous = -1
    for letter in letters:
        index = COMPONENTS.index(letter)
        if index <= previous:
            raise AsmError(f"mask of {text!r} must be in xyzw order")
        previous = index
        mask |= 1 << index
    return int(match.group(1) == "o"), register, mask


# BUNDLE ASSEMBLY

class BundleBuilder:
    def __init__(self):
        self.temporaries = []
        self.constant = None
        self.input = None
        self.operands = [None, None, None]
        self.bits = 0

    def source_code(self, source):
        kind = source[0]
        if kind == "r":
            if source[1] not in self.temporaries:
                if len(self.temporaries) == 3:
                    raise AsmError("more than three temporaries read in one bundle")
                self.temporaries.append(source[1])
            return self.temporaries.index(source[1])
        if kind == "c":
            if self.constant is not None and self.constant != source[1:]:
                raise AsmError("two different constants read in one bundle")
            self.constant = source[1:]
            return 3
        if kind == "v":
            if self.input is not None and self.input != source[1]:
                raise AsmError("two different input registers read in one bundle")
            self.input = source[1]
            return 4
        return {"zero": 5, "one": 6, "src7": 7}[kind]

    def place(self, slot, source, swizzle, negate):
        code = self.source_code(source)
        self.operands[slot] = (source, swizzle, negate)
        self.bits = set_field(self.bits, "abc"[slot] + "src", code)
        self.bits = set_field(self.bits, "abc"[slot] + "swz", swizzle)
        self.bits = set_field(self.bits, "abc"[slot] + "neg", int(negate))

    def component_operand(self, source, component, negate):
        for slot, operand in enumerate(self.operands):
            if operand is None:
                continue
            used_source, swizzle, used_negate = operand
            if used_source != source or used_negate != negate:
                continue
            for j in range(4):
                if (swizzle >> (2 * j)) & 3 == component:
                    return slot, j
        for slot in range(3):
            if self.operands[slot] is None:
                self.place(slot, source, IDENTITY, negate)
                return slot, component
        raise AsmError("no operand left for the scalar or arl operand")

    def finish(self):
        for port, register in enumerate(self.temporaries):
            self.bits = set_field(self.bits, f"t{port}", register)
        if self.constant is not None:
            self.bits = set_field(self.bits, "cbase", self.constant[0])
            self.bits = set_field(self.bits, "cmode", self.constant[1])
        if self.input is not None:
            self.bits = set_field(self.bits, "vaddr", self.input)
        return self.bits


def split_arguments(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


def parse_condition(words):
    if not words:
        return 0, 0
    if len(words) != 2 or words[0] != "if":
        raise AsmError(f"bad condition {' '.join(words)!r}")
    match = re.fullmatch(r"(!)?b(\d+)", words[1])
    if not match or int(match.group(2)) > 15:
        raise AsmError(f"bad boolean {words[1]!r}")
    return (2 if match.group(1) else 1), int(match.group(2))


def resolve(text, labels):
    text = text.strip()
    if re.fullmatch(r"\d+|0x[0-9a-fA-F]+", text):
        value = int(text, 0)
    elif text in labels:
        value = labels[text]
    else:
        raise AsmError(f"unknown label {text!r}")
    if value > 511:
        raise AsmError(f"target {text} out of range")
    return value


def assemble_bundle(line, labels):
    builder = BundleBuilder()
    items = [item.strip() for item in line.split(";") if item.strip()]
    vec4 = scalar = address = flow = None
    overrides = []
    for item in items:
        word = item.split(None, 1)[0].lower()
        if "=" in item and re.fullmatch(r"\w+\s*=\s*\S+", item):
            name, value = [part.strip() for part in item.split("=")]
            if name not in FIELD:
                raise AsmError(f"unknown field {name!r}")
            overrides.append((name, parse_int(value)))
        elif word in VEC4_OPS:
            if vec4:
                raise AsmError("two vec4 operations in one bundle")
            vec4 = item
        elif word in SCALAR_OPS:
            if scalar:
                raise AsmError("two scalar operations in one bundle")
            scalar = item
        elif word == "arl":
            if address:
                raise AsmError("two arl operations in one bundle")
            address = item
        elif word in FLOW_CODES:
            if flow:
                raise AsmError("two flow operations in one bundle")
            flow = item
        else:
            raise AsmError(f"unknown operation {word!r}")

    if vec4:
        name, rest = (vec4.split(None, 1) + [""])[:2]
        code, count = VEC4_OPS[name.lower()]
        arguments = split_arguments(rest)
        if len(arguments) != count + 1:
            raise AsmError(f"{name} takes a destination and {count} operands")
        file, register, mask = parse_destination(arguments[0])
        builder.bits = set_field(builder.bits, "vop", code)
        builder.bits = set_field(builder.bits, "vfile", file)
        builder.bits = set_field(builder.bits, "vdst", register)
        builder.bits = set_field(builder.bits, "vmask", mask)
        for slot, text in enumerate(arguments[1:]):
            builder.place(slot, *parse_vector_operand(text))

    if scalar:
        name, rest = (scalar.split(None, 1) + [""])[:2]
        arguments = split_arguments(rest)
        if len(arguments) != 2:
            raise AsmError(f"{name} takes a destination and one operand")
        file, register, mask = parse_destination(arguments[0])
        source, component, negate = parse_scalar_operand(arguments[1])
        slot, index = builder.component_operand(source, component, negate)
        builder.bits = set_field(builder.bits, "sop", SCALAR_OPS[name.lower()])
        builder.bits = set_field(builder.bits, "sfile", file)
        builder.bits = set_field(builder.bits, "sdst", register)
        builder.bits = set_field(builder.bits, "smask", mask)
        builder.bits = set_field(builder.bits, "ssel", slot)
        builder.bits = set_field(builder.bits, "scomp", index)

    if address:
        arguments = split_arguments((address.split(None, 1) + [""])[1])
        if len(arguments) != 2 or arguments[0] != "a0":
            raise AsmError("arl takes a0 and one operand")
        source, component, negate = parse_scalar_operand(arguments[1])
        slot, index = builder.component_operand(source, component, negate)
        builder.bits = set_field(builder.bits, "arl", 1)
        builder.bits = set_field(builder.bits, "asel", slot)
        builder.bits = set_field(builder.bits, "acomp", index)

    if flow:
        words = flow.replace(",", " , ").split()
        name = words[0].lower()
        builder.bits = set_field(builder.bits, "flow", FLOW_CODES[name])
        if name in ("jump", "call"):
            if len(words) < 2:
                raise AsmError(f"{name} needs a target")
            builder.bits = set_field(builder.bits, "target", resolve(words[1], labels))
            cond, index = parse_condition(words[2:])
            builder.bits = set_field(builder.bits, "cond", cond)
            builder.bits = set_field(builder.bits, "k", index)
        elif name == "return":
            cond, index = parse_condition(words[1:])
            builder.bits = set_field(builder.bits, "cond", cond)
            builder.bits = set_field(builder.bits, "k", index)
        elif name == "loop":
            if len(words) != 4 or words[2] != "," or not re.fullmatch(r"i[0-3]", words[1]):
                raise AsmError("loop takes iK, target")
            builder.bits = set_field(builder.bits, "k", int(words[1][1]))
            builder.bits = set_field(builder.bits, "target", resolve(words[3], labels))
        elif name == "endloop":
            if len(words) != 2:
                raise AsmError("endloop takes a target")
            builder.bits = set_field(builder.bits, "target", resolve(words[1], labels))
        elif len(words) != 1:
            raise AsmError(f"{name} takes no operand")

    bits = builder.finish()
    for name, value in overrides:
        bits = set_field(bits, name, value)
    return bits


# PROGRAM FILES

class Load:
    def __init__(self, state):
        self.bundles = {}
        self.constants = {}
        self.words = []
        self.state = dict(state)
        self.state["booleans"] = list(state["booleans"])
        self.state["integers"] = [list(entry) for entry in state["integers"]]

    def state_words(self):
        state = self.state
        program = state["start"] | ((state["attributes"] - 1) << 16) | ((state["exports"] - 1) << 24)
        booleans = sum(value << index for index, value in enumerate(state["booleans"]))
        words = [(0x300, program), (0x301, booleans)]
        for index, (count, start, step) in enumerate(state["integers"]):
            words.append((0x302 + index, count | ((start & 0xFF) << 8) | ((step & 0xFF) << 16)))
        return words

    def beats(self):
        beats = sorted(self.bundles.items())
        beats += [(0x200 + index, value) for index, value in sorted(self.constants.items())]
        beats += self.words
        beats += self.state_words()
        return [(address, data, index == len(beats) - 1) for index, (address, data) in enumerate(beats)]


def strip_comment(line):
    return line.split("//", 1)[0].strip()


def assemble(text):
    lines = text.splitlines()
    labels = {}
    address = 0
    pending = []

    for number, raw in enumerate(lines, 1):
        line = strip_comment(raw)
        try:
            while True:
                match = re.match(r"^([A-Za-z_]\w*)\s*:\s*(.*)$", line)
                if not match:
                    break
                if match.group(1) in labels:
                    raise AsmError(f"label {match.group(1)!r} defined twice")
                labels[match.group(1)] = address
                line = match.group(2)
            if not line:
                continue
            if line.startswith("."):
                words = line.split()
                if words[0] == ".org":
                    address = parse_int(words[1])
                pending.append((number, "directive", words, None))
                continue
            if address > 511:
                raise AsmError("bundle address beyond 511")
            pending.append((number, "bundle", line, address))
            address += 1
        except (AsmError, IndexError) as error:
            raise AsmError(f"line {number}: {error}") from None

    state = {
        "start": 0,
        "attributes": 1,
        "exports": 1,
        "booleans": [0] * 16,
        "integers": [[0, 0, 0] for _ in range(4)],
    }
    loads = []
    for number, kind, content, bundle_address in pending:
        try:
            if kind == "bundle":
                if not loads:
                    raise AsmError("bundle before the first .load")
                loads[-1].bundles[bundle_address] = assemble_bundle(content, labels)
                continue
            words = content
            name = words[0]
            if name == ".load":
                loads.append(Load(state))
                continue
            if name == ".org":
                continue
            if not loads:
                raise AsmError(f"{name} before the first .load")
            current = loads[-1]
            if name == ".start":
                current.state["start"] = resolve(words[1], labels)
            elif name in (".attributes", ".exports"):
                value = parse_int(words[1])
                if not 1 <= value <= 16:
                    raise AsmError(f"{name} must be 1 to 16")
                current.state[name[1:]] = value
            elif name == ".boolean":
                index, value = parse_int(words[1]), parse_int(words[2])
                if index > 15 or value not in (0, 1):
                    raise AsmError(".boolean takes an index 0 to 15 and 0 or 1")
                current.state["booleans"][index] = value
            elif name == ".integer":
                index, count, start, step = (parse_int(word) for word in words[1:5])
                if index > 3 or not 0 <= count <= 255 or not -128 <= start <= 127 or not -128 <= step <= 127:
                    raise AsmError(".integer takes K 0-3, COUNT 0-255, START and STEP -128 to 127")
                current.state["integers"][index] = [count, start, step]
            elif name == ".const":
                if len(words) != 6:
                    raise AsmError(".const takes an index and four components")
                index = parse_int(words[1])
                if index > 255:
                    raise AsmError("constant index out of range")
                current.constants[index] = vector_bits([float_bits(word) for word in words[2:6]])
            elif name == ".fill":
                first, last = parse_int(words[1]), parse_int(words[2])
                if not 0 <= first <= last <= 255:
                    raise AsmError(".fill range out of order or out of range")
                for index in range(first, last + 1):
                    current.constants[index] = vector_bits(
                        [float_bits(str(index + 0.125 * (j + 1))) for j in range(4)]
                    )
            elif name == ".word":
                beat_address, data = parse_int(words[1]), parse_int(words[2])
                if beat_address > 0x3FF or data >= 1 << 128:
                    raise AsmError(".word takes a 10-bit address and 128-bit data")
                current.words.append((beat_address, data))
            else:
                raise AsmError(f"unknown directive {name}")
            state = current.state
        except (AsmError, IndexError) as error:
            raise AsmError(f"line {number}: {error}") from None
    if not loads:
        raise AsmError("no .load in the program")
    return loads, labels


def assemble_file(path):
    with open(path) as handle:
        return assemble(handle.read())


# DISASSEMBLY

def source_text(bits, code):
    if code < 3:
        return f"r{get_field(bits, 't' + str(code))}"
    if code == 3:
        base = get_field(bits, "cbase")
        mode = get_field(bits, "cmode")
        return f"c[{base}+a0]" if mode == 1 else f"c[{base}+aL]" if mode == 2 else f"c[{base}]"
    if code == 4:
        return f"v{get_field(bits, 'vaddr')}"
    return SOURCE_NAMES[code]


def operand_text(bits, slot):
    letter = "abc"[slot]
    text = source_text(bits, get_field(bits, letter + "src"))
    swizzle = get_field(bits, letter + "swz")
    if swizzle != IDENTITY:
        letters = "".join(COMPONENTS[(swizzle >> (2 * j)) & 3] for j in range(4))
        text += "." + (letters[0] if letters == letters[0] * 4 else letters)
    return ("-" if get_field(bits, letter + "neg") else "") + text


def component_text(bits, select, index):
    slot = select if select < 3 else 0
    letter = "abc"[slot]
    swizzle = get_field(bits, letter + "swz")
    text = source_text(bits, get_field(bits, letter + "src"))
    text += "." + COMPONENTS[(swizzle >> (2 * index)) & 3]
    return ("-" if get_field(bits, letter + "neg") else "") + text


def destination_text(file, register, mask):
    text = f"o{register & 15}" if file else f"r{register}"
    if mask and mask != 0xF:
        text += "." + "".join(COMPONENTS[j] for j in range(4) if mask >> j & 1)
    return text


def pretty(bits):
    items = []
    vop = get_field(bits, "vop")
    if vop in VEC4_NAMES:
        name, count = VEC4_NAMES[vop]
        destination = destination_text(get_field(bits, "vfile"), get_field(bits, "vdst"), get_field(bits, "vmask"))
        operands = ", ".join(operand_text(bits, slot) for slot in range(count))
        items.append(f"{name} {destination}, {operands}")
    sop = get_field(bits, "sop")
    if sop in SCALAR_NAMES:
        destination = destination_text(get_field(bits, "sfile"), get_field(bits, "sdst"), get_field(bits, "smask"))
        operand = component_text(bits, get_field(bits, "ssel"), get_field(bits, "scomp"))
        items.append(f"{SCALAR_NAMES[sop]} {destination}, {operand}")
    if get_field(bits, "arl"):
        items.append("arl a0, " + component_text(bits, get_field(bits, "asel"), get_field(bits, "acomp")))
    flow = get_field(bits, "flow")
    target = get_field(bits, "target")
    cond = get_field(bits, "cond")
    condition = f" if b{get_field(bits, 'k')}" if cond == 1 else f" if !b{get_field(bits, 'k')}" if cond == 2 else ""
    if flow in (1, 2):
        items.append(f"{'jump' if flow == 1 else 'call'} {target}{condition}")
    elif flow == 3:
        items.append("return" + condition)
    elif flow == 4:
        items.append(f"loop i{get_field(bits, 'k') & 3}, {target}")
    elif flow == 5:
        items.append(f"endloop {target}")
    elif flow == 6:
        items.append("end")
    return items


def disassemble(bits):
    items = pretty(bits)
    rebuilt = assemble_bundle(" ; ".join(items), {})
    for name, _, _ in FIELDS:
        if get_field(rebuilt, name) != get_field(bits, name):
            items.append(f"{name}={get_field(bits, name)}")
    return " ; ".join(items) if items else "next"


def main(arguments):
    if len(arguments) != 2:
        print("usage: asm.py PROGRAM.vsa", file=sys.stderr)
        return 2
    try:
        loads, _ = assemble_file(arguments[1])
    except AsmError as error:
        print(f"{arguments[1]}: {error}", file=sys.stderr)
        return 1
    for number, load in enumerate(loads):
        print(f"// load {number}")
        for address, bits in sorted(load.bundles.items()):
            print(f"{address:03x}  {bits:032x}  {disassemble(bits)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

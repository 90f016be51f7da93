#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
# Collects every net of the top module as a bit: the ports and wires as declared, and any net that a connection names
# without a declaration.
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.tokens = [match.group(0) for match in TOKEN.finditer(text) if not match.group(0).startswith(("//", "/*"))]
        self.position = 0
        self.ranges = {}
        self.nets = {}
        self.ports = set()
        self.modules = 0
        self.instances = 0
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure("the netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise Failure(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def parse(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word != "module":
                raise Failure(f"netlist: expected a module, found '{word}'")
            self.modules += 1
            if self.modules > 1:
                raise Failure("netlist: more than one module, but a flat netlist was expected")
            self.module()

    def module(self):
        self.next()
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                for net in left + self.expression():
                    self.use(net)
                self.expect(";")
            elif IDENTIFIER.match(word):
                self.instance()
            else:
                raise Failure(f"netlist: cannot read '{word}' at token {self.position}")

    def declaration(self, kind):
        bits = None
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            bits = (high, low)
        while True:
            name = plain(self.next())
            if bits:
                self.ranges[name] = bits
            for net in self.bits(name):
                self.nets.setdefault(net, 0)
                if kind != "wire":
                    self.ports.add(net)
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                raise Failure(f"netlist: cannot read declaration of {name}")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.next()
        if word == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise Failure(f"netlist: cannot read a concatenation at token {self.position}")
        if "'" in word:
            return []
        if not IDENTIFIER.match(word):
            raise Failure(f"netlist: cannot read '{word}' as a net at token {self.position}")
        name = plain(word)
        if self.tokens[self.position] == "[":
            self.next()
            high = int(self.next())
            if self.tokens[self.position] == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def use(self, net):
        self.nets[net] = self.nets.get(net, 0) + 1

    def instance(self):
        self.next()
        self.expect("(")
        self.instances += 1
        while True:
            word = self.next()
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                raise Failure(f"netlist: expected a pin, found '{word}' at token {self.position}")
            self.next()
            self.expect("(")
            if self.tokens[self.position] == ")":
                self.next()
                continue
            for net in self.expression():
                self.use(net)
            self.expect(")")
        self.expect(";")


# PARASITICS
# Reads the net names of every *D_NET, through the name map where the file has one. Escaped characters lose their
# backslash, so that they compare with the netlist's plain names.
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SECTIONS = {"*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*INDUC"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    names = {}
    nets = {}
    section = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words or line.startswith("//"):
            continue
        keyword = words[0]
        if keyword in HEADER:
            section = None
        elif keyword in SECTIONS:
            section = keyword
        elif keyword == "*D_NET":
            if len(words) != 3:
                raise Failure(f"SPEF line {number}: cannot read '{line.strip()}'")
            name = names.get(words[1], words[1])
            nets[unescape(name)] = float(words[2])
            section = "*D_NET"
        elif keyword == "*END":
            section = None
        elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
            names[keyword] = words[1]
        elif section == "*PORTS" and len(words) >= 2:
            pass
        elif section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
            pass
        elif section in ("*CAP", "*RES", "*INDUC") and re.fullmatch(r"\d+", keyword) and len(words) in (3, 4):
            pass
        else:
            raise Failure(f"SPEF line {number}: cannot read '{line.strip()}'")
    return nets


def check_nets(arguments):
    netlist = Netlist(arguments.netlist)
    nets = read_spef(arguments.spef)
    if not netlist.nets or not nets:
        raise Failure(f"{len(netlist.nets)} nets in the netlist and {len(nets)} in the parasitics")
    print(f"netlist: {netlist.instances} instances, {len(netlist.nets)} nets ({len(netlist.ports)} port bits)")
    print(f"parasitics: {len(nets)} nets")

    # A net with one terminal, such as an output that drives nothing, has no wire and so no parasitics. A port counts
    # as a terminal.
    terminals = {net: count + (net in netlist.ports) for net, count in netlist.nets.items()}
    single = sorted(net for net, count in terminals.items() if count == 1 and net not in nets)
    missing = sorted(net for net, count in terminals.items() if count != 1 and net not in nets)
    extra = sorted(net for net in nets if net not in netlist.nets)
    for net in missing[:arguments.show]:
        print(f"FAIL net {net} ({terminals[net]} terminals) has no parasitics")
    for net in extra[:arguments.show]:
        print(f"FAIL parasitics of {net}, which the netlist lacks")
    print(f"{len(netlist.nets) - len(missing) - len(single)} of {len(netlist.nets)} netlist nets have parasitics, "
          f"{len(single)} with a single terminal have none, {len(missing)} with more lack them, "
          f"{len(extra)} parasitic nets are not in the netlist")
    if missing or extra:
        return 1
    print("ok   every net of the netlist with two or more terminals has parasitics, "
          "and every parasitic net is in the netlist")
    return 0


# TIMER LOG
# The constraints read-back passes only if the log shows no warning or error while the constraints are read, each
# expected clock at its period, and both worst slack lines after. Later warnings, such as those of the libraries once
# timing starts, are shown as notes.
WARNING = re.compile(r"\b(WARNING|ERROR)\b|^Error")
CLOCK = re.compile(r"(\S+) (\d+(?:\.\d+)?) ps$")


def expected_period(text):
    match = re.fullmatch(r"([^=\s]+)=(\d+(?:\.\d+)?)", text)
    if not match or float(match.group(2)) <= 0:
        raise argparse.ArgumentTypeError(f"'{text}' is not CLOCK=PS with a period above 0")
    return match.group(1), float(match.group(2))


def check_clocks(lines, log, expected):
    found = [line for line in lines if line.startswith("clocks:")]
    if len(found) != 1:
        print(f"FAIL {len(found)} clocks lines in {log}, one expected")
        return 1
    print(found[0])
    periods = {}
    for entry in found[0][len("clocks:"):].split(","):
        match = CLOCK.fullmatch(entry.strip())
        if not match:
            print(f"FAIL cannot read '{entry.strip()}' as a clock and its period")
            return 1
        periods[match.group(1)] = float(match.group(2))
    failures = 0
    # The log gives periods in whole ps, so a period counts as the same within half a ps.
    for clock, period in expected:
        if clock not in periods:
            print(f"FAIL clock {clock} is missing from the constraints, {period:g} ps expected")
            failures += 1
        elif abs(periods[clock] - period) > 0.5:
            print(f"FAIL clock {clock} at {periods[clock]:g} ps in the constraints, {period:g} ps expected")
            failures += 1
    return failures


def check_timer(arguments):
    lines = Path(arguments.log).read_text(errors="replace").splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("constraints from ")), None)
    end = next((index for index, line in enumerate(lines) if line == "constraints read"), None)
    if start is None or end is None:
        print(f"FAIL {arguments.log} does not show the constraints read")
        return 1
    failures = 0
    for line in lines[start:end]:
        if WARNING.search(line):
            print(f"FAIL {line.strip()}")
            failures += 1
    notes = [line for line in lines[end:] if WARNING.search(line)]
    for line in notes:
        print(f"note {line.strip()}")
    failures += check_clocks(lines[end:], arguments.log, arguments.period)
    slacks = [line for line in lines[end:] if re.match(r"worst (setup|hold) slack at the \w+ corner: -?[\d.]+ ps$", line)]
    for line in slacks:
        print(line)
    if len(slacks) != 2:
        print(f"FAIL {len(slacks)} of the two worst slack lines in {arguments.log}")
        failures += 1
    if failures:
        return 1
    periods = ", ".join(f"{clock} at {period:g} ps" for clock, period in arguments.period)
    print(f"ok   {lines[start][len('constraints from '):]} reads with no warning, {periods}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read-back checks of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets", help="every net of the netlist in the parasitics, and the reverse")
    nets.add_argument("netlist")
    nets.add_argument("spef")
    nets.add_argument("--show", type=int, default=20, help="failing nets to print (default 20)")
    timer = commands.add_parser("timer", help="the timer's log of the constraints read-back")
    timer.add_argument("log")
    timer.add_argument("--period", type=expected_period, action="append", required=True, metavar="CLOCK=PS",
                       help="a clock's expected period in ps, once a clock")
    arguments = parser.parse_args()
    try:
        return check_nets(arguments) if arguments.command == "nets" else check_timer(arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

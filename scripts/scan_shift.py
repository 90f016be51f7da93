#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
OWN_MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram_256x128.sv", "sim/fakeregfile_128x64.sv"]
BENCH = "tests/scan/scan_shift_tb.sv"
CHAIN_CLOCKS = ["clk"] * 16 + ["ring_clk"]
STRETCH = 40

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(?:L|SL)$")


# CELL MODELS
def read_models():
    ports = {}
    for name in KIT_FILES:
        text = (KIT_MODELS / name).read_text(errors="replace")
        for module in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            order = [port.strip() for port in (module.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+([\w\s,]+);", module.group(3)):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[module.group(1)] = (order, directions)
    for name in OWN_MODELS:
        text = (ROOT / name).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text)
        directions = {port: direction for direction, port in
                      re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
        ports[module.group(1)] = (list(directions), directions)
    return ports


def shown(name):
    return name[1:] if name.startswith("\\") else name


def model_name(master):
    match = FLAVOUR.match(master)
    return f"{match.group(1)}_ASAP7_75t_R" if match else master


# NETLIST
class Netlist:
    def __init__(self, path, models):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.models = models
        self.instances = {}
        self.port_direction = {}
        self.ranges = {}
        self.alias = {}
        self.parse()
        self.connect()

    def parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        self.tokens = tokens
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position][0]
            if word in ("module", "wire", "tri", "reg", "supply0", "supply1"):
                if word == "wire":
                    self.declare(position + 1, None)
                position = self.skip(position)
            elif word in ("input", "output", "inout"):
                self.declare(position + 1, word)
                position = self.skip(position)
            elif word == "assign":
                position, left = self.expression(position + 1)
                position, right = self.expression(position + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position = self.skip(position)
            elif word == "endmodule":
                break
            else:
                position = self.instance(position)

    def skip(self, position):
        while self.tokens[position][0] != ";":
            position += 1
        return position + 1

    def declare(self, position, direction):
        bits = None
        if self.tokens[position][0] == "[":
            bits = (int(self.tokens[position + 1][0]), int(self.tokens[position + 3][0]))
            position += 5
        while self.tokens[position][0] != ";":
            name = self.tokens[position][0]
            if name != ",":
                if bits:
                    self.ranges[name] = bits
                if direction:
                    for net in self.bits(name):
                        self.port_direction[net] = direction
            position += 1

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, position):
        # Returns the position after the expression and its nets, most significant first.
        word = self.tokens[position][0]
        if word == "{":
            nets = []
            position += 1
            while True:
                position, part = self.expression(position)
                nets += part
                if self.tokens[position][0] == "}":
                    return position + 1, nets
                position += 1
        if "'" in word:
            return position + 1, [word]
        if self.tokens[position + 1][0] == "[":
            high = int(self.tokens[position + 2][0])
            if self.tokens[position + 3][0] == ":":
                low = int(self.tokens[position + 4][0])
                step = -1 if high >= low else 1
                return position + 6, [f"{word}[{index}]" for index in range(high, low + step, step)]
            return position + 4, [f"{word}[{high}]"]
        return position + 1, self.bits(word)

    def instance(self, position):
        master = self.tokens[position][0]
        name = self.tokens[position + 1][0]
        position += 3
        pins = {}
        spans = {}
        while self.tokens[position][0] != ")":
            if self.tokens[position][0] == ",":
                position += 1
                continue
            pin = self.tokens[position + 1][0]
            position += 3
            if self.tokens[position][0] == ")":
                nets = []
                spans[pin] = (self.tokens[position][1], self.tokens[position][1])
            else:
                first = self.tokens[position][1]
                position, nets = self.expression(position)
                spans[pin] = (first, self.tokens[position - 1][2])
            pins[pin] = nets
            position += 1
        position += 1
        self.instances[name] = {"master": master, "pins": pins, "spans": spans}
        return self.skip(position)

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def connect(self):
        self.driver = {}
        self.loads = {}
        self.output_ports = {}
        for net, direction in self.port_direction.items():
            if direction == "input":
                self.driver[self.canonical(net)] = ("port", net)
            else:
                self.output_ports.setdefault(self.canonical(net), []).append(net)
        for name, instance in self.instances.items():
            directions = self.models.get(model_name(instance["master"]), ([], {}))[1]
            for pin, nets in instance["pins"].items():
                for net in nets:
                    net = self.canonical(net)
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name]["master"]

    def net(self, name, pin):
        nets = self.instances[name]["pins"].get(pin, [])
        return self.canonical(nets[0]) if len(nets) == 1 else None


def role(master):
    if master.startswith("SDF"):
        return "scan"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(DFF|DHL|DLL)", master):
        return "flop"
    return "logic"


# CHAIN TRACE
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}

    def reach(self, net, inverted):
        # Scan inputs and scan_out ports that a net reaches through buffers and inverters, with their polarity.
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen or "'" in net:
                continue
            seen.add(net)
            for port in self.netlist.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for name, pin in self.netlist.loads.get(net, []):
                kind = role(self.netlist.master(name))
                if kind == "scan" and pin == "SI":
                    found.append(("flop", name, inverted))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.netlist.net(name, "Y")
                    if output:
                        stack.append((output, inverted ^ (kind == "inverter")))
        return found

    def root(self, net, through_gates):
        # The input port behind a net, back through buffers, inverters and, for clocks, clock gates.
        key = (net, through_gates)
        if key in self.roots:
            return self.roots[key]
        path = []
        inverted = 0
        result = ("undriven", 0)
        while net is not None:
            if (net, through_gates) in self.roots:
                port, parity = self.roots[(net, through_gates)]
                result = (port, parity ^ inverted)
                break
            path.append((net, inverted))
            driver = self.netlist.driver.get(net)
            if driver is None:
                break
            name, pin = driver
            if name == "port":
                result = (pin, inverted)
                break
            kind = role(self.netlist.master(name))
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.netlist.net(name, "A")
            elif kind == "gate" and through_gates:
                net = self.netlist.net(name, "CLK")
            else:
                result = (f"{self.netlist.master(name)} {name}", inverted)
                break
        for step, parity in path:
            self.roots[(step, through_gates)] = (result[0], result[1] ^ parity)
        return self.roots.get(key, result)

    def chain(self, index, owner):
        # Returns the chain's flops, its polarity, its clock and its fault or None.
        netlist = self.netlist
        net = netlist.canonical(f"scan_in[{index}]")
        inverted = 0
        flops = []
        fault = None
        while True:
            found = self.reach(net, inverted)
            where = f"after {shown(flops[-1])}" if flops else f"from scan_in[{index}]"
            if not found:
                fault = f"broken {where}: reaches no scan input"
                break
            if len(found) > 1:
                fault = f"forks {where} into {len(found)} scan inputs"
                break
            kind, target, inverted = found[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    fault = f"ends at {target} instead of scan_out[{index}]"
                break
            if target in owner:
                fault = f"loops back to {shown(target)}" if owner[target] == index else \
                    f"runs into chain {owner[target]} at {shown(target)}"
                break
            owner[target] = index
            flops.append(target)
            inverted ^= 1
            net = netlist.net(target, "QN")
            if net is None:
                fault = f"broken at {shown(target)}: QN unconnected"
                break

        clocks = sorted({self.root(netlist.net(flop, "CLK"), True)[0] for flop in flops})
        clock = "+".join(clocks) or "none"
        loose = [flop for flop in flops if self.root(netlist.net(flop, "SE"), False) != ("scan_en", 0)]
        if fault is None and len(clocks) > 1:
            fault = f"mixes clocks {', '.join(clocks)}"
        if fault is None and index < len(CHAIN_CLOCKS) and clock != CHAIN_CLOCKS[index]:
            fault = f"clocked by {clock}, not {CHAIN_CLOCKS[index]}"
        if fault is None and loose:
            fault = f"{len(loose)} flops with SE off scan_en, first {shown(loose[0])}"
        if fault is None and flops and "first_stage" in flops[-1]:
            fault = f"ends on a synchronizer's first stage, {shown(flops[-1])}"
        return flops, inverted, clock, fault

    def successor(self, flop):
        net = self.netlist.net(flop, "QN")
        found = self.reach(net, 0) if net else []
        return found[0][1] if len(found) == 1 and found[0][0] == "flop" else None

    def coverage(self, owner):
        # Only the reset synchronizers' asynchronous-clear flops may stay without scan.
        scan = [name for name, instance in self.netlist.instances.items() if role(instance["master"]) == "scan"]
        plain = [name for name, instance in self.netlist.instances.items() if role(instance["master"]) == "flop"]
        unscanned = [name for name in plain if not self.netlist.master(name).startswith("DFFASR")]
        loose = [name for name in scan if name not in owner]
        looped = 0
        for start in loose:
            flop = self.successor(start)
            for _ in range(len(loose)):
                if flop is None or flop == start:
                    break
                flop = self.successor(flop)
            looped += flop == start
        fault = None
        if loose:
            fault = f"{len(loose)} scan flops on no chain ({looped} in loops), first {shown(loose[0])}"
        elif unscanned:
            fault = f"{len(unscanned)} flops without scan, first {shown(unscanned[0])} ({self.netlist.master(unscanned[0])})"
        text = f"{len(scan)} scan flops, {len(plain)} without scan (asynchronous clear)"
        return text, fault


def trace(netlist, count):
    tracer = Tracer(netlist)
    owner = {}
    chains = [tracer.chain(index, owner) for index in range(count)]
    return chains, tracer.coverage(owner)


# SIMULATION
def write_bench(netlist, chains, folder):
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "chains.hex"
    with table.open("w") as out:
        for flops, inverted, clock, fault in chains:
            out.write(f"{(0 if fault else 1 << 31) | inverted << 16 | len(flops):08x}\n")

    # The kit's models come in RVT only, so each LVT or SLVT master wraps its RVT twin.
    wrappers = folder / "flavours.v"
    with wrappers.open("w") as out:
        for master in sorted({instance["master"] for instance in netlist.instances.values()}):
            if not FLAVOUR.match(master):
                continue
            order, directions = netlist.models[model_name(master)]
            out.write(f"module {master} ({', '.join(order)});\n")
            for direction in ("output", "input"):
                names = [port for port in order if directions.get(port) == direction]
                if names:
                    out.write(f"  {direction} {', '.join(names)};\n")
            connections = ", ".join(f".{port}({port})" for port in order)
            out.write(f"  {model_name(master)} twin ({connections});\nendmodule\n\n")

    files = folder / "files.f"
    lines = [str(ROOT / BENCH), str(netlist.path.resolve())] + [str(ROOT / name) for name in OWN_MODELS]
    lines += [f"-v {wrappers.resolve()}"] + [f"-v {KIT_MODELS / name}" for name in KIT_FILES]
    files.write_text("\n".join(lines) + "\n")
    return files, table


def simulate(netlist, chains, folder, period_ns):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    results = [None] * len(chains)
    missing = sorted({model_name(instance["master"]) for instance in netlist.instances.values()} - set(netlist.models))
    command = os.environ.get("SIM_FOUR_STATE")
    if missing:
        log.write_text(f"no simulation model for {', '.join(missing)}\n")
        return results, log
    if not command:
        log.write_text("no four-state simulator given (SIM_FOUR_STATE)\n")
        return results, log
    files, table = write_bench(netlist, chains, folder)
    cycles = 2 * max(len(flops) for flops, inverted, clock, fault in chains) + 2 * STRETCH
    arguments = shlex.split(command) + ["-f", str(files.resolve()), "--top", "scan_shift_tb", "--seed", "1",
                                        f"+chains={table.resolve()}", f"+cycles={cycles}", f"+period_ns={period_ns}"]
    with log.open("w") as out:
        out.write(" ".join(arguments) + "\n")
        out.flush()
        try:
            subprocess.run(arguments, stdout=out, stderr=subprocess.STDOUT, timeout=3600, cwd=folder)
        except subprocess.TimeoutExpired:
            out.write("SCAN FAIL the simulation ran past an hour\n")
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"SCAN RESULT chain (\d+) checked (\d+) compared (\d+) errors (\d+) first_error (-?\d+)", line)
        if match and int(match.group(1)) < len(chains):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return results, log


# REPORT
def show_log(results, log):
    print(f"simulation log: {log}")
    if all(result is None for result in results):
        for line in log.read_text(errors="replace").splitlines()[-5:]:
            print(f"  {line}")


def report(chains, coverage, results):
    failed = []
    for index, (flops, inverted, clock, fault) in enumerate(chains):
        polarity = "inverting" if inverted else "non-inverting"
        head = f"chain {index:2d}  {clock:8s} {len(flops):5d} flops  {polarity:13s}"
        result = results[index] if results else None
        if fault:
            verdict = f"FAIL  {fault}"
        elif results is None:
            verdict = "traced"
        elif result is None:
            verdict = "FAIL  no result from the simulation"
        else:
            checked, compared, errors, first = result
            verdict = f"pass  {compared} bits" if errors == 0 and compared > 0 else \
                f"FAIL  {errors} of {compared} bits wrong, first at cycle {first}"
        print(f"{head}  {verdict}")
        if not verdict.startswith(("pass", "traced")):
            failed.append(index)
    text, fault = coverage
    print(f"coverage  {text}  {'FAIL  ' + fault if fault else 'pass'}")
    if fault:
        failed.append("coverage")
    return failed


def run(netlist_path, folder, count, period_ns, trace_only):
    netlist = Netlist(netlist_path, read_models())
    chains, coverage = trace(netlist, count)
    results = None
    if not trace_only and any(not fault for flops, inverted, clock, fault in chains):
        results, log = simulate(netlist, chains, folder, period_ns)
        show_log(results, log)
    failed = report(chains, coverage, results)
    print(f"{count + 1 - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


# SELF-TEST
def damage(netlist, chains, cut, swapped):
    # One chain is cut in its middle, and the middle links of two other chains are swapped.
    edits = []
    first, second = (chains[index][0][len(chains[index][0]) // 2] for index in swapped)
    first_net = netlist.text[slice(*netlist.instances[first]["spans"]["SI"])]
    second_net = netlist.text[slice(*netlist.instances[second]["spans"]["SI"])]
    edits.append((netlist.instances[first]["spans"]["SI"], second_net))
    edits.append((netlist.instances[second]["spans"]["SI"], first_net))
    victim = chains[cut][0][len(chains[cut][0]) // 2]
    edits.append((netlist.instances[victim]["spans"]["SI"], "1'b0"))
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, [first, second, victim]


def self_test(netlist_path, folder, count, period_ns):
    # The damaged chains must fail in the trace and in the simulation, and the other chains must still pass.
    models = read_models()
    netlist = Netlist(netlist_path, models)
    chains, coverage = trace(netlist, count)
    if any(fault for flops, inverted, clock, fault in chains) or coverage[1]:
        report(chains, coverage, None)
        print("self-test: the netlist itself does not trace, so no damaged copy is made")
        print("0 passed, 1 failed")
        return 1
    swapped = [3 % count, 9 % count]
    cut = 12 % count
    damaged = {cut, *swapped}
    folder.mkdir(parents=True, exist_ok=True)
    broken_path = folder / "broken.v"
    text, victims = damage(netlist, chains, cut, swapped)
    broken_path.write_text(text)
    print(f"damaged copy {broken_path}: chain {cut} cut at {shown(victims[2])}, links into {shown(victims[0])} "
          f"(chain {swapped[0]}) and {shown(victims[1])} (chain {swapped[1]}) swapped")

    broken = Netlist(broken_path, models)
    broken_chains, broken_coverage = trace(broken, count)
    print("trace of the damaged copy:")
    traced = report(broken_chains, broken_coverage, None)

    # The damaged copy is simulated against the chain table of the intact netlist.
    print("simulation of the damaged copy against the intact chain table:")
    results, log = simulate(broken, chains, folder, period_ns)
    show_log(results, log)
    simulated = report(chains, coverage, results)

    checks = [
        ("trace fails exactly the damaged chains", set(traced) - {"coverage"} == damaged),
        ("trace finds the flops cut off", "coverage" in traced),
        ("simulation fails exactly the damaged chains", set(simulated) == damaged),
    ]
    for text, passed in checks:
        print(f"self-test: {text}  {'pass' if passed else 'FAIL'}")
    failures = sum(not passed for text, passed in checks)
    print(f"{len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a netlist and shifts a pattern through "
                                                 "all of them at once in the four-state simulator (SIM_FOUR_STATE).")
    parser.add_argument("netlist", nargs="?", default="build/ginan_vs/3_place.v")
    parser.add_argument("--out", default=str(ROOT / "build/scan"), help="work folder (default build/scan)")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period (default 10 ns)")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--self-test", action="store_true",
                        help="show that a copy with a cut chain and two swapped links fails")
    arguments = parser.parse_args()
    netlist = Path(arguments.netlist)
    if not netlist.exists():
        netlist = ROOT / netlist
    if not netlist.is_file():
        print(f"no netlist {netlist}")
        print("0 passed, 1 failed")
        return 1
    if arguments.self_test:
        return self_test(netlist, Path(arguments.out) / "self_test", arguments.chains, arguments.period_ns)
    return run(netlist, Path(arguments.out) / netlist.stem, arguments.chains, arguments.period_ns,
               arguments.trace_only)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
DEFAULT_LEFS = [LEF_DIR / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
               [LEF_DIR / "fakeram_256x128.lef", LEF_DIR / "fakeregfile_128x64.lef"]
SLVT_MAX = 0.25
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# LIBRARY
def read_lefs(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for _, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# LAYOUT
def sections(text):
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        body = match.group(1) if match else ""
        found[name] = [statement.strip()[1:].strip() for statement in body.split(";") if statement.strip().startswith("-")]
    return found


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", points)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    rows = [(site, int(x) / units, int(y) / units, int(count_x), int(count_y), int(step_x) / units, int(step_y) / units)
            for site, x, y, count_x, count_y, step_x, step_y in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                       text, re.M)]
    parts = sections(text)
    components = {}
    for statement in parts["COMPONENTS"]:
        words = statement.split()
        components[words[0]] = words[1]
    nets = {}
    for statement in parts["NETS"]:
        name = statement.split()[0]
        connections = statement.split(" + ")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return die, rows, components, nets


def core_area(die, rows, sizes):
    # The core is the rows' bounding box less the notch, whose edges stand in from the die's by the core margin.
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sizes.get(site, (step_x, step_y))
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    area = (x1 - x0) * (y1 - y0)
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(die) == 4:
        return area, "rectangle"
    if len(die) != 6 or len(inner) != 1:
        raise SystemExit(f"die with {len(die)} vertices is neither a rectangle nor an L")
    notch_x, notch_y = inner[0]
    corners = {(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))}
    missing_x, missing_y = (corners - set(die)).pop()
    margin_x = x0 - min(xs) if missing_x == min(xs) else max(xs) - x1
    margin_y = y0 - min(ys) if missing_y == min(ys) else max(ys) - y1
    inner_x = notch_x + margin_x if missing_x == min(xs) else notch_x - margin_x
    inner_y = notch_y + margin_y if missing_y == min(ys) else notch_y - margin_y
    edge_x = x0 if missing_x == min(xs) else x1
    edge_y = y0 if missing_y == min(ys) else y1
    return area - abs(edge_x - inner_x) * abs(edge_y - inner_y), "L"


# SCAN CHAINS
def chains(components, nets):
    # Chains from the scan_in ports, followed from SI to QN through buffers and inverters.
    loads = {}
    outputs = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = components.get(component, "")
            if pin in ("QN", "Y"):
                outputs[(component, pin)] = net
            else:
                loads.setdefault(net, []).append((component, pin, master))

    def next_flops(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin, master in loads.get(net, []):
                if master.startswith("SDF") and pin == "SI":
                    found.append(component)
                elif re.match(r"(BUF|HB\d|INV|CKINV)", master) and pin == "A" and (component, "Y") in outputs:
                    stack.append(outputs[(component, "Y")])
        return found

    port_nets = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component == "PIN" and pin.startswith("scan_in"):
                port_nets[pin] = net
    count = 0
    chained = set()
    for port, net in sorted(port_nets.items()):
        flops = next_flops(net)
        count += len(flops) == 1
        while len(flops) == 1 and flops[0] not in chained:
            chained.add(flops[0])
            qn = outputs.get((flops[0], "QN"))
            flops = next_flops(qn) if qn else []
    return count, len(chained)


def main():
    parser = argparse.ArgumentParser(
        description="Cell figures of a placed or routed DEF. The SLVT share counts instances of standard cells, "
                    "that is every ASAP7 cell but taps, fillers and decaps, with macros left out. Utilization is the "
                    "area of standard cells, taps and macros over the core of the L.")
    parser.add_argument("def_file", nargs="?", default="build/ginan_vs/3_place.def")
    parser.add_argument("--lef", action="append", help="LEF with the cells' and macros' sizes (default the platform's)")
    parser.add_argument("--utilization", default="0.61:0.63",
                        help="bound as LOW:HIGH (default 0.61:0.63, the specification's starting 62%% within a point)")
    arguments = parser.parse_args()
    low, high = (float(value) for value in arguments.utilization.split(":"))
    lefs = arguments.lef or os.environ.get("SC_LEF", "").split() + os.environ.get("MACRO_LEF", "").split() or DEFAULT_LEFS
    sizes = read_lefs(lefs)
    layout = Path(arguments.def_file)
    die, rows, components, nets = read_def(layout if layout.exists() else ROOT / layout)

    # COUNTS
    standard = {"R": 0, "L": 0, "SL": 0}
    physical = {}
    macros = 0
    area = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for name, master in components.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        flavour = STANDARD_CELL.search(master)
        kind = PHYSICAL.match(master)
        if kind:
            physical[kind.group(1)] = physical.get(kind.group(1), 0) + 1
            if kind.group(1) == "TAPCELL":
                area["taps"] += width * height
        elif flavour:
            standard[flavour.group(1)] += 1
            area["standard cells"] += width * height
        else:
            macros += 1
            area["macros"] += width * height
    if unknown:
        raise SystemExit(f"no LEF size for {', '.join(sorted(unknown))}")
    cells = sum(standard.values())
    scan = sum(1 for master in components.values() if master.startswith("SDF"))
    gates = sum(1 for master in components.values() if master.startswith("ICG"))
    chain_count, chained = chains(components, nets)
    core, shape = core_area(die, rows, sizes)
    slvt = standard["SL"] / max(1, cells)
    utilization = sum(area.values()) / core

    # FIGURES
    print(f"standard cells   {cells} ({standard['L']} LVT, {standard['R']} RVT, {standard['SL']} SLVT), "
          f"{physical.get('TAPCELL', 0)} taps, {physical.get('FILLER', 0)} fillers, "
          f"{physical.get('DECAP', 0)} decaps, {macros} macros")
    print(f"scan flops       {scan}, {chained} of them on {chain_count} chain{'' if chain_count == 1 else 's'} from scan_in")
    print(f"clock gates      {gates}")
    print(f"area             " + ", ".join(f"{name} {value:.1f} um2" for name, value in area.items()) +
          f", core of the {shape} {core:.1f} um2")

    # CHECKS
    failed = 0
    if slvt > SLVT_MAX:
        print(f"FAIL SLVT share {100 * slvt:.1f}% of standard cells, above {100 * SLVT_MAX:.0f}%")
        failed += 1
    else:
        print(f"ok   SLVT share {100 * slvt:.1f}% of standard cells, at most {100 * SLVT_MAX:.0f}%")
    if not low <= utilization <= high:
        print(f"FAIL utilization {100 * utilization:.1f}% over the {shape}, outside {100 * low:.0f}% to {100 * high:.0f}%")
        failed += 1
    else:
        print(f"ok   utilization {100 * utilization:.1f}% over the {shape}, within {100 * low:.0f}% to {100 * high:.0f}%")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

from eco_report import read_def

ROUTE_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|SHIELD)\b")
VIA_LAYER = re.compile(r"^via(\d)_?\d", re.IGNORECASE)


# WIRING
# Each net's wiring, piece by piece, by layer: a piece is one layer's path, and a via at its end counts on its cut
# layer. Special nets (the supply grid) are read the same way.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def length(piece):
    """Length of a piece's path in database units, from its points; a RECT patch has four numbers and is skipped."""
    total = 0
    last = None
    for x, y in POINT.findall(piece):
        if last is not None:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            total += abs(x - last[0]) + abs(y - last[1])
        else:
            x, y = int(x), int(y)
        last = (x, y)
    return total


def wiring(path, lengths=None):
    layers = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            if not statement or not line.rstrip().endswith(";"):
                continue
            text = " ".join("".join(statement).split())
            statement = []
            name = text.split()[1]
            match = ROUTE_START.search(text)
            if not match:
                continue
            route = text[match.start():]
            for piece in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\b", route):
                piece = re.sub(r"\+\s*(?:SHAPE|MASK)\s+\S+", "", piece)
                piece = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY)\b", piece)[0].strip(" ;+")
                if not piece:
                    continue
                layer = piece.split()[0]
                for token in piece.split()[1:]:
                    via = VIA_LAYER.match(token)
                    if via:
                        layers.setdefault(f"V{via.group(1)}", set()).add((name, piece))
                layers.setdefault(layer, set()).add((name, piece))
                if lengths is not None:
                    lengths[name] = lengths.get(name, 0) + length(piece)
    return layers


def number(pattern, text):
    match = re.search(pattern, text, re.MULTILINE)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Compares a metal-only change with its base layout, both as DEF.")
    parser.add_argument("base")
    parser.add_argument("metal")
    parser.add_argument("--logs", nargs="*", default=[], help="the stage's logs, for spares and timing")
    options = parser.parse_args()
    failures = []

    # CELLS
    # Every cell, fill and tie cells too, keeps its master and its place.
    base_cells, base_nets, base_clocks, base_pins = read_def(options.base)
    metal_cells, metal_nets, metal_clocks, metal_pins = read_def(options.metal)

    # A spare flip-flop that takes a register's name, so that the equivalence check pairs it, is the same cell in the
    # same place: it is compared under its base name.
    places = {cell: name for name, cell in base_cells.items() if name not in metal_cells}
    renamed = {name: places[cell] for name, cell in metal_cells.items()
               if name not in base_cells and cell in places}
    metal_cells = {renamed.get(name, name): cell for name, cell in metal_cells.items()}
    metal_nets = {net: sorted((renamed.get(cell, cell), pin) for cell, pin in connections)
                  for net, connections in metal_nets.items()}
    added = sorted(set(metal_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(metal_cells))
    kept = set(base_cells) & set(metal_cells)
    resized = sorted(name for name in kept if base_cells[name][0] != metal_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][1] != metal_cells[name][1])
    print(f"base  {options.base}: {len(base_cells)} cells, fill included")
    print(f"metal {options.metal}: {len(metal_cells)} cells")
    print()
    print(f"{'cells':<10} {'count':>6}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:<10} {len(names):>6}")
        if names:
            failures.append(f"{len(names)} cells {label}: {' '.join(names[:5])}")
    print(f"{'renamed':<10} {len(renamed):>6}")
    for new_name, old_name in sorted(renamed.items()):
        print(f"  {old_name} is now {new_name}")

    # SPARES
    # A spare is used once any of its pins is on another net than in the base.
    def pins_of(nets):
        pins = {}
        for net, connections in nets.items():
            for cell, pin in connections:
                pins[(cell, pin)] = net
        return pins
    base_pin_nets = pins_of(base_nets)
    metal_pin_nets = pins_of(metal_nets)
    spares = sorted(name for name in base_cells if name.startswith("spare_"))
    rewired = {cell for (cell, pin) in set(base_pin_nets) | set(metal_pin_nets)
               if base_pin_nets.get((cell, pin)) != metal_pin_nets.get((cell, pin))}
    used = [name for name in spares if name in rewired]
    print()
    ties = [name for name in spares if base_cells[name][0].startswith("TIE")]
    print(f"spares: {len(spares) - len(ties)} and {len(ties)} tie cells, used {len(used)}")
    for line in (line for log in options.logs for line in open(log) if line.startswith("spare ")):
        print(f"  {line.rstrip()}")
    left = {}
    for name in spares:
        if name not in used and not base_cells[name][0].startswith("TIE"):
            left[base_cells[name][0]] = left.get(base_cells[name][0], 0) + 1
    print("spares left by type: " + ", ".join(f"{master} {count}" for master, count in sorted(left.items())))
    others = sorted(rewired - set(spares))
    print(f"other cells with a pin on another net: {len(others)} ({' '.join(others)})")

    # NETS AND MASKS
    changed_nets = sorted(name for name in set(base_nets) | set(metal_nets)
                          if base_nets.get(name) != metal_nets.get(name))
    base_wiring = wiring(options.base)
    lengths = {}
    metal_wiring = wiring(options.metal, lengths)
    rerouted = set()
    print()
    print(f"nets with other pins: {len(changed_nets)}")
    print(f"{'layer':<6} {'pieces':>8} {'changed':>8}  mask")
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    for layer in sorted(set(base_wiring) | set(metal_wiring), key=order):
        before = base_wiring.get(layer, set())
        after = metal_wiring.get(layer, set())
        difference = before ^ after
        rerouted |= {name for name, _ in difference}
        print(f"{layer:<6} {len(after):>8} {len(difference):>8}  {'changed' if difference else 'kept'}")
    print(f"nets rerouted: {len(rerouted)}")

    # Route length of each net of a used spare: the distance, by route, to the logic that the spare serves.
    print()
    print("routed length of the used spares' nets")
    for name in used:
        nets = sorted(net for net, connections in metal_nets.items() if any(cell == name for cell, _ in connections))
        for net in nets:
            print(f"  {name:<28} {net:<24} {lengths.get(net, 0) / 1000.0:7.1f} um")

    # CLOCK TREE
    differences = [net for net in base_clocks | metal_clocks if base_nets.get(net) != metal_nets.get(net)]
    print()
    print(f"clock tree: {len(base_clocks)} nets, {len(differences)} with other pins")
    if differences:
        failures.append(f"clock nets changed: {' '.join(sorted(differences)[:5])}")
    changed_pins = sorted(name for name in base_pins if base_pins[name] != metal_pins.get(name))
    print(f"pins changed: {len(changed_pins)}")
    if changed_pins:
        failures.append(f"pins changed: {' '.join(changed_pins[:5])}")

    # TIMING
    text = "".join(open(log).read() for log in options.logs)
    if options.logs:
        print()
        for line in text.splitlines():
            if re.match(r"^(before|after):", line):
                print(line)
        for when in ("before", "after"):
            for check, corner in (("setup", "slow"), ("hold", "fast")):
                slack = number(rf"^{when}: worst {check} slack at the {corner} corner (-?[\d.]+) ps", text)
                if slack is None:
                    failures.append(f"no {when} {check} slack in the logs")
                elif float(slack) < 0:
                    failures.append(f"{check} slack {slack} ps {when} the change")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("METAL REPORT " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()

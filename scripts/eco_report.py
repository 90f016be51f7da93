#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Fill and decap cells are laid again after every change and carry no logic, so they are left out of every count.
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# READ
def read_def(path):
    cells = {}
    nets = {}
    clock_nets = set()
    pins = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    where = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    cells[name] = (master, where)
                continue

            # A net or pin statement runs over several lines up to its semicolon. Only the part before the first
            # '+' of a net holds its connections, and the routing after it can be long, so it is skipped unread.
            if words[0] == "-":
                statement = [line]
            elif statement:
                statement.append(line)
            if not statement or not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            if section == "PINS":
                pins[name] = " ".join(text.split())
                continue
            head = text.split("+", 1)
            nets[name] = sorted(CONNECTION.findall(head[0]))
            if len(head) > 1 and re.search(r"\+\s*USE\s+CLOCK\b", "+" + head[1].split("ROUTED", 1)[0]):
                clock_nets.add(name)
    return cells, nets, clock_nets, pins


# COMPARE
def compare(base_path, eco_path, limit, moved_pins, sink_flavours=False):
    base_cells, base_nets, base_clocks, base_pins = read_def(base_path)
    eco_cells, eco_nets, eco_clocks, eco_pins = read_def(eco_path)
    logic = lambda cells: {name for name, (master, _) in cells.items() if not FILL.match(master)}
    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)

    added = sorted(eco_logic - base_logic)
    removed = sorted(base_logic - eco_logic)
    kept = base_logic & eco_logic
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][1] != eco_cells[name][1])
    changed = set(added) | set(removed) | set(resized) | set(moved)
    count = len(base_logic)
    failures = []

    print(f"base {base_path}: {count} instances without fill")
    print(f"eco  {eco_path}: {len(eco_logic)} instances without fill")
    print()
    print(f"{'change':<10} {'instances':>10} {'share':>8}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("any", changed)):
        print(f"{label:<10} {len(names):>10} {100.0 * len(names) / max(count, 1):>7.2f}%")
    share = 100.0 * len(changed) / max(count, 1)
    if share > limit:
        failures.append(f"{len(changed)} changed instances are {share:.2f}% of the base, over the {limit}% limit")

    # Distance that each moved cell travelled, the flip-flops apart, since they must stay in their leaf cluster.
    def distance(name):
        a, b = base_cells[name][1], eco_cells[name][1]
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0 if a and b else float("inf")
    flops = [name for name in moved if re.match(r"(SDF|DFF|DHL|DLL)", eco_cells[name][0])]
    if moved:
        print(f"largest move {max(distance(name) for name in moved):.2f} um")
    if flops:
        print(f"flip-flops moved: {len(flops)}, largest move {max(distance(name) for name in flops):.2f} um")

    # CLOCK TREE
    # Every clock net keeps its pin list, and every cell on a clock net, buffer, gate or register, keeps its master
    # and its place.
    print()
    differences = []
    for net in sorted(base_clocks | eco_clocks):
        if net not in base_clocks or net not in eco_clocks:
            differences.append(f"clock net {net} is only in the {'base' if net in base_clocks else 'eco'}")
        elif base_nets[net] != eco_nets.get(net):
            differences.append(f"clock net {net} has other pins")
    # With --sink-flavours a register may take another threshold flavour of its cell, in the same place and
    # orientation; the tree's buffers and gates may not.
    tree = sorted({cell for net in base_clocks for cell, _ in base_nets[net] if cell != "PIN"})
    swapped = []
    for cell in tree:
        if cell not in eco_cells:
            differences.append(f"clock cell {cell} is gone")
        elif base_cells[cell] != eco_cells[cell]:
            if sink_flavours and flavour_swap(base_cells[cell], eco_cells[cell]):
                swapped.append(cell)
            else:
                differences.append(f"clock cell {cell} changed from {describe(base_cells[cell])} "
                                   f"to {describe(eco_cells[cell])}")
    connections = sum(len(base_nets[net]) for net in base_clocks)
    print(f"clock tree: {len(base_clocks)} nets, {connections} connections, {len(tree)} cells; "
          f"{len(differences)} differences")
    for line in differences[:20]:
        print(f"  {line}")
    if sink_flavours:
        flavours = sorted({eco_cells[cell][0].rsplit("_", 1)[-1] for cell in swapped})
        print(f"registers on the clock tree swapped in place to flavour {' '.join(flavours) or 'none'}: {len(swapped)}")
    if differences:
        failures.append(f"{len(differences)} clock-tree differences")

    # PINS
    changed_pins = sorted(name for name in base_pins if base_pins[name] != eco_pins.get(name))
    allowed = [name for name in changed_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in moved_pins)]
    print()
    print(f"pins changed: {len(changed_pins)}, of them {len(allowed)} allowed to move")
    others = [name for name in changed_pins if name not in allowed]
    if others:
        failures.append(f"{len(others)} pins moved that must stay: {' '.join(others[:10])}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("ECO REPORT " + ("FAIL" if failures else "PASS"))
    return not failures


FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def flavour_swap(base, eco):
    base_match, eco_match = FLAVOUR.match(base[0]), FLAVOUR.match(eco[0])
    return (base_match is not None and eco_match is not None and REGISTER.match(base[0]) is not None
            and base_match.group(1) == eco_match.group(1) and base[1] == eco[1])


def describe(cell):
    master, where = cell
    return f"{master} at {where[0] / 1000:.3f} {where[1] / 1000:.3f} {where[2]}" if where else f"{master} unplaced"


def main():
    parser = argparse.ArgumentParser(description="Compares an ECO layout with its base layout, both as DEF.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share of changed instances, in percent")
    parser.add_argument("--moved-pins", nargs="*", default=[], help="patterns of the pins that may move")
    parser.add_argument("--sink-flavours", action="store_true",
                        help="registers on the clock tree may change threshold flavour in place")
    arguments = parser.parse_args()
    sys.exit(0 if compare(arguments.base, arguments.eco, arguments.limit, arguments.moved_pins,
                          arguments.sink_flavours) else 1)


if __name__ == "__main__":
    main()

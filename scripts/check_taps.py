#!/usr/bin/env python3
import argparse
import sys

from eco_report import read_def


def main():
    parser = argparse.ArgumentParser(description="Holds the cells that a metal change taps to the base it was mapped on.")
    parser.add_argument("base", help="the base's DEF")
    parser.add_argument("taps", help="one line a pin: cell, cell type, pin and net, as the metal stage found them")
    args = parser.parse_args()

    cells, nets, _, _ = read_def(args.base)
    pin_nets = {}
    for net, connections in nets.items():
        for cell, pin in connections:
            pin_nets[(cell, pin)] = net

    faults = []
    tapped = set()
    with open(args.taps) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                print(f"FAIL line {number} of {args.taps} is not a cell, type, pin and net: {line.strip()}")
                return 1
            cell, master, pin, net = words
            tapped.add(cell)
            if cell not in cells:
                faults.append(f"tapped cell {cell}: not in the base")
            elif cells[cell][0] != master:
                faults.append(f"tapped cell {cell}: {cells[cell][0]} in the base, {master} here")
            elif pin_nets.get((cell, pin), "-") != net:
                faults.append(f"tapped cell {cell}: pin {pin} on {net} here, on {pin_nets.get((cell, pin), '-')} in the base")

    if not tapped:
        print(f"FAIL no tapped cells in {args.taps}")
        return 1
    for fault in dict.fromkeys(faults):
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"ok   {len(tapped)} tapped cells with the base's cell types and nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

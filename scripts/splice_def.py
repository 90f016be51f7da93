"""Replaces the entries of the listed nets in a DEF's NETS section with their entries from another DEF."""
import argparse
import sys


def net_entries(lines):
    """Yields (first, last) line indices of each entry in the NETS section."""
    inside = False
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not inside:
            inside = words[:1] == ["NETS"]
            continue
        if words[:2] == ["END", "NETS"]:
            return
        if start is None and words[:1] == ["-"]:
            start = index
        if start is not None and line.rstrip().endswith(";"):
            yield start, index
            start = None


def entry_name(lines, first):
    return lines[first].split()[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    options = parser.parse_args()

    wanted = set(open(options.nets).read().split())
    routed_lines = open(options.routed).read().splitlines(keepends=True)
    routed = {}
    for first, last in net_entries(routed_lines):
        name = entry_name(routed_lines, first)
        if name in wanted:
            routed[name] = routed_lines[first:last + 1]

    missing = wanted - set(routed)
    if missing:
        sys.exit(f"FAIL nets missing from {options.routed}: {' '.join(sorted(missing))}")
    unrouted = [name for name, entry in routed.items() if not any("ROUTED" in line for line in entry)]
    if unrouted:
        sys.exit(f"FAIL nets without wiring in {options.routed}: {' '.join(sorted(unrouted))}")

    target_lines = open(options.target).read().splitlines(keepends=True)
    output = []
    replaced = set()
    position = 0
    for first, last in net_entries(target_lines):
        name = entry_name(target_lines, first)
        if name in wanted:
            output += target_lines[position:first] + routed[name]
            position = last + 1
            replaced.add(name)
    output += target_lines[position:]
    if replaced != wanted:
        sys.exit(f"FAIL nets missing from {options.target}: {' '.join(sorted(wanted - replaced))}")

    open(options.output, "w").writelines(output)
    print(f"spliced {len(replaced)} nets")


main()

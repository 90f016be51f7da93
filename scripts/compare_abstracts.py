"""Compares a grade's abstract with the base's: outline, origin and every pin's direction, use, layers and shapes.

A grade that drops into the base's slot must give the top the same macro: the same SIZE, ORIGIN and CLASS, and the
same pins with the same shapes on the same layers. Supply pins and obstructions are compared as well. Prints one line
for each difference and fails on any, or on a file that holds no macro or no pin.

    python3 scripts/compare_abstracts.py BASE.lef GRADE.lef
"""
import re
import sys


def read_macro(path):
    """Returns (header fields, {pin: (direction, use, [(layer, rect)])}, [(layer, rect)] of obstructions)."""
    header = {}
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    found = False
    with open(path) as lef:
        for raw in lef:
            line = raw.strip()
            if line.startswith("MACRO "):
                found = True
                continue
            if not found:
                continue
            words = line.rstrip(";").split()
            if not words:
                continue
            if pin is None and not in_obs and words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(round(float(value), 3) for value in words[1:5])
                if pin is not None:
                    pins[pin]["shapes"].append((layer, rect))
                elif in_obs:
                    obstructions.append((layer, rect))
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
    if not found:
        sys.exit(f"FAIL {path} holds no macro")
    if not pins:
        sys.exit(f"FAIL {path} holds no pin")
    return header, pins, sorted(obstructions)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base_path, grade_path = sys.argv[1:]
    base_header, base_pins, base_obs = read_macro(base_path)
    grade_header, grade_pins, grade_obs = read_macro(grade_path)
    failures = []
    for field in sorted(set(base_header) | set(grade_header)):
        if field == "FOREIGN":
            continue
        if base_header.get(field) != grade_header.get(field):
            failures.append(f"{field} {base_header.get(field)} in the base, {grade_header.get(field)} in the grade")
    for name in sorted(set(base_pins) - set(grade_pins)):
        failures.append(f"pin {name} is missing from the grade")
    for name in sorted(set(grade_pins) - set(base_pins)):
        failures.append(f"pin {name} is the grade's alone")
    moved = 0
    for name in sorted(set(base_pins) & set(grade_pins)):
        base, grade = base_pins[name], grade_pins[name]
        for field in ("DIRECTION", "USE"):
            if base[field] != grade[field]:
                failures.append(f"pin {name}: {field} {base[field]} in the base, {grade[field]} in the grade")
        if sorted(base["shapes"]) != sorted(grade["shapes"]):
            moved += 1
            if moved <= 10:
                failures.append(f"pin {name}: shapes {sorted(base['shapes'])[:2]} in the base, "
                                f"{sorted(grade['shapes'])[:2]} in the grade")
    if moved > 10:
        failures.append(f"{moved - 10} more pins with other shapes")
    if base_obs != grade_obs:
        failures.append(f"obstructions differ: {len(base_obs)} shapes in the base, {len(grade_obs)} in the grade")
    signals = sum(1 for pin in base_pins.values() if pin["USE"] not in ("POWER", "GROUND"))
    print(f"base {base_header.get('SIZE')} with {len(base_pins)} pins ({signals} signal), "
          f"{len(base_obs)} obstruction shapes")
    print(f"grade {grade_header.get('SIZE')} with {len(grade_pins)} pins, {len(grade_obs)} obstruction shapes")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("ok   the grade's abstract has the base's outline, pins, layers, shapes and obstructions")


if __name__ == "__main__":
    main()

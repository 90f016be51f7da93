"""Writes the signal pins of a layout's DEF as a pin place file: one line a pin with its layer, its shape's corners and
its placement status, in microns from the die's south-west corner. The faster grade's floorplan places its pins from
the file that this script wrote from the base's floorplan, so that both abstracts carry the same pins.

    python3 scripts/pin_places.py LAYOUT.def > fast/pins.txt
"""
import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
path = sys.argv[1]
units = None
pins = []
current = None
in_pins = False
with open(path) as layout:
    for line in layout:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("PINS "):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        if not in_pins:
            continue
        match = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)?", line)
        if match:
            current = None if match.group(2) else {"name": match.group(1), "shapes": []}
            if current is not None:
                pins.append(current)
            continue
        if current is None:
            continue
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            current["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            current["status"], current["x"], current["y"], current["orient"] = \
                match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
if units is None:
    sys.exit(f"FAIL {path} gives no distance units")
if not pins:
    sys.exit(f"FAIL {path} holds no signal pin")
print(f"# Signal pins of {path}, written by scripts/pin_places.py: name, layer, x1 y1 x2 y2 in um, status.")
for pin in pins:
    if len(pin["shapes"]) != 1 or pin.get("orient") != "N":
        sys.exit(f"FAIL pin {pin['name']} has {len(pin['shapes'])} shapes and orientation {pin.get('orient')}")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    corners = [(pin["x"] + x1) / units, (pin["y"] + y1) / units, (pin["x"] + x2) / units, (pin["y"] + y2) / units]
    print(pin["name"], layer, " ".join(f"{value:.3f}" for value in corners), pin["status"])

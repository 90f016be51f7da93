import csv
import os
import re
import pya

# Static drop of one supply net from the sign-off command's node voltages, the worst node in square tiles, drawn over
# the outline with each macro filled at its own pin's drop.
tile = float(globals().get("tile", "2.0"))
supply = float(globals().get("supply", "0.7"))
ground = globals().get("net", "VDD") in ("VSS", "GND")

# NODES
drops = {}
macro_drop = {}
with open(globals()["voltage"]) as file:
    for row in csv.DictReader(file):
        volts = float(row["Voltage"])
        drop = 100.0 * (volts if ground else supply - volts) / supply
        x, y = float(row["X location"]), float(row["Y location"])
        key = (int(y / tile), int(x / tile))
        drops[key] = max(drops.get(key, 0.0), drop)
        name = row["Instance"].replace("\\", "")
        macro_drop[name] = max(macro_drop.get(name, 0.0), drop)

# READ
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.instance_property_name = "NAME"
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox()

# DRAWING
# Bin edges in percent of the supply, one colour each from low to high; the last bin is open above.
colors = [0x2a9d3a, 0x9fd39f, 0xf2e086, 0xf0a050, 0xd03020, 0x801020]
edges = [float(value) for value in str(globals().get("steps", "0,1,2,3,6,12")).split(",")]
if len(edges) > len(colors) or edges != sorted(edges):
    raise ValueError(f"steps must be at most {len(colors)} rising edges, not {edges}")
bins = list(zip(edges, edges[1:] + [999.0], colors))
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("drop")
bin_layers = [picture.layer(pya.LayerInfo(10 + index, 0)) for index in range(len(bins))]
outline = picture.layer(pya.LayerInfo(1, 0))
text_layer = picture.layer(pya.LayerInfo(3, 0))
size = int(round(tile / dbu))


def bin_of(drop):
    for index, (low, high, _) in enumerate(bins):
        if low <= drop < high:
            return index
    return len(bins) - 1


# The macros' LEF views are read without shapes, so their boxes come from the LEF sizes.
sizes = {}
for lef in os.environ["MACRO_LEF"].split():
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.MULTILINE | re.DOTALL):
        sizes[name] = pya.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))
regions = [pya.Region() for _ in bins]
macro_area = pya.Region()
worst_macros = []
for instance in top.each_inst():
    if instance.cell.name in sizes:
        box = sizes[instance.cell.name].transformed(instance.trans)
        name = str(instance.property("NAME"))
        drop = macro_drop.get(name.replace("\\", ""), None)
        macro_area.insert(box)
        if drop is not None:
            regions[bin_of(drop)].insert(box)
            worst_macros.append((drop, name))
for (row, column), drop in drops.items():
    regions[bin_of(drop)].insert(pya.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
text = open(globals()["def"]).read()
corners = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1))]
scale = 1.0 / (dbu * float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)))
points = [pya.Point(round(corners[i] * scale), round(corners[i + 1] * scale)) for i in range(0, len(corners), 2)]
cell.shapes(outline).insert(pya.Polygon(points))
die_region = pya.Region(pya.Polygon(points))
# A tile shows its worst bin only.
covered = pya.Region()
for index in reversed(range(len(bins))):
    shown = (regions[index] & die_region) - covered
    cell.shapes(bin_layers[index]).insert(shown)
    covered += regions[index]
for index, (low, high, color) in enumerate(bins):
    label = f"{low:g} to {high:g}%" if high < 999 else f"over {low:g}%"
    x = int(die.right * 0.62) + index * int(die.width() * 0.06)
    cell.shapes(text_layer).insert(pya.Text(label, pya.Trans(x, int(die.top * 0.9))))
    cell.shapes(bin_layers[index]).insert(pya.Box(x, int(die.top * 0.92), x + 2 * size, int(die.top * 0.92) + 2 * size))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.clear_layers()
styles = [(layer, color, color, 0) for layer, (_, _, color) in zip(bin_layers, bins)]
styles += [(outline, 0x000000, 0xffffff, 1), (text_layer, 0x000000, 0x000000, 0)]
for layer, frame, fill_color, dither in styles:
    info = picture.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.frame_color = frame
    props.fill_color = fill_color
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["image"], 1600, 820)
worst = max(drops.values()) if drops else float("nan")
print(f"worst drop {worst:.2f}% of {supply} V over {len(drops)} tiles of {tile} um")

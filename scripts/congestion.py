import os
import re
import pya

# Track use of the routed signal wires in square tiles, the highest of M2 to M7, drawn over the outline and macros.
tile = float(globals().get("tile", "5.0"))
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]

# TRACKS
# Each layer's share of a tile that its wires can fill is its wire width over its pitch.
technology = open(os.environ["TECH_LEF"]).read()
fill = {}
for layer in layers:
    body = re.search(r"^LAYER %s\b(.*?)^END %s" % (layer, layer), technology, re.MULTILINE | re.DOTALL).group(1)
    pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.MULTILINE).group(1))
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.MULTILINE).group(1))
    fill[layer] = width / pitch

# READ
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split()
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox()
columns = int(die.width() * dbu / tile) + 1
rows = int(die.height() * dbu / tile) + 1

# TRACK USE
use = {}
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name not in layers:
        continue
    area = [[0.0] * columns for _ in range(rows)]
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        box = iterator.shape().bbox().transformed(iterator.trans())
        x0, y0, x1, y1 = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
        for row in range(int(y0 / tile), min(rows - 1, int(y1 / tile)) + 1):
            for column in range(int(x0 / tile), min(columns - 1, int(x1 / tile)) + 1):
                width = min(x1, (column + 1) * tile) - max(x0, column * tile)
                height = min(y1, (row + 1) * tile) - max(y0, row * tile)
                if width > 0 and height > 0:
                    area[row][column] += width * height
        iterator.next()
    for row in range(rows):
        for column in range(columns):
            share = area[row][column] / (tile * tile * fill[name])
            use[(row, column)] = max(use.get((row, column), 0.0), share)

# DRAWING
bins = [(0.0, 0.3, 0xd8ecd8), (0.3, 0.5, 0x9fd39f), (0.5, 0.7, 0xf2e086), (0.7, 0.85, 0xf0a050), (0.85, 9.9, 0xd03020)]
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("congestion")
bin_layers = [picture.layer(pya.LayerInfo(10 + index, 0)) for index in range(len(bins))]
outline = picture.layer(pya.LayerInfo(1, 0))
macro_layer = picture.layer(pya.LayerInfo(2, 0))
text_layer = picture.layer(pya.LayerInfo(3, 0))
size = int(round(tile / dbu))
# The macros' LEF views are read without shapes, so their boxes come from the LEF sizes.
sizes = {}
for lef in os.environ["MACRO_LEF"].split():
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.MULTILINE | re.DOTALL):
        sizes[name] = pya.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))
for instance in top.each_inst():
    if instance.cell.name in sizes:
        cell.shapes(macro_layer).insert(sizes[instance.cell.name].transformed(instance.trans))
text = open(globals()["def"]).read()
corners = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1))]
scale = 1.0 / (dbu * float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)))
points = [pya.Point(round(corners[i] * scale), round(corners[i + 1] * scale)) for i in range(0, len(corners), 2)]
cell.shapes(outline).insert(pya.Polygon(points))
die_region = pya.Region(pya.Polygon(points))
for index, (low, high, color) in enumerate(bins):
    tiles = pya.Region()
    for (row, column), share in use.items():
        if share > 0.0 and low <= share < high:
            tiles.insert(pya.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
    cell.shapes(bin_layers[index]).insert(tiles & die_region)
for index, (low, high, color) in enumerate(bins):
    label = f"{int(low * 100)}% to {int(high * 100)}%" if high < 9 else f"over {int(low * 100)}%"
    cell.shapes(text_layer).insert(pya.Text(label, pya.Trans(int(die.right * 0.66) + index * int(die.width() * 0.07), int(die.top * 0.9))))
    cell.shapes(bin_layers[index]).insert(pya.Box(int(die.right * 0.66) + index * int(die.width() * 0.07), int(die.top * 0.92),
                                                  int(die.right * 0.66) + index * int(die.width() * 0.07) + size, int(die.top * 0.92) + size))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.clear_layers()
styles = [(layer, color, color, 0) for layer, (_, _, color) in zip(bin_layers, bins)]
styles += [(macro_layer, 0x404040, 0x404040, 1), (outline, 0x000000, 0xffffff, 1), (text_layer, 0x000000, 0x000000, 0)]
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
worst = sorted(use.items(), key=lambda item: -item[1])[:5]
print("highest track use: " + ", ".join(f"{share:.0%} at ({column * tile:.0f}, {row * tile:.0f}) um" for (row, column), share in worst))

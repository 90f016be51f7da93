import os
import re
import pya

# READ
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split()
config.read_lef_with_def = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()
blockage = source.layer(pya.LayerInfo("BLOCKAGE"))

# The LEF views carry no drawn outline, so each cell's box comes from its LEF size, and the die from the DEF.
sizes = {}
for lef in os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split():
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = pya.Box(0, 0, round(float(words[1]) / source.dbu), round(float(words[3]) / source.dbu))

# FLAT DRAWING
# Each instance becomes one box on a layer of its kind, so the viewer draws no hierarchy.
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {name: picture.layer(pya.LayerInfo(index, 0, name))
          for index, name in enumerate(["DIE", "CELL", "REGISTER", "MACRO", "BLOCKAGE", "PIN"])}
text = open(globals()["def"]).read()
die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
corners = [int(value) for value in re.findall(r"-?\d+", die)]
points = [pya.Point(corners[i], corners[i + 1]) for i in range(0, len(corners), 2)]
if len(points) == 2:
    points = [points[0], pya.Point(points[1].x, points[0].y), points[1], pya.Point(points[0].x, points[1].y)]
cell.shapes(layers["DIE"]).insert(pya.Polygon(points))
for shape in top.shapes(blockage).each():
    cell.shapes(layers["BLOCKAGE"]).insert(shape.polygon)
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "FILL", "DECAP")):
        continue
    if name.startswith("fake"):
        kind = "MACRO"
    elif name.startswith(("SDF", "DFF")):
        kind = "REGISTER"
    else:
        kind = "CELL"
    cell.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name.endswith(".PIN") and info.name.split(".")[0] not in ("M8", "M9"):
        for shape in top.shapes(index).each():
            cell.shapes(layers["PIN"]).insert(shape.bbox().enlarged(500, 500))

# WIRES
# A routed layout also shows its signal wires, one colour a layer.
wire_styles = {"M2": 0x6080ff, "M3": 0x40b040, "M4": 0xe0a000, "M5": 0xc040c0, "M6": 0x00b0b0, "M7": 0xe04040}
if globals().get("wires"):
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name in wire_styles:
            layers[name] = picture.layer(pya.LayerInfo(len(layers), 0, name))
            cell.shapes(layers[name]).insert(top.shapes(index))

# VIEW
styles = {
    "DIE": (0x000000, 0xffffff, 1),
    "CELL": (0xa0b8e0, 0xa0b8e0, 0),
    "REGISTER": (0x3050a0, 0x3050a0, 0),
    "MACRO": (0x803020, 0xe09070, 0),
    "BLOCKAGE": (0x30a030, 0x30a030, 5),
    "PIN": (0x000000, 0x000000, 0),
}
styles.update({name: (color, color, 0) for name, color in wire_styles.items() if name in layers})
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, (frame, fill, dither) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{picture.get_info(layers[name]).layer}/0"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["image"], 1600, 820)

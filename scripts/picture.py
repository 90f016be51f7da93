import collections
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
text = open(globals()["def"]).read()
die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
corners = [int(value) for value in re.findall(r"-?\d+", die)]
points = [pya.Point(corners[i], corners[i + 1]) for i in range(0, len(corners), 2)]
if len(points) == 2:
    points = [points[0], pya.Point(points[1].x, points[0].y), points[1], pya.Point(points[0].x, points[1].y)]
outline = pya.Polygon(points)

picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {}
widths = {}
image_width, image_height, oversampling, target = 1600, 820, 1, None

if globals().get("structure"):
    # STRUCTURE
    # Cells coloured by the unit that their name or their nets place them in, macros by kind, pins by interface.
    um = round(1 / source.dbu)
    styles = {
        "lane 0": (0x6fa6e6, 0x6fa6e6, 0),
        "lane 1": (0x7cc576, 0x7cc576, 0),
        "sequencer and I/O": (0xbe9de6, 0xbe9de6, 0),
        "export": (0xf59a4a, 0xf59a4a, 0),
        "ring node": (0xe6c619, 0xe6c619, 0),
        "clock tree": (0x606060, 0x606060, 0),
        "spare cells": (0xe0208c, 0xe0208c, 0),
        "other": (0xc0c0c0, 0xc0c0c0, 0),
        "instruction bank": (0x3a1f66, 0x5e3a96, 0),
        "constant RAM": (0x0d5858, 0x168a8a, 0),
        "register file 0": (0x0f2f66, 0x1f4e9a, 0),
        "register file 1": (0x174d1a, 0x2e7d32, 0),
        "notch": (0x909090, 0x909090, 5),
        "die": (0x000000, 0xffffff, 1),
        "pin attribute": (0x5e3a96, 0x5e3a96, 0),
        "pin export": (0xc85a0c, 0xc85a0c, 0),
        "pin ring": (0x9a7d00, 0x9a7d00, 0),
        "pin scan": (0x000000, 0x000000, 0),
        "pin clock": (0xd01818, 0xd01818, 0),
        "text": (0x000000, 0x000000, 0),
        "macro text": (0xffffff, 0xffffff, 0),
    }
    layers = {name: picture.layer(pya.LayerInfo(index, 0, name)) for index, name in enumerate(styles)}
    widths = {"die": 3, "notch": 1}
    generator = pya.TextGenerator.default_generator()

    # Text as polygons, so that its size follows the layout. The font's capitals are 0.7 of its size.
    def label(string, height, x, y, vertical=False, align="center"):
        shape = generator.text(string, source.dbu, height / 0.7)
        box = shape.bbox()
        shift = {"left": -box.left, "center": -box.center().x, "right": -box.right}[align]
        shape.move(shift, -box.center().y)
        if vertical:
            shape.transform(pya.Trans(pya.Trans.R90))
        return shape.moved(round(x * um), round(y * um))

    # UNITS BY NAME
    # Registers and clock buffers keep hierarchical names. The export pipelines that run beside each lane carry its
    # results to the export unit, so they count as export.
    unit_names = [
        ("spare cells", r"spare_"),
        ("clock tree", r"(clkbuf_|clk_root|clk_macro|clk_delay)"),
        ("export", r"(u_export|u_start_pipe|lane_gen\[\d+\]\.u_(command|data)_pipe)"),
        ("lane 0", r"lane_gen\[0\]\."),
        ("lane 1", r"lane_gen\[1\]\."),
        ("ring node", r"u_(ring_node|ring_reset|status_pipe)"),
        ("sequencer and I/O", r"u_"),
    ]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placement = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    cells = {}
    macros = {}
    unit_of = {}
    for name, master, x, y, orientation in re.findall(placement, components, re.M):
        if master not in sizes or master.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        across, up = sizes[master].width(), sizes[master].height()
        if orientation in ("E", "W", "FE", "FW"):
            across, up = up, across
        box = pya.Box(int(x), int(y), int(x) + across, int(y) + up)
        plain = name.replace("\\", "")
        if master.startswith("fake"):
            macros[plain] = box
        else:
            cells[name] = box
        for unit, pattern in unit_names:
            if re.match(pattern, plain):
                unit_of[name] = unit
                break

    # UNITS BY NETS
    # Logic cells carry flat names, so each takes the unit that most of its neighbours belong to, spreading out from
    # the registers over small nets first. Wide nets would pull cells across units, so they only place the buffers
    # of the reset, enable and port trees that are left over. Clock and spare cells never pass their unit on.
    nets = []
    members = collections.defaultdict(list)
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for record in section.split("\n    - ")[1:]:
        head = re.split(r"\s\+\s", record, maxsplit=1)[0]
        names = [name for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name in unit_of or name in cells]
        if len(names) >= 2:
            for name in names:
                members[name].append(len(nets))
            nets.append(names)
    pending = [name for name in cells if name not in unit_of]
    for widest in (24, len(cells)):
        while pending:
            found = {}
            for name in pending:
                votes = collections.Counter(unit_of.get(other) for net in members[name] if len(nets[net]) <= widest
                                            for other in nets[net])
                for unit in (None, "clock tree", "spare cells"):
                    votes.pop(unit, None)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            unit_of.update(found)
            pending = [name for name in pending if name not in found]
    counts = collections.Counter(unit_of.get(name, "other") for name in cells)
    for unit, count in sorted(counts.items()):
        print(f"{unit:20s} {count:6d} cells")
    for name, box in cells.items():
        cell.shapes(layers[unit_of.get(name, "other")]).insert(box)

    # MACROS
    for name, box in macros.items():
        lane = re.match(r"lane_gen\[(\d+)\]", name)
        if name.startswith("u_sequencer"):
            kind, caption, size = "instruction bank", f"bank {name[len('u_sequencer.u_bank_')]}", 8.0
        elif ".u_const." in name:
            kind, caption, size = "constant RAM", f"constants {lane.group(1)}", 8.0
        else:
            role = "input" if ".input_gen" in name else "output" if ".output_gen" in name else "temp"
            kind, caption, size = f"register file {lane.group(1)}", role, 5.5
        cell.shapes(layers[kind]).insert(box)
        center = box.center()
        cell.shapes(layers["macro text"]).insert(label(caption, size, center.x / um, center.y / um, vertical=True))

    # OUTLINE AND NOTCH
    cell.shapes(layers["notch"]).insert(pya.Region(outline.bbox()) - pya.Region(outline))
    cell.shapes(layers["die"]).insert(outline)
    die_box = outline.bbox()
    notch = (pya.Region(die_box) - pya.Region(outline)).bbox()
    cell.shapes(layers["text"]).insert(label("notch", 9.0, notch.center().x / um, notch.center().y / um))

    # PINS
    # Each pin is a tick outside its edge, and each interface is named beside its ticks.
    interfaces = [
        ("pin attribute", "attribute", r"attr_"),
        ("pin attribute", "state load", r"ld_"),
        ("pin export", "export", r"exp_"),
        ("pin ring", "ring", r"ring_"),
        ("pin scan", "scan", r"scan_"),
        ("pin clock", "clk, rst_n", r"(clk|rst_n)$"),
    ]
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    spans = {}
    tick = 4 * um
    for record in pins.split("\n    - ")[1:]:
        name = record.split()[0]
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        match = [entry for entry in interfaces if re.match(entry[2], name)]
        if not place or not match:
            continue
        kind, caption, pattern = match[0]
        x, y = int(place.group(1)), int(place.group(2))
        if x <= die_box.left + um:
            side, box, along = "west", pya.Box(die_box.left - tick, y - 250, die_box.left, y + 250), y
        elif x >= die_box.right - um:
            side, box, along = "east", pya.Box(die_box.right, y - 250, die_box.right + tick, y + 250), y
        elif y <= die_box.bottom + um:
            side, box, along = "south", pya.Box(x - 250, die_box.bottom - tick, x + 250, die_box.bottom), x
        else:
            side, box, along = "north", pya.Box(x - 250, die_box.top, x + 250, die_box.top + tick), x
        cell.shapes(layers[kind]).insert(box)
        low, high = spans.get((caption, side), (along, along))
        spans[(caption, side)] = (min(low, along), max(high, along))
    # Captions on one edge are pushed apart where they would overlap.
    gap = 4.0 * um
    offsets = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
    for side, (step_x, step_y) in offsets.items():
        end = None
        for middle, caption in sorted(((low + high) / 2, caption) for (caption, edge), (low, high) in spans.items()
                                      if edge == side):
            shape = label(caption, 6.5, 0, 0, vertical=step_x != 0)
            extent = shape.bbox().height() if step_x else shape.bbox().width()
            start = middle - extent / 2 if end is None else max(middle - extent / 2, end + gap)
            end = start + extent
            along = start + extent / 2
            if step_x:
                edge_x = die_box.right if step_x > 0 else die_box.left
                shape.move(round(edge_x + step_x * (tick + gap)), round(along))
            else:
                edge_y = die_box.top if step_y > 0 else die_box.bottom
                shape.move(round(along), round(edge_y + step_y * (tick + gap)))
            cell.shapes(layers["text"]).insert(shape)

    # LEGEND
    # Columns under the die, each as wide as its longest caption. Spare and unassigned cells get an entry only where
    # the layout has them.
    entries = [["lane 0"], ["lane 1"], ["sequencer and I/O"], ["export"], ["ring node"], ["clock tree"],
               ["instruction bank"], ["constant RAM"], ["register file 0", "register file 1"]]
    entries[6:6] = [[unit] for unit in ("spare cells", "other") if counts[unit]]
    captions = {"register file 0": "register files", "other": "unassigned"}
    rows = (len(entries) + 2) // 3
    swatch = 7 * um
    pitch = 11 * um
    x = die_box.left - tick
    for first in range(0, len(entries), rows):
        right = x
        for row, entry in enumerate(entries[first:first + rows]):
            y = die_box.bottom - tick - 16 * um - row * pitch
            left = x
            for kind in entry:
                cell.shapes(layers[kind]).insert(pya.Box(left, y - swatch, left + swatch, y))
                left += swatch + um
            shape = label(captions.get(entry[0], entry[0]), 6.5, left / um + 1.5, (y - swatch / 2) / um, align="left")
            cell.shapes(layers["text"]).insert(shape)
            right = max(right, shape.bbox().right)
        x = right + 12 * um

    target_box = cell.bbox().enlarged(2 * um, 2 * um)
    target = pya.DBox(target_box.left * source.dbu, target_box.bottom * source.dbu, target_box.right * source.dbu,
                      target_box.top * source.dbu)
    image_width = int(globals().get("width", 960))
    image_height = round(image_width * target.height() / target.width())
    oversampling = 3
else:
    # FLAT DRAWING
    # Each instance becomes one box on a layer of its kind, so the viewer draws no hierarchy.
    layers = {name: picture.layer(pya.LayerInfo(index, 0, name))
              for index, name in enumerate(["DIE", "CELL", "REGISTER", "MACRO", "BLOCKAGE", "PIN"])}
    cell.shapes(layers["DIE"]).insert(outline)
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

    styles = {
        "DIE": (0x000000, 0xffffff, 1),
        "CELL": (0xa0b8e0, 0xa0b8e0, 0),
        "REGISTER": (0x3050a0, 0x3050a0, 0),
        "MACRO": (0x803020, 0xe09070, 0),
        "BLOCKAGE": (0x30a030, 0x30a030, 5),
        "PIN": (0x000000, 0x000000, 0),
    }
    styles.update({name: (color, color, 0) for name, color in wire_styles.items() if name in layers})

# VIEW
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
    props.width = widths.get(name, 1)
    view.insert_layer(view.end_layers(), props)
view.max_hier()
if target:
    view.save_image_with_options(globals()["image"], image_width, image_height, 0, oversampling, 0, target, False)
else:
    view.zoom_fit()
    view.save_image(globals()["image"], image_width, image_height)

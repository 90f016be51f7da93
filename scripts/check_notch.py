import sys
import pya

# The notch is 0.4 W wide and H/2 tall in the north-east of the die's bounding box, its west edge on the site grid.
# A shape counts where it overlaps the notch with some area, so shapes that only touch its edges pass.
SITE = 0.054

source = globals()["layout"]
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
box = top.bbox()
width = box.right * dbu
height = box.top * dbu
notch_x = round(0.6 * width / SITE) * SITE
notch_y = height / 2
notch = pya.Box(round(notch_x / dbu), round(notch_y / dbu), box.right, box.top)
print(f"die {width:.3f} x {height:.3f} um, notch from x {notch_x:.3f} um and y {notch_y:.3f} um")

failures = 0
layers = 0
for index in layout.layer_indexes():
    layers += 1
    inside = pya.Region(top.begin_shapes_rec_touching(index, notch)) & pya.Region(notch)
    if not inside.is_empty():
        found = inside.bbox()
        print(f"FAIL layer {layout.get_info(index)}: {inside.count()} shapes in the notch, within "
              f"({found.left * dbu:.3f}, {found.bottom * dbu:.3f}) to ({found.right * dbu:.3f}, {found.top * dbu:.3f}) um")
        failures += 1
if layers == 0:
    print("FAIL the layout has no layers")
    sys.exit(1)
if failures:
    print(f"notch check: {failures} of {layers} layers reach into the notch")
    sys.exit(1)
print(f"ok   none of {layers} layers reaches into the notch")

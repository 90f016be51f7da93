import glob
import os
import re
import sys
import pya

platform = os.environ["PLATFORM_DIR"]
def_file = globals()["def"]
gds_file = globals()["gds"]

# READ
# The technology file supplies the platform's layer map. Its own LEF paths are relative, so every LEF is named here
# by its full path, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The LEF views of the cells are emptied and filled again from the platform's GDS libraries. The fake macros have
# no layout, so they stay empty boxes.
macros = set()
for lef in os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split():
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds"))):
    layout.read(library)

empty = [cell.name for cell in layout.each_cell()
         if cell.name in macros and cell.is_empty() and cell.parent_cells() > 0
         and not re.match(r"fake(ram|regfile)_", cell.name)]
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# WRITE
# Only the design's own tree is written, without the unused cells of the libraries.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}: {output.top_cell().name}, {sum(1 for _ in output.each_cell())} cells")

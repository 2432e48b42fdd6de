import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
build = os.environ.get("FLOW_BUILD", "build/flow")
design = "uoc"
flavours = ["L", "R", "SL"]
black_boxes = ("fakeram_256x64", "fakeram7_64x256")

# LAYER MAP AND LEF
# The kit's technology file gives the layer map. Its LEF path is relative to where the DEF lies, so
# every LEF is named here in full.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in flavours] + \
    [platform + "/lef/%s.lef" % name for name in black_boxes]
lefdef.read_lef_with_def = False

# DEF AND CELL LAYOUTS
# The cell LEFs name their GDS cells as FOREIGN, so the DEF gives empty cells of those names, and
# reading the libraries afterwards fills them.
layout = pya.Layout()
layout.read(build + "/final.def", options)
for flavour in flavours:
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavour)

top = layout.cell(design)
if top is None:
    sys.exit("stream: top cell %s not found" % design)

# UNUSED LIBRARY CELLS
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.cell(index).prune_cell()

# EMPTY CELLS
# Only the fakeram macros may stay empty. They have no layout in the kit and are black boxes in the
# decks.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(black_boxes):
        missing.append(cell.name)
if missing:
    sys.exit("stream: cells without layout: " + " ".join(sorted(missing)))

layout.write(build + "/final.gds")
print("stream: wrote %s/final.gds, %d cells" % (build, layout.cells()))

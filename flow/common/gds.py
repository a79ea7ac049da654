import os
import re
import pya

# technology and layer map of the kit, with absolute LEF paths
# the .lyt gives its LEF paths from the DEF's folder, and a DEF read from elsewhere would lose its vias, so every LEF
# is named here in full.
tech = pya.Technology()
tech.load(os.environ["KIT_LAYOUT_TECH"])
options = tech.load_layout_options
lefs = [os.environ["KIT_TECH_LEF"]] + os.environ["KIT_CELL_LEFS"].split() + os.environ.get("EXTRA_LEFS", "").split()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 0
gds_files = os.environ["KIT_CELL_GDS"].split() + os.environ.get("EXTRA_GDS", "").split()
options.lefdef_config.macro_layout_files = [os.path.abspath(gds) for gds in gds_files]

layout = pya.Layout()
layout.read(os.environ["DEF_IN"], options)
top = layout.top_cell()

# every cell placed must have a layout of its own
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not (allowed and re.match(allowed, cell.name)):
            empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

# no time stamps, so that the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], save)
print("wrote %s: top cell %s, %d cells" % (os.environ["GDS_OUT"], top.name, layout.cells()))

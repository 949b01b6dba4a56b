# GDS merge
import os
import re
import sys

import pya

design = globals()["design"]
def_file = globals()["def"]
out_file = globals()["out"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
)]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
# The kit ships no layout of the SRAMs, so their cells stay empty abstracts.
empty_allowed = re.compile(r"fakeram.*")

# Read the routed DEF on the kit's layer map, with the LEF paths given in full
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print("gds: read %s" % def_file)

# Replace the cell abstracts by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

# Keep the top cell's tree only
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if errors:
    print("gds: %d errors" % errors)
    sys.exit(1)
# Write without the library's time stamps, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print("gds: wrote %s" % out_file)

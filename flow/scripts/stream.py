import os
import re
import sys

import pya

level = os.environ["LEVEL"]
build = os.path.join(os.environ["BUILD_DIR"], level)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LIBRARIES
# LEF paths are given whole. The platform's .lyt names its LEF relative to the
# DEF's folder, and a DEF read from elsewhere then loses its vias with only a
# warning.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
gds_files = []
for vt in ("L", "SL"):
    lefs.append(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt))
    gds_files.append(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))
black_boxes = r"^$"
if level == "bsm_top":
    lane = os.path.join(os.environ["BUILD_DIR"], "bsm_lane")
    for sram in ("fakeram7_128x64", "fakeram7_256x256"):
        lefs.append(os.path.join(platform, "lef", sram + ".lef"))
    lefs.append(os.path.join(lane, "bsm_lane.lef"))
    gds_files.append(os.path.join(lane, "6_final.gds"))
    black_boxes = r"^fakeram7_"

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(level)

# CELLS
# Cells from the LEFs are emptied and filled again from the kit's GDS and the
# lane's own. Via cells from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds_files:
    layout.read(name)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(level)
final_top.copy_tree(top)

# CHECKS
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(black_boxes, cell.name):
        print("cell %s has no layout" % cell.name)
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print("cell %s is not placed in %s" % (cell.name, level))
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print("%s: %d cells, %d via cells" % (level, final.cells(), vias))
if vias == 0:
    print("no via cells in the stream")
    errors += 1

final.write(os.path.join(build, "6_final.gds"))
sys.exit(1 if errors else 0)

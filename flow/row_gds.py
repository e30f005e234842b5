import glob
import os
import sys

import pya

# SOURCES
# Run as klayout -zz -r flow/row_gds.py -rd def=DEF -rd tile_lef=LEF -rd tile_gds=GDS -rd gds=OUT
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = globals()["def"]
tile_lef = globals()["tile_lef"]
tile_gds = globals()["tile_gds"]
gds_file = globals()["gds"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files = [name for name in lef_files if "_SRAM_" not in name]
lef_files.append(os.path.abspath(tile_lef))
cell_gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_gds_files = [name for name in cell_gds_files if "_SRAM_" not in name]

# READ THE ROUTED ROW
# The LEF list is given with full paths, because the technology file names its
# LEF relative to the DEF, and a DEF read from elsewhere loses its vias. Cells and
# tiles come in as empty instances of their masters and are filled below.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE THE CELL AND TILE LAYOUTS
# The tile's GDS holds the kit's cells as well. Those already read are kept, and
# only the empty tile master takes the tile's layout.
for name in cell_gds_files:
    layout.read(name)
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(tile_gds, tile_options)

# EVERY MASTER DRAWN
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() or child.is_ghost_cell():
        empty.append(child.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# Library cells that the row does not use, and the tile's own top if it came in
# under another name, are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# No time stamps, so that the same layout always gives the same file and a
# rebuilt level keeps the GDS that its sign-off run read.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
tiles = sum(1 for instance in top.each_inst() if instance.cell.name == "noc_tile")
print("GDS %s: top %s, %d cell masters, %d tiles" % (gds_file, top.name, len(list(top.each_child_cell())), tiles))

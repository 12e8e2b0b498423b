import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
flow_dir = os.environ["FLOW_BUILD"]
top_name = "rainier_mei"
def_file = os.path.join(flow_dir, "6_final.def")
gds_file = os.path.join(flow_dir, "6_final.gds")
sram_names = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# The SRAM layouts hold bit-cell kits that are empty by design.
empty_allowed = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# READ THE DEF
# LEF paths are given in full. The technology file would look for them
# beside the DEF, and a LEF that is not found costs the vias with only a
# warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in sram_names]
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2  # empty cells, filled from the GDS below

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

signal_vias = sum(1 for inst in top.each_inst() if re.match(r"VIA_Via\d_", inst.cell.name))
if signal_vias == 0:
    sys.exit("gds: the DEF gave no signal vias; check the LEF paths")

# MERGE THE CELL LAYOUTS
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
cell_gds = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(sram_dir, "gds", name + ".gds") for name in sram_names]
for path in cell_gds:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

empty = [
    cell.name for cell in layout.each_cell()
    if cell.bbox().empty() and not empty_allowed.match(cell.name)
]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {layout.cells()} cells and {signal_vias} signal vias")

import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_merge.py DEF GDS")
def_file, gds_file = sys.argv[1:]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_2P_512x32_c2_bm_bist"

lef_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/libs.ref/sg13g2_sram/lef/{sram}.lef",
]
gds_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/libs.ref/sg13g2_sram/gds/{sram}.gds",
]

# routing and pins from the DEF, on the kit's stream layers
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

# every cell's layout comes from its GDS, never from its LEF abstract
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# kit cells fill the empty cells that the DEF reader left for each master, under their own names
masters = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()}
for path in gds_files:
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in masters if layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

# pin shapes of the top cell also on drawn metal, where the decks look for the bond pads' ports
for layer in list(layout.layer_indexes()):
    info = layout.get_info(layer)
    if info.datatype != 2:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(layer))

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}, {len(list(top.called_cells()))} cells under {top.name}")

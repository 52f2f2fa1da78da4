import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]
prefix = sys.argv[3] if len(sys.argv) > 3 else ""
memories = ["fakeram7_128x64", "fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x64"]

# LEF AND DEF
# The platform's technology gives the layer map and units. Every LEF is named by its full path, since the
# technology's own paths count from the folder of the DEF.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefdef.lef_files += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefdef.lef_files += [f"{platform}/lef/{name}.lef" for name in memories]
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS
# Each library cell loses the abstract that its LEF gave and takes its drawn layout from the kit's GDS.
# The memories have no drawn layout and stay empty, as black boxes; vias keep what the DEF drew.
masters = set()
for lef in lefdef.lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
placed = {cell.name for cell in layout.each_cell() if cell.name in masters}

# A block that a chip holds beside scd names its via cells after itself, so that no cell of its own shares a name
# with one of scd's. Library cells and memories keep the kit's names.
if prefix:
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.name not in masters:
            layout.rename_cell(cell.cell_index(), prefix + cell.name)
for name in placed:
    layout.cell(name).clear()
for gds in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(gds)

# Library cells that the design does not use came in with the GDS files as cells of their own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in placed if layout.cell(name).is_empty())
missing = [name for name in empty if name not in memories]
if missing:
    sys.exit(f"no drawn layout for {', '.join(missing)}")
print(f"{len(placed)} cells from the kit's GDS; empty as black boxes: {', '.join(empty)}")

# No time stamps, so that the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}")

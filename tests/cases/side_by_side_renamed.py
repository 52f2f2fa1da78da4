import re
import sys

import klayout.db as db

# The derivative's abstract and GDS with its block renamed to the name of scd's own top cell, and its via cells
# named as the GDS merge named them before it prefixed them.
source_lef, source_gds, old, new, target_lef, target_gds = sys.argv[1:7]
with open(source_lef) as lef:
    text = lef.read()
renamed, count = re.subn(rf"^(\s*(?:MACRO|END)\s+){re.escape(old)}\s*$", rf"\g<1>{new}", text, flags=re.M)
if count != 2:
    sys.exit(f"{count} MACRO and END lines of {old} in {source_lef}, not two")
with open(target_lef, "w") as lef:
    lef.write(renamed)

layout = db.Layout()
layout.read(source_gds)
if not layout.has_cell(old) or layout.has_cell(new):
    sys.exit(f"{source_gds} has no cell {old} or already one named {new}")
layout.cell(old).name = new
vias = [cell for cell in layout.each_cell() if cell.name.startswith(f"{old}_VIA")]
if not vias:
    sys.exit(f"{source_gds} has no via cell named after {old}")
for cell in vias:
    cell.name = cell.name[len(old) + 1:]
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target_gds, options)
print(f"{old} renamed {new} in {target_lef} and {target_gds}, {len(vias)} via cells unprefixed")

import sys

import klayout.db as db

# An empty cell is defined and placed once in the top, as a cell whose layout was lost would be.
source, target = sys.argv[1:3]
name = sys.argv[3] if len(sys.argv) > 3 else "scd_spare_cell"
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if layout.has_cell(name):
    sys.exit(f"{source} already has a cell {name}")
spare = layout.create_cell(name)
top.insert(db.CellInstArray(spare.cell_index(), db.Trans(db.Point(0, 0))))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"empty cell {name} placed in {target}")

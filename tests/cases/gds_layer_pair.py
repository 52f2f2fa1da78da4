import os
import sys

import klayout.db as db

# Two small layouts of a top with two placements of one cell. They are equal on M1, M2, V1 and the M2 pin label.
# The later one alone has M3, a strap inside the cell, so its flattened top gains two M3 polygons.
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False

for name, strap in (("before", False), ("after", True)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("scd")
    cell = layout.create_cell("spare_cell")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m2_pin = layout.layer(20, 251)
    v1 = layout.layer(21, 0)
    cell.shapes(m1).insert(db.Box(0, 0, 4000, 72))
    cell.shapes(v1).insert(db.Box(1000, 0, 1072, 72))
    if strap:
        cell.shapes(layout.layer(30, 0)).insert(db.Box(1000, -2000, 1072, 2000))
    for x in (0, 20000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x, 4000))))
    top.shapes(m2).insert(db.Box(0, 4000, 24000, 4072))
    top.shapes(m2_pin).insert(db.Text("fix_hit", db.Trans(db.Point(12000, 4036))))
    layout.write(os.path.join(folder, f"{name}.gds"), options)
print(f"before.gds and after.gds in {folder}, after with an M3 strap in spare_cell")

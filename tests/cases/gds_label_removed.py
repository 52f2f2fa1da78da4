import sys

import klayout.db as db

# The label of the AXI4-Lite write-address valid goes, its pin shape stays.
source, target = sys.argv[1:3]
name = "s_axil_awvalid"
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each(db.Shapes.STexts)):
        if shape.text.string == name:
            shapes.erase(shape)
            removed += 1
if removed != 1:
    sys.exit(f"{removed} labels {name} found in {source}, expected one")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"label {name} removed in {target}")

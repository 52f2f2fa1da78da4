include = ["signoff/scd.limits.toml", "signoff/scd_block.toml"]
name = "scd_meco"
design = "eco/meco/design.json"

# Release 1.3: the core reset out of the start match, made in metal on two spares of release 1.2. The comparison
# netlist is the synthesis of the fixed RTL.
[files]
synth = "build/meco/synth.v"
def = "build/meco/final.def"
gds = "build/meco/final.gds"

# The plan's layers are M1 to M4 and V1 to V3: pins are joined on M1 to M3 with their vias, and the core reset's net
# near the spare runs on M4, which the route taps through V3. Every layer above them is held here, and every cell
# and filler of release 1.2 stays where it was.
[frozen]
start = "build/spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.3 is a metal-only change on M1 to M4 and V1 to V3 of the routed database of release 1.2"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-1.3/scd.lef"
built = "build/meco/views/scd.lef"

[[rebuilt]]
committed = "views/release-1.3/scd_*.lib"
built = "build/meco/views/scd_*.lib"

[[rebuilt]]
committed = "views/release-1.3/scd_*.sdc"
built = "build/meco/views/scd_*.sdc"

# ECO FIGURES
# No cell is added, removed, moved or resized. The estimate names nine nets: the two new ones, three that gain a
# pin and four that only lose pins (make meco-estimate).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

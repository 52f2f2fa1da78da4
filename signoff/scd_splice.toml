include = ["signoff/scd.limits.toml", "signoff/scd_block.toml", "eco/frozen.toml"]
name = "scd_splice"
design = "eco/design.json"

# Release 1.1: the splice-point change laid into the routed database of release 1.0 by one ECO stage.
[files]
synth = "build/splice/synth.v"
def = "build/splice/final.def"
gds = "build/splice/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-1.1/scd.lef"
built = "build/splice/views/scd.lef"

[[rebuilt]]
committed = "views/release-1.1/scd_*.lib"
built = "build/splice/views/scd_*.lib"

[[rebuilt]]
committed = "views/release-1.1/scd_*.sdc"
built = "build/splice/views/scd_*.sdc"

# ECO FIGURES
# The change stays a small edit of release 1.0. Before any placement the netlist change brings 391 cells and
# removes 69 (make splice-estimate); the repairs add hold buffers on the new scan links and paths on top.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 100

# The cells of release 1.0 are locked during the ECO, so none moves, and repair resizes few in place.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 25

# About 4% of the block's 48,000 nets
[[goal]]
figure = "nets_rerouted"
max = 2000

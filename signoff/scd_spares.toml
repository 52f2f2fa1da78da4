include = ["signoff/scd.limits.toml", "signoff/scd_block.toml"]
name = "scd_spares"
design = "eco/design.json"

# Release 1.2: release 1.1's function and netlist with spare-cell groups laid into the free rows of its routed
# database. The comparison netlist is release 1.1's synthesis of the patched RTL.
[files]
synth = "build/splice/synth.v"
def = "build/spares/final.def"
gds = "build/spares/final.gds"

[frozen]
start = "build/splice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
reason = "release 1.2 adds spare cells with tied inputs and open outputs to the routed database of release 1.1"
# The check counts an added register as a change of the logic and of the tree, whatever drives it. The spare
# flip-flops have their clock, data and scan pins tied low and their output open: no sink of the tree and no
# state that any output sees. Spare gates pass both items as they are.
except = ["spare_*_sdf_*"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-1.2/scd.lef"
built = "build/spares/views/scd.lef"

[[rebuilt]]
committed = "views/release-1.2/scd_*.lib"
built = "build/spares/views/scd_*.lib"

[[rebuilt]]
committed = "views/release-1.2/scd_*.sdc"
built = "build/spares/views/scd_*.sdc"

# ECO FIGURES
# The stage adds 55 groups of 14 spares and two tie cells each (make spares-estimate), and nothing else. Only
# fillers give way, and no cell of release 1.1 moves or changes.
[[goal]]
figure = "cells_added"
min = 880
max = 880

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 110 tie nets, and the neighbours whose wires the router moved to make room for them (33 in E2: signal
# nets, scan-enable nets and a gated clock leaf)
[[goal]]
figure = "nets_rerouted"
max = 160

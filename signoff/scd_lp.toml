include = ["signoff/scd.limits.toml", "signoff/scd_block.toml"]
name = "scd_lp"
design = "lp/design.json"

# Release 3.2 (scd 2.2): release 1.3's function with the mended frame-type path and stream-end close, each memory's
# clock behind a gate of its own, laid out anew from synthesis on the frozen die, pins and memory places of scd.
[files]
synth = "build/lp/synth.v"
def = "build/lp/final.def"
gds = "build/lp/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-3.2/scd.lef"
built = "build/lp/views/scd.lef"

[[rebuilt]]
committed = "views/release-3.2/scd_*.lib"
built = "build/lp/views/scd_*.lib"

[[rebuilt]]
committed = "views/release-3.2/scd_*.sdc"
built = "build/lp/views/scd_*.sdc"

# POWER
# The respin's goal on the sign-off workload, whole, at SS in func mode: 55% below release 1.3's 55.0 mW (S16).
[[goal]]
figure = "power_mw"
max = 25.0

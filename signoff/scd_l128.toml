include = ["signoff/scd_l128.limits.toml", "signoff/scd_block.toml"]
name = "scd_l128"
design = "l128/design.json"

# The derivative: release 1.3 with 128 SAD lanes, a search range of 24 and, from release 3.2 (scd_l128 1.2), the
# mended frame-type path and stream-end close, laid out by the flow on an outline of its own. Modes, memories, port budgets, scan and the
# allowed constant outputs are those of scd.
[files]
synth = "build/l128/synth.v"
def = "build/l128/final.def"
gds = "build/l128/final.gds"

# HAND-OFF VIEWS
# The committed abstract, timing models and constraints equal the ones that make l128-views builds from the final
# layout.
[[rebuilt]]
committed = "views/release-3.2/scd_l128/scd_l128.lef"
built = "build/l128/views/scd_l128.lef"

[[rebuilt]]
committed = "views/release-3.2/scd_l128/scd_l128_*.lib"
built = "build/l128/views/scd_l128_*.lib"

[[rebuilt]]
committed = "views/release-3.2/scd_l128/scd_l128_*.sdc"
built = "build/l128/views/scd_l128_*.sdc"

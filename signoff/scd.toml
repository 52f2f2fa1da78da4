include = ["signoff/scd.limits.toml", "signoff/scd_block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# HAND-OFF VIEWS
# The committed abstract, timing models and constraints equal the ones that make views builds from the final layout.
[[rebuilt]]
committed = "views/scd.lef"
built = "build/flow/views/scd.lef"

[[rebuilt]]
committed = "views/scd_*.lib"
built = "build/flow/views/scd_*.lib"

[[rebuilt]]
committed = "views/scd_*.sdc"
built = "build/flow/views/scd_*.sdc"

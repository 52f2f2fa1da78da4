include = ["signoff/scd_l128.limits.toml", "signoff/scd_block.toml"]
name = "scd_l128"
design = "l128/design.json"

# The derivative: release 1.3 with 128 SAD lanes and a search range of 24, laid out by the flow on an outline of
# its own. Modes, memories, port budgets, scan and the allowed constant outputs are those of scd.
[files]
synth = "build/l128/synth.v"
def = "build/l128/final.def"
gds = "build/l128/final.gds"

# LEVEL
# The power respin replaces scd in the top, so it keeps the top module, the die, the pins and the memory places.
# Its registers keep their unit names without a prefix.
set unit_prefix ""

# FIT RULE
# The respin adds clock gates, their enables and a spare reserve to release 1.3's logic, which alone synthesizes
# larger than the release 1.0 netlist from which the outline was frozen (release 1.3 reached 56.7% because its
# extra logic came by ECO after the outline check). The die and the pins are the contract with the top and never
# move, so the netlist with its allowances need not fit a core derived at the 56% target. It must fit the frozen
# core at no more than 1.5 points above that target, and the stage stops otherwise.
set fit_utilization 0.575

source flow/fit_rule.tcl

# ALLOWANCES
# The flow lays the spare groups itself, so the fit rule counts their area: 2% of the cell area.
set spare_area_share 0.02

# MEMORY PLACES
set macro_place_table flow/lp_macro_places.tsv
if {[info exists ::env(MACRO_PLACE_TABLE)]} { set macro_place_table $::env(MACRO_PLACE_TABLE) }

# SPARE CELLS
# Group points on a diamond lattice, as for scd_l128, so that every register lies within the reach of a group.
set spare_step 15.0
set spare_fill_radius 16.0
set spare_reach_limit 20.0

# CLOCK TREE
# Each memory's clock gate heads the memory's own branch beside the root (flow/lp_memory_gates.tcl). The tree stage
# aims every memory clock pin at or before its arrival in release 1.3's final layout at SS and at FF, less a margin
# for the estimate from global routes: the final arrivals of the first layouts came 13 ps earlier to 2 ps later.
# The gate drives the wire from the root to its memory, 100 to 220 um, which the RTL's ICGx1 alone made 13 ps later
# than release 1.3 at SS, so the stage takes a stronger gate of the same function and flavour.
set memory_gate_script flow/lp_memory_gates.tcl
set memory_arrival_table flow/lp_memory_arrivals.tsv
set memory_arrival_margin 5.0
set memory_gate_master ICGx5_ASAP7_75t_L

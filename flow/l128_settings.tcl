# LEVEL
# The top holds scd at 128 lanes as u_scd, so the names of the units and their registers begin with that prefix.
set top scd_l128
set unit_prefix u_scd.

# REGIONS
set region_units(west) {u_scd.u_pix u_scd.u_ds u_scd.u_hist}
set region_units(channel) {u_scd.u_search}
set region_units(east) {u_scd.u_class u_scd.u_gop u_scd.u_ctrl u_scd.u_cfg}

# OUTLINE AND PINS
# Recorded by make l128-outline from the derivative's synthesis. The floorplan takes the outline as scd takes its
# frozen one, and stops on a netlist that no longer fits it.
set pin_table flow/l128_pin_places.tcl
if {![info exists ::env(L128_RECORD)]} { source flow/l128_outline.tcl }

# FIT RULE
# Release 3.1 adds the stream-end counter and the flash rule's state to the netlist from which the outline was
# recorded, so the netlist no longer fits a core derived at the 56% target. The die and the pins are frozen, as
# those of scd are, so the derivative takes the respin's rule: the netlist with its allowances must fit the frozen
# core at no more than 1.5 points above that target.
if {![info exists ::env(L128_RECORD)]} {
    set fit_utilization 0.575
    source flow/fit_rule.tcl
}

# PORT BUFFERS
# Held from detailed placement on (flow/detail_place.tcl), since setup repair removed one of them in run D5.
set hold_port_nets 1

# ALLOWANCES
# The flow lays the spare groups itself, so the outline reserves their area: 2% of the cell area, a little more
# than 2% of the cells, since a group's cells are smaller than the average cell.
set spare_area_share 0.02

# SPARE CELLS
# Group points on a diamond lattice, whose step is the largest distance (x and y added) from any point of the core
# to the nearest point. Registers still farther than the fill radius from a point get a point of their own. The
# margin up to the reach covers the spread of a group's cells around its point.
set spare_step 15.0
set spare_fill_radius 16.0
set spare_reach_limit 20.0

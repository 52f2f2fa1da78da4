# ECO COMMANDS OF THE ROUTER
# The ECO stage of release 1.1 calls these; each maps one step onto the router's own command.

# Registers, memories and ports take the signals of a new netlist; cells that still serve stay. Returns the
# number of nets with other pins.
proc eco_take_netlist {netlist} {
    update_netlist $netlist
}

# Opens an incremental session before the edits; after them, places the changed cells and routes the changed
# nets to the end, and returns a dict of the result.
proc eco_open_session {} {
    follow_edits
}

proc eco_place_and_route {extract_args} {
    follow_edits -detailed -extract_args $extract_args
}

proc eco_repair {setup_margin hold_margin extract_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args
}

# Opens, dead ends and rings of the wiring
proc eco_wiring_faults {} {
    check_wiring
}

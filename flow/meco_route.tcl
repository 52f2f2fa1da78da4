source flow/settings.tcl
source flow/common.tcl

# The nets of the change are routed in a scratch layout read from the cut DEF, in which every other net is held:
# its wires become fixed special wiring that the router can neither move nor reroute. Only the wiring of the
# changed nets is taken from here.
read_physical_libraries
read_def $build_dir/cut.def
set block [ord::get_db_block]
set routed [split [string trim [read [set file [open $build_dir/route_nets.txt]]]]]
close $file

# HELD WIRES
proc hold_wire {net} {
    set special [odb::dbSWire_create $net ROUTED]
    $::shapes begin [$net getWire]
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$::shape xMin] - [$box xMin]}] [expr {[$::shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
}

set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net getName] in $routed || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    hold_wire $net
    $net setSpecial
    incr held
}
puts "held nets: $held"

# ROUTE
foreach name $routed {
    if {[$block findNet $name] eq "NULL"} { error "$name is not in the cut layout" }
}
set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
set_net_routing -layers $::env(MECO_ROUTE_LAYERS) [get_nets $routed]
global_route -verbose
detailed_route -no_timing -output_drc $build_dir/reports/meco_route_drc.rpt
puts "wiring faults: [check_wiring -verbose]"
write_def $build_dir/route.def

# ECO STAGES
# Shared by the ECO stages of releases 1.1 and 1.2, which start from a routed database.

# A routed database with both corners and the routing layers of the flow
proc open_routed_start {path} {
    set ::clock_tree_built 1
    read_corner_libraries
    read_db $path
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set_global_routing_layer_adjustment [join $::signal_layers -] $::routing_adjustment
    file mkdir $::build_dir/reports
}

# Master, place and orientation of every cell at the start
proc start_places {} {
    set start [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $start
}

# Cells added, removed, resized and moved since the start, fillers aside
proc count_changes {start} {
    set block [ord::get_db_block]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $start $name]} { dict incr counts added; continue }
        lassign [dict get $start $name] master location orient
        if {$master ne [[$inst getMaster] getName]} { dict incr counts resized }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { dict incr counts moved }
    }
    dict for {name entry} $start {
        if {[string match FILLER* [lindex $entry 0]]} continue
        if {[$block findInst $name] eq "NULL"} { dict incr counts removed }
    }
    puts [format "cells: %d added, %d removed, %d resized, %d moved" {*}[dict values $counts]]
    return $counts
}

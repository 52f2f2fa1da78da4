source flow/settings.tcl
source flow/common.tcl
source flow/splice_common.tcl
read_libraries
read_db $release_dir/final.odb

# ESTIMATE
# The patched netlist is taken into a scratch copy of the routed database of release 1.0, with nothing
# placed or routed, to count the cells that the change brings and removes before the repairs.
set block [ord::get_db_block]
set start [dict create]
foreach inst [$block getInsts] { dict set start [$inst getName] [[$inst getMaster] getName] }

lassign [take_patched_netlist] changed_nets removed_dead

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend added [[$inst getMaster] getName] }
}
set removed [llength [lmap name [dict keys $start] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
set flops [llength [lmap master $added { expr {[regexp $scan_flop_pattern $master] ? $master : [continue]} }]]
set area 0.0
foreach master $added { set area [expr {$area + [master_area $master]}] }

set file [open $build_dir/estimate.txt w]
puts $file [format "cells to add: %d (%d flops, %d gates), %.1f um2" [llength $added] $flops [expr {[llength $added] - $flops}] $area]
puts $file "cells to remove: $removed (gates that die once the new cones drive the registers)"
puts $file "nets with other pins: $changed_nets"
close $file
puts [read [open $build_dir/estimate.txt]]

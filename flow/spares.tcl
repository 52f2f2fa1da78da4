source flow/settings.tcl
source flow/common.tcl
source flow/spares_common.tcl
source tools/eco.tcl
source flow/eco_common.tcl

# The routed database of release 1.1 is the start; this stage writes into its own folder.
open_routed_start $::env(SPARES_START)
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# START
set start [start_places]

# SPARE GROUPS
# Every cell of release 1.1 is locked, so only the spares are placed and only their tie nets routed.
eco_open_session
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "locked: [llength $locked] cells of release 1.1"
set groups [place_spare_groups]
puts "spare groups placed: [llength $groups]"
set file [open $build_dir/reports/spare_groups.tsv w]
foreach group $groups {
    lassign $group name x y kind
    puts $file [format "%s\t%s\t%.3f\t%.3f" $name $kind [microns $x] [microns $y]]
}
close $file
set file [open $build_dir/reports/spare_reach.txt w]
puts $file [spare_reach]
close $file
set file [open $build_dir/reports/spare_clocks.txt w]
puts $file [spare_clock_reach]
close $file

read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set result [eco_place_and_route [list -ext_model_file $rules]]
puts "placed and routed the spares: $result"

# FILL AND CHECK
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $filler_masters
global_connect
check_placement -verbose
set report $build_dir/reports/eco_drc.rpt
detailed_route -check_only -output_drc $report
set violations [count_violations $report]
set wiring [eco_wiring_faults]
puts "router violations: $violations, wiring faults: $wiring"
save_stage eco

# The spare flops join no chain, so the chains stay as release 1.1 stitched them.
file mkdir $build_dir/logs
file copy -force [file dirname $::env(SPARES_START)]/logs/scan_stitch.log $build_dir/logs/scan_stitch.log

# CHANGES
set changes [count_changes $start]

extract_parasitics -ext_model_file $rules -for_timing
report_figures eco
report_corners eco
if {$violations || $wiring} { error "the spares left $violations router violations and $wiring wiring faults" }
dict with changes {
    if {$removed || $resized || $moved} { error "the spares removed $removed, resized $resized and moved $moved cells of release 1.1" }
}

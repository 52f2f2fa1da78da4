source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

# Release 1.2's final database takes the cuts and joins again, by the same query, and each changed net's wiring
# from the spliced DEF. Nothing is placed or routed here.
open_routed_start $::env(MECO_START)
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set start [start_places]
source flow/fix_plan_query.tcl
source flow/fix_plan_edit.tcl

# WIRING
set encoder [odb::new_dbWireEncoder]
set tech [ord::get_db_tech]
set net ""
foreach line [split [read [set file [open $build_dir/pieces.txt]]] \n] {
    if {$line eq ""} continue
    if {[lindex $line 0] eq "net"} {
        if {$net ne ""} { $encoder end }
        set net [$block findNet [lindex $line 1]]
        if {$net eq "NULL"} { error "[lindex $line 1] is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $encoder begin [odb::dbWire_create $net]
        continue
    }
    set layer [$tech findLayer [lindex $line 0]]
    if {$layer eq "NULL"} { error "unknown layer in $line" }
    $encoder newPath $layer ROUTED
    set words [lrange $line 1 end]
    while {[llength $words]} {
        set words [lassign $words word]
        switch $word {
            point { set words [lassign $words x y]; $encoder addPoint $x $y }
            via {
                set words [lassign $words name]
                set via [$tech findVia $name]
                if {$via eq "NULL"} { error "unknown via $name" }
                $encoder addTechVia $via
            }
            rect { set words [lassign $words x1 y1 x2 y2]; $encoder addRect $x1 $y1 $x2 $y2 }
            default { error "unread word $word in $line" }
        }
    }
}
close $file
if {$net ne ""} { $encoder end }
check_placement -verbose

# CHECKS
# The stubs that the cut leaves end open, and the router's checker counts their ends as dead ends, and a stub
# that a new wire of its own net crosses as an overlap. Those are counted apart; every other marker fails.
file mkdir $build_dir/reports
set report $build_dir/reports/eco_drc.rpt
detailed_route -check_only -output_drc $report
set stub_nets {}
foreach line [split [read [set file [open $build_dir/cut.txt]]] \n] {
    if {[regexp {^(\S+): .* ([1-9][0-9]*) left as a stub$} $line -> name]} { lappend stub_nets $name }
}
close $file
set stub_markers 0
set other_markers 0
set type ""
foreach line [split [read [set file [open $report]]] \n] {
    if {[regexp {violation type: (\S+)} $line -> type]} continue
    if {[regexp {srcs: (.*)$} $line -> sources]} {
        if {$type in {DeadEnd Overlap} && [llength $sources] == 1 && [string range $sources 4 end] in $stub_nets} {
            incr stub_markers
        } else {
            incr other_markers
            puts "marker $type of $sources"
        }
    }
}
close $file
puts "router markers: $stub_markers on the stubs of [join $stub_nets {, }], $other_markers others"
save_stage eco

file mkdir $build_dir/logs
file copy -force $::env(MECO_START_BUILD)/logs/scan_stitch.log $build_dir/logs/scan_stitch.log

# CHANGES
set changes [count_changes $start]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_figures eco
report_corners eco
if {$other_markers || $stub_markers != [count_violations $report]} { error "the change left $other_markers router markers off the stubs" }
dict with changes {
    if {$added || $removed || $resized || $moved} { error "the change added, removed, resized or moved cells" }
}

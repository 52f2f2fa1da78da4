source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

# The cuts and joins of the first metal-only change, found by query on the final database of release 1.2 and
# written as a list of pin, net cut from and net joined to. The spares must be the ones that the used-spare table
# names for release 1.3.
open_routed_start $::env(MECO_START)
source flow/fix_plan_query.tcl
source flow/fix_plan_edit.tcl

set used {}
foreach line [split [read [set file [open flow/spare_used.tsv]]] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line \t] release name
    if {$release eq "1.3"} { lappend used $name }
}
close $file
if {[lsort $used] ne [lsort [list [$spare getName] [$inverter getName]]]} {
    error "the query picks [$spare getName] and [$inverter getName], the used-spare table [join $used {, }]"
}

# The joins' reach, pin to pin, as the estimate of new wire
set reach 0
foreach edit $edits {
    if {[regexp {([0-9.]+) um} $edit -> length]} { set reach [expr {$reach + $length}] }
}
lappend lines [format "joins: %d, %.1f um of reach in all" [llength $edits] $reach]

file mkdir $build_dir/reports
set file [open $build_dir/changes.tsv w]
puts $file "# pin\tcut from\tjoined to"
foreach change $fix_changes { puts $file [join $change \t] }
close $file
set file [open $build_dir/reports/edits.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

source flow/settings.tcl
source flow/common.tcl
source flow/spares_common.tcl

# The groups placed in a scratch copy of release 1.1's routed database, with nothing routed or saved, to count
# cells, area and utilization before the stage runs.
read_libraries
read_db $::env(SPARES_START)
set block [ord::get_db_block]

proc utilization {figures} {
    set core [[ord::get_db_block] getCoreArea]
    set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
    expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}
}

set before [design_figures]
set groups [place_spare_groups]
set after [design_figures]

set control [llength [lmap group $groups { expr {[lindex $group 3] eq "control" ? 1 : [continue]} }]]
set added [expr {[dict get $after cells] - [dict get $before cells]}]
set area [expr {[dict get $after cell_area] - [dict get $before cell_area]}]
set lines [list \
    [format "spare groups: %d (%d control, %d data path), %d cells each" [llength $groups] $control \
         [expr {[llength $groups] - $control}] [expr {[llength $spare_group] + 2}]] \
    [format "cells to add: %d, %.1f um2, %.2f%% of %d placed cells" $added $area \
         [expr {100.0 * $added / [dict get $before cells]}] [dict get $before cells]] \
    [format "utilization: %.2f%% before, %.2f%% after" [utilization $before] [utilization $after]] \
    [format "SLVT share: %.2f%% before, %.2f%% after" [expr {100.0 * [dict get $before slvt_cells] / [dict get $before cells]}] \
         [expr {100.0 * [dict get $after slvt_cells] / [dict get $after cells]}]]]
set file [open $build_dir/estimate.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

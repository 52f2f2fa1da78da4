source flow/settings.tcl
source flow/common.tcl
open_tree_stage detail_route

# FILLERS
filler_placement $filler_masters
global_connect
check_placement -verbose

# Every row must be full: the sites that cells, taps and fillers cover equal the sites of the rows.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] { set row_area [expr {$row_area + [[$row getBBox] area]}] }
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set covered [expr {$covered + [[$inst getBBox] getDX] * [[$inst getBBox] getDY]}]
}
puts [format "rows %.1f um2, covered %.1f um2" [expr {$row_area / 1e6}] [expr {$covered / 1e6}]]
save_stage fill
if {$covered != $row_area} { error "fillers leave [expr {($row_area - $covered) / 1e6}] um2 of the rows empty" }

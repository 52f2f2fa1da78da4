source flow/settings.tcl
source flow/common.tcl
read_physical_libraries
read_def $::env(CASE_INPUT)

# The pixel stream's TVALID pin leaves the west edge for the same height on the east edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm s_axis_pix_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set length [$box getDX]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $length}] $bottom [$die xMax] $top
write_def $::env(CASE_OUTPUT)

source flow/settings.tcl
source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# RELEASE 1.3'S PLACES
# Each memory at the place and orientation of the table, with its keep-out in front of its pin edge. A memory
# that the table does not name, or a name without its memory, stops the stage.
set orientations {N R0 FN MY S R180 FS MX}
set placed {}
set file [open $macro_place_table]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength [set fields [split $line \t]]] != 5} { error "$macro_place_table: cannot read the line '$line'" }
    lassign $fields name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$macro_place_table names $name, which the netlist lacks" }
    if {[[$inst getMaster] getName] ne $master} { error "$name is a [[$inst getMaster] getName], not a $master" }
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientations $orient] -exact
    $inst setPlacementStatus FIRM
    add_keepout $inst
    lappend placed $name
}
close $file

set left [lmap inst [macro_instances] { expr {[$inst getName] in $placed ? [continue] : [$inst getName]} }]
if {[llength $left]} { error "memories without a place in $macro_place_table: $left" }

# CHECK
# The lower left corner of each memory exactly as in the table
set file [open $macro_place_table]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line \t] name master x y orient
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        error "$name lies at [microns [$box xMin]] [microns [$box yMin]], not at $x $y"
    }
    if {[[$block findInst $name] getOrient] ne [dict get $orientations $orient]} { error "$name is turned wrong" }
}
close $file
puts "memories at release 1.3's places: [llength $placed]"

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $row_halo -halo_width_y $row_halo

report_figures macros
save_stage macros

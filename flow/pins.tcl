source flow/settings.tcl
source flow/common.tcl
source $pin_table
open_stage macros

set block [ord::get_db_block]

# FROZEN PLACES
# Every port takes its recorded place; a port without one, or a place without its port, stops the stage.
set missing {}
foreach {name side layer x y} $pin_places {
    if {[$block findBTerm $name] eq "NULL"} { lappend missing $name; continue }
    if {$pin_layer($side) ne $layer} { error "$name is recorded on $layer, but the $side side has its pins on $pin_layer($side)" }
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set size [expr {$side in {west east} ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
if {[llength $missing]} { error "recorded pin places without a port: $missing" }

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "ports without a recorded pin place: $unplaced" }

save_stage pins

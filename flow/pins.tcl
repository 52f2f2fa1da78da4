source flow/settings.tcl
source flow/common.tcl
open_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]

# Memory corners in microns
proc memory_boxes {masters} {
    set names [lsort [lmap inst [macro_instances] {
        expr {[[$inst getMaster] getName] in $masters ? [$inst getName] : [continue]}
    }]]
    lmap name $names {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
    }
}

# SPANS
# Each interface faces its own logic: pixels on the west edge above the memory column, records on the
# east edge above the record store, AXI4-Lite on the north edge over the configuration registers above
# the third thumbnail, and clocks, resets and scan on the south edge across the search channel, between
# the keep-outs of the thumbnails.
set core_top [microns [$core yMax]]
set core_right [microns [$core xMax]]
set column_top [tcl::mathfunc::max {*}[lmap box [memory_boxes $west_column] { lindex $box 3 }]]
set records_top [tcl::mathfunc::max {*}[lmap box [memory_boxes $east_memories] { lindex $box 3 }]]
lassign [memory_boxes [lindex $stack_masters 0]] stack_box - east_box
set keepout 0.0
foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    if {$owner ne "NULL" && [[$owner getMaster] getName] eq [lindex $stack_masters 0]} {
        set keepout [expr {max($keepout, [microns [[$blockage getBBox] getDX]])}]
    }
}
set channel_left [expr {[lindex $stack_box 2] + $keepout}]
set channel_right [expr {[lindex $east_box 0] - $keepout}]

# PLACEMENT
spread_pins west $pin_groups(west) $column_top $core_top
spread_pins east $pin_groups(east) $records_top $core_top
spread_pins north $pin_groups(north) [lindex $east_box 0] $core_right
spread_pins south $pin_groups(south) $channel_left $channel_right

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage pins

source flow/settings.tcl
source flow/common.tcl
open_stage floorplan
derive_sizes

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top_edge [microns [$core yMax]]

# Instances by master, in name order
proc instances_of {master} {
    set found [lsort [lmap inst [macro_instances] {
        expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]]
    if {![llength $found]} { error "no instance of $master" }
    return $found
}

# Places a memory with its pin edge facing east (MY) or west (R0), and keeps the room in front of that
# edge free of placed logic.
proc place_memory {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    add_keepout $inst
}

# WEST COLUMN
# Histograms then column sums, stacked from the south edge against the west edge, pins facing the
# pixel logic. The pixel pins take the west edge above them.
set y $bottom
foreach name [concat {*}[lmap master $west_column { instances_of $master }]] {
    place_memory $name $left $y MY
    set y [expr {$y + [microns [[[$block findInst $name] getMaster] getHeight]]}]
}

# THUMBNAILS
# The first two are stacked against the west region, flush with the south and north edges, pins facing
# the search channel. The third stands across the channel on the south edge, pins facing back into it.
lassign [instances_of [lindex $stack_masters 0]] thumb_south thumb_north thumb_east
set thumbnail [[$block findInst $thumb_south] getMaster]
set thumbnail_width [microns [$thumbnail getWidth]]
set thumbnail_height [microns [$thumbnail getHeight]]
set stack_x [expr {$left + $west_width}]
place_memory $thumb_south $stack_x $bottom MY
place_memory $thumb_north $stack_x [expr {$top_edge - $thumbnail_height}] MY
place_memory $thumb_east [expr {$stack_x + $thumbnail_width + $channel_width}] $bottom R0

# RECORD STORE
# Against the east edge on the south corner, pins facing the record logic; the record pins take the
# east edge above it.
set y $bottom
foreach records [concat {*}[lmap master $east_memories { instances_of $master }]] {
    set records_width [microns [[[$block findInst $records] getMaster] getWidth]]
    place_memory $records [expr {$right - $records_width}] $y R0
    set y [expr {$y + [microns [[[$block findInst $records] getMaster] getHeight]]}]
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $row_halo -halo_width_y $row_halo

report_figures macros
save_stage macros

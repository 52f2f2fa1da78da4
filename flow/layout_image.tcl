source flow/settings.tcl
source flow/common.tcl
read_physical_libraries
read_def $::env(IMAGE_DEF)

# Cells, memories and pins, with the routing and cut layers in IMAGE_LAYERS only: on a placed design the
# metal would hide the placement.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(IMAGE_LAYERS)} {
        lappend options -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)

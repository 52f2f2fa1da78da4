source flow/settings.tcl
source flow/common.tcl
read_physical_libraries
read_def $build_dir/detail_place.def

# Cells, memories and pins only: the metal layers would hide the placement.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend options -display_option [list Layers/[$layer getName] false] }
}
save_image -width 1200 {*}$options $build_dir/scd_placed.png

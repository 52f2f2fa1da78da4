source flow/settings.tcl
source flow/common.tcl

# One corner per session: with both loaded, each model would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build_dir/final.odb

# The clock port's driving cell would be counted into every arc of the model, so the constraints are read
# without the boundary's driving cells.
rename set_driving_cell boundary_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc
rename set_driving_cell {}
rename boundary_driving_cell set_driving_cell
read_spef $build_dir/views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/views/${top}_$corner.lib

source flow/settings.tcl
source flow/common.tcl

# NETLIST
read_physical_libraries
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

# OUTLINE
# The derived sizes are printed and held against the frozen outline, which is what the floorplan takes.
derive_sizes
initialize_floorplan -site $site -die_area [list 0 0 {*}$frozen_die] -core_area $frozen_core
source $platform_dir/openRoad/make_tracks.tcl

report_figures floorplan
save_stage floorplan

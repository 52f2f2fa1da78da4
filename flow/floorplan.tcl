source flow/settings.tcl
source flow/common.tcl

# NETLIST
read_physical_libraries
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

# OUTLINE
derive_sizes
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

report_figures floorplan
save_stage floorplan

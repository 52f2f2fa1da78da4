source flow/settings.tcl
source flow/common.tcl
open_tree_stage post_cts_repair
file mkdir $build_dir/reports

# ROUTING
# Without -allow_congestion the router stops the stage on any overflow it cannot clear.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routes

# REPAIR
# On routed wires; the repairs' nets are routed again at the end of the session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose

# ANTENNAS
# The kit has no diode cell, so violations are mended with metal bridges alone. Its technology LEF holds
# no antenna rules, so the count is zero on this kit.
set antennas [check_antennas -report_file $build_dir/reports/antennas_global_route.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $build_dir/reports/antennas_global_route.rpt]
}
puts "antenna violations on the global routes: $antennas"

# REPORTS
estimate_parasitics -global_routing
report_figures global_route
report_corners global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
save_stage global_route
if {$antennas} { error "$antennas antenna violations remain on the global routes" }

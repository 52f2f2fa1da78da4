source flow/settings.tcl
source flow/common.tcl
open_tree_stage global_route

# ROUTING
set report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $report -verbose 1
detailed_route -check_only -output_drc $report
set violations [count_violations $report]
set wiring [check_wiring]
puts "router violations: $violations, wiring faults: $wiring"

# The database is written before extraction, which in OpenROAD drops the router's patches.
save_stage detail_route

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_figures detail_route
report_corners detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations || $wiring} { error "detailed routing left $violations violations and $wiring wiring faults" }

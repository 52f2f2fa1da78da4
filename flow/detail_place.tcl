source flow/settings.tcl
source flow/common.tcl
open_stage scan_stitch

# REPAIR
# Setup is repaired on ideal clocks, so that the tree stage starts from paths that meet the period.
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout
detailed_placement
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement -random_seed $placement_seed
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
estimate_parasitics -placement
report_figures detail_place
report_wns
report_tns
report_checks -group_path_count 10 -format end
save_stage detail_place

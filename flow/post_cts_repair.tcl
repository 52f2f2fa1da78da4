source flow/settings.tcl
source flow/common.tcl
open_tree_stage cts
estimate_parasitics -placement
report_corners tree

# REPAIR
# Hold buffers can land on nets with many memory pins, so limits are repaired again behind them and the
# hold repair that follows mends what that undid.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_figures post_cts_repair
report_corners post_cts_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
save_stage post_cts_repair

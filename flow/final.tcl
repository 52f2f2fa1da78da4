source flow/settings.tcl
source flow/common.tcl
open_tree_stage eco

# KEEP-OUTS
# The router drops placement blockages. The memories' keep-outs are put back, as the macro stage made them,
# so that the hand-off database shows them.
foreach inst [macro_instances] {
    set owned 0
    foreach blockage [[ord::get_db_block] getBlockages] { if {[$blockage getInstance] eq $inst} { set owned 1 } }
    if {!$owned} { add_keepout $inst }
}
save_stage final

# NETLIST
# Taps and fillers have no logic and stay out of the netlist.
set physical_only [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[is_tap $inst] || [[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells $physical_only $build_dir/final.v

# PARASITICS
# The kit's rules hold one model, so both corners' files carry the same extraction. The reports below
# time the files as read back, as sign-off does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# REPORTS
set reports $build_dir/reports
file mkdir $reports
report_figures final
report_design_area
report_corners final
report_clock_skew
foreach corner {slow fast} {
    foreach clock {clk_core clk_cfg} {
        puts [format "%s at %s: mean arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/final_hold.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded > $reports/final_worst_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $reports/final_worst_hold.txt
report_cell_usage -verbose > $reports/final_cells.txt

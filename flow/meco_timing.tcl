source flow/settings.tcl
source flow/common.tcl

# Routed timing of frame control's start-match registers and the worst paths, setup at SS and hold at FF, from a
# final database and its extracted parasitics. Run on releases 1.2 and 1.3 for the change's before and after.
open_tree_stage final
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final_$corner.spef }
set endpoints [get_pins {u_ctrl.clear_first$_SDFF_PP0_/D u_ctrl.key_clear_count$_DFFE_PP_/D u_ctrl.open_forced$_SDFFE_PP0P_/D
    u_ctrl.queue_forced[*]$_DFFE_PP_/D}]
set file [open $build_dir/reports/fix_timing.txt w]
foreach {scene delay corner} {slow max SS fast min FF} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $file "$check at $corner, start-match registers:"
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -to $endpoints -group_path_count 8 -endpoint_path_count 1 -format end
    }
puts $file $text
    puts $file "$check at $corner, worst paths of clk_core:"
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene -group_path_count 3 -format end
    }
puts $file $text
}
puts $file "worst setup path at SS:"
with_output_to_variable text { report_checks -path_delay max -scenes slow -path_group clk_core -format full }
puts $file $text
close $file

source flow/settings.tcl
source flow/common.tcl
open_tree_stage fill
set rules $platform_dir/rcx_patterns.rules

# TIMING
# The stage times its input on its own extraction and reads no sign-off run. A clean build has none, and
# parasitics that a sign-off wrote later would run this stage and every one after it again.
extract_parasitics -ext_model_file $rules -for_timing
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold {}
foreach scene [sta::scenes] { lappend hold [expr {1e12 * [sta::worst_slack_scene $scene min]}] }
set hold [tcl::mathfunc::min {*}$hold]
report_corners extracted

# VIOLATIONS
set limits 0
foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$check -violators }
    incr limits [regexp -all -line {VIOLATED} $text]
}
puts [format "to repair: setup %.1f ps, hold %.1f ps, %d pins over a limit" $setup $hold $limits]

# REPAIR
# Only on a miss: the fillers make way, repairs run on extracted wires, the router takes only the nets
# they touched, and the rows are filled again. Without one the stage hands on its input unchanged.
if {$setup >= 0 && $hold >= 0 && !$limits} {
    puts "nothing to repair"
    # A copy keeps its source's date, which would leave it older than this stage's stamp.
    foreach suffix {odb def} {
        file copy -force $build_dir/fill.$suffix $build_dir/eco.$suffix
        file mtime $build_dir/eco.$suffix [clock seconds]
    }
} else {
    remove_fillers
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
    set report $build_dir/reports/eco_drc.rpt
    detailed_route -check_only -output_drc $report
    set violations [count_violations $report]
    set wiring [check_wiring]
    filler_placement $filler_masters
    global_connect
    check_placement -verbose
    save_stage eco

    extract_parasitics -ext_model_file $rules -for_timing
    report_figures eco
    report_corners eco
    if {$violations || $wiring} { error "the repair left $violations router violations and $wiring wiring faults" }
}

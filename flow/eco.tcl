source flow/settings.tcl
source flow/common.tcl
open_tree_stage fill
set rules $platform_dir/rcx_patterns.rules

# Worst setup slack at the slow corner and worst hold slack over both, in ps
proc worst_slacks {} {
    set hold {}
    foreach scene [sta::scenes] { lappend hold [expr {1e12 * [sta::worst_slack_scene $scene min]}] }
    list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] [tcl::mathfunc::min {*}$hold]
}

# SIGN-OFF PARASITICS
# They serve only where sign-off read this very layout: its report lists the DEF it read with a checksum,
# which must be that of this stage's input. Otherwise the layout is extracted here.
proc signoff_layout_matches {folder def} {
    if {![file exists $folder/report.json]} { return 0 }
    set file [open $folder/report.json]
    set report [read $file]
    close $file
    set sum [lindex [exec sha256sum $def] 0]
    foreach {- path checksum} [regexp -all -inline {"([^"]+\.def)": "([0-9a-f]{64})"} $report] {
        if {$checksum eq $sum} { return 1 }
    }
    return 0
}

# Sign-off writes another hierarchy divider where a name holds a slash; such a file is not read here,
# since this timer takes the slash alone.
proc spef_divider {path} {
    set file [open $path]
    set divider ""
    regexp -line {^\*DIVIDER (\S)} [read $file 4096] -> divider
    close $file
    return $divider
}

set signoff $::env(ECO_SIGNOFF)
set spefs [dict create slow $signoff/parasitics/SS.spef fast $signoff/parasitics/FF.spef]
set from_signoff [signoff_layout_matches $signoff $build_dir/fill.def]
dict for {corner path} $spefs {
    if {![file exists $path] || [spef_divider $path] ne "/"} { set from_signoff 0 }
}
puts "sign-off parasitics: [expr {$from_signoff ? {read} : {not read, this layout is extracted}}]"
if {$from_signoff} {
    dict for {corner path} $spefs { read_spef -corner $corner $path }
    report_parasitic_annotation
    lassign [worst_slacks] signoff_setup signoff_hold
    report_corners signoff
}
extract_parasitics -ext_model_file $rules -for_timing
lassign [worst_slacks] setup hold
report_corners extracted

# Where sign-off reads a path worse than this extraction, the repair aims that much further.
set setup_target $setup_margin
set hold_target $hold_margin
if {$from_signoff} {
    set setup_target [expr {$setup_margin + max(0.0, $setup - $signoff_setup)}]
    set hold_target [expr {$hold_margin + max(0.0, $hold - $signoff_hold)}]
    set setup [expr {min($setup, $signoff_setup)}]
    set hold [expr {min($hold, $signoff_hold)}]
}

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
    repair_routed_timing -setup_margin $setup_target -hold_margin $hold_target -extract_args [list -ext_model_file $rules]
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

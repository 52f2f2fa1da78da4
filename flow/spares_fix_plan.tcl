source flow/settings.tcl
source flow/common.tcl

# Figures for the first metal-only change on the spares of release 1.2: the core reset leaves the start match of
# frame control, and a spare AO22 gives the self-clear, the key count capture and open_forced the match ANDed with
# the reset, as release 1.1 gave them. The edit is made in memory on the final database and timed there; nothing
# is written back.
open_tree_stage final
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final_$corner.spef }
source flow/fix_plan_query.tcl

# TIMING BEFORE
set endpoints [list [$clear getName]/D [$capture getName]/D [$opened getName]/D]
foreach pin $endpoints {
    lappend lines {*}[report_lines "before, routed parasitics, setup at SS to $pin:" \
        [list report_checks -path_delay max -scenes slow -to [get_pins $pin] -format end]]
}
lappend lines {*}[report_lines "before, routed parasitics, worst setup at SS:" \
    {report_checks -path_delay max -scenes slow -format end}]
set_disable_timing -from [[$entry getMTerm] getName] [get_cells [$gate getName]]
lappend lines {*}[report_lines "routed parasitics with the reset arc of the match disabled, worst setup at SS:" \
    {report_checks -path_delay max -scenes slow -group_path_count 2 -format end}]
unset_disable_timing -from [[$entry getMTerm] getName] [get_cells [$gate getName]]
estimate_parasitics -placement
set placement_endpoints [concat $endpoints [list {u_ctrl.queue_forced[*]$_DFFE_PP_/D}]]
foreach {scene delay corner} {slow max SS fast min FF} {
    lappend lines {*}[report_lines "before, placement parasitics, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner:" \
        [list report_checks -path_delay $delay -scenes $scene -to [get_pins $placement_endpoints] -group_path_count 8 \
             -endpoint_path_count 1 -format end]]
}

# THE EDIT, IN MEMORY
source flow/fix_plan_edit.tcl

# TIMING AFTER
estimate_parasitics -placement
foreach {scene delay corner} {slow max SS fast min FF} {
    lappend lines {*}[report_lines "after, placement parasitics, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner:" \
        [list report_checks -path_delay $delay -scenes $scene -to [get_pins $placement_endpoints] -group_path_count 8 \
             -endpoint_path_count 1 -format end]]
}
lappend lines {*}[report_lines "after, placement parasitics, worst setup at SS:" \
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format end}]
lappend lines {*}[report_lines "after, placement parasitics, output slew and load of the spares:" \
    [list report_net -digits 1 [$live getName]]]

file mkdir $build_dir/reports
set file [open $build_dir/reports/fix_plan.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

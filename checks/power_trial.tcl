source flow/settings.tcl
source flow/common.tcl

# NETLIST
read_physical_libraries
read_libraries
read_verilog $::env(POWER_TRIAL_NETLIST)
link_design $top

# FIGURES
# The floorplan stage's own counts: cell area, the allowances still to come and the macros, with the taps of
# the frozen core's rows.
set figures [design_figures]
set allowance [allowances $figures]
lassign $::frozen_core left bottom right top_edge
set width [expr {$right - $left}]
set height [expr {$top_edge - $bottom}]
set rows [expr {int(round($height / $::row_height))}]
set taps [expr {$rows * (ceil($width / $::tap_distance) + 2) * [master_area $::tap_master]}]
set registers [expr {[dict get $figures plain_flops] + [dict get $figures scan_flops]}]

set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}

set fit [open $::env(POWER_TRIAL_FIT) w]
puts $fit "netlist\t$::env(POWER_TRIAL_NETLIST)"
foreach {key value} [list cells [dict get $figures cells] registers $registers clock_gates $gates \
                         slvt_cells [dict get $figures slvt_cells] cell_area [dict get $figures cell_area] \
                         scan [dict get $allowance scan] hold [dict get $allowance hold] \
                         clock [dict get $allowance clock] spares [dict get $allowance spares] taps $taps \
                         macros [dict get $figures macro_area] core_width $width core_height $height] {
    puts $fit "$key\t$value"
}
close $fit
puts "POWER TRIAL FIT DONE"

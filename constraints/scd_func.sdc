# CLOCKS
set core_period 841.7
set cfg_period 1683.4
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, which also leaves scan_in unread.
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.tcl
source constraints/ports.tcl

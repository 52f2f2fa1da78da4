source flow/settings.tcl
source flow/common.tcl

# MEMORY CLOCK GATES
# The clock-gating check at each memory's gate on the final layout: the clock's arrival at the gate's clock pin
# beside the root, and the setup and hold slack of its enable. One corner a session, from the constraints as
# written (scan enable low), on the parasitics of the views.
set corner $::env(GATE_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build_dir/views/${top}_$corner.spef

# The gate in front of each memory, through the branch's buffers
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { error "[[$iterm getInst] getName] has no clock gate in front of it" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { error "[[$iterm getInst] getName] is clocked through [$inst getName]" }
        set net [[lindex $inputs 0] getNet]
    }
}

proc slack {pin side} {
    with_output_to_variable text { report_checks -to [get_pins $pin] -path_delay $side -format end }
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> value]} { error "no $side check at $pin" }
    return $value
}

set gates {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} { lappend gates [[gate_of $iterm] getName] }
    }
}
set gates [lsort -unique $gates]
if {[llength $gates] != 8} { error "[llength $gates] memory clock gates, not eight" }

set lines [list [format "%-22s %-6s %10s %10s %10s" gate corner "clock ps" "setup ps" "hold ps"]]
foreach gate $gates {
    with_output_to_variable text { report_arrival -digits 3 [get_pins $gate/CLK] }
    if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} { error "no arrival of clk_core at $gate/CLK" }
    lappend lines [format "%-22s %-6s %10.1f %10.1f %10.1f" $gate $corner [expr {($early + $late) / 2}] \
                       [slack $gate/ENA max] [slack $gate/ENA min]]
}
lappend lines [format "registers' mean arrival at %s: %.1f ps" $corner [mean_clock_arrival clk_core]]
set file [open $build_dir/reports/gate_timing_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

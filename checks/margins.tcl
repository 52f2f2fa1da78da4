# SESSION
set mode $::env(MARGINS_MODE)
set corner $::env(MARGINS_CORNER)
set signoff_dir $::env(MARGINS_SIGNOFF)
set out_dir $::env(MARGINS_OUT)
set session ${mode}_$corner

# LIBRARIES AND LAYOUT
# The views, the layout and the parasitics that the sign-off timed. Its views are taken from its own script
# because its copies of the sequential cells drop the condition on the clock gates' clock arcs. With the
# kit's views the timer finds no path to a gated register's scan input in shift mode.
set channel [open $signoff_dir/timing/$mode/$corner/sta.tcl]
set script [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script -> words]} {
    error "no list of views in $signoff_dir/timing/$mode/$corner/sta.tcl"
}

# A copy of a sign-off folder keeps its own copies of those views, while its script still names the folder that
# the run wrote, which a later run may have emptied or filled again. The views are read from the copy.
if {![regexp -line {^set ::so::here "(.*)/timing/[^/"]+/[^/"]+"$} $script -> run_dir]} {
    error "no folder of its own in $signoff_dir/timing/$mode/$corner/sta.tcl"
}
foreach lib [regexp -all -inline {[^" ]+\.lib(?:\.gz)?} $words] {
    if {[string first $run_dir/ $lib] == 0} {
        set lib [file normalize $signoff_dir][string range $lib [string length $run_dir] end]
    }
    read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/scd_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port delays asked for clock arrivals, after which the timer keeps each net's reduced model, so the
# parasitics are read again to reach the loads that the constraints set.
read_spef $spef

# WORST PATHS OF THE CLASSES
proc endpoint_object {name} {
    if {[string first / $name] < 0} { return [get_ports $name] }
    return [get_pins $name]
}

proc heading {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

set paths $out_dir/$session.paths
close [open $paths w]
set endpoints [open $out_dir/$session.endpoints]
while {[gets $endpoints line] >= 0} {
    lassign [split $line \t] class side endpoint
    heading $paths [join [list CLASS $class $side $endpoint] \t]
    report_checks -path_delay $side -to [endpoint_object $endpoint] -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 4 >> $paths
}
close $endpoints

# CLOCK CROSSINGS
# Launch on one clock, capture on the other, whatever the start and end: the worst path of each direction and
# check, and the number of endpoints that such paths reach.
if {$mode eq "func"} {
    set crossings [open $out_dir/$session.crossings w]
    set crossing_paths $out_dir/$session.crossing_paths
    close [open $crossing_paths w]
    foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
            }
            if {$worst eq ""} {
                puts $crossings [join [list $launch $capture $side 0 none none none] \t]
                continue
            }
            puts $crossings [join [list $launch $capture $side [llength $ends] [format %.6f [expr {[$worst slack] * 1e9}]] \
                                      [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]] \t]
            heading $crossing_paths [join [list CROSSING $launch $capture $side] \t]
            report_checks -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
                -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 >> $crossing_paths
        }
    }
    close $crossings
}

puts "MARGINS SESSION $session DONE"

source flow/settings.tcl
source flow/common.tcl

# One corner a session, as sign-off times it: the corner's libraries, the final database, its parasitics and
# the functional constraints behind the tree.
set corner $::env(CLOCK_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# Midway between early and late arrival of the rising clock edge, in ps as the constraints give time
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# REGISTERS AND MEMORIES
set memories [lmap inst [macro_instances] { $inst getName }]
set file [open $::env(CLOCK_REPORT) w]
puts $file [format "%-8s %-4s %-22s %6s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps]
foreach clock {clk_core clk_cfg} {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_name [$pin instance]] in $memories} continue
        set value [arrival $pin $clock]
        if {$value ne ""} { lappend registers $value }
    }
    if {![llength $registers]} { error "no register arrival of $clock" }
    set sum [tcl::mathop::+ {*}$registers]
    puts $file [format "%-8s %-4s %-22s %6d %8.1f %8.1f %8.1f" $clock $corner registers [llength $registers] \
                    [tcl::mathfunc::min {*}$registers] [expr {$sum / [llength $registers]}] [tcl::mathfunc::max {*}$registers]]
    foreach inst [lsort $memories] {
        foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
            set pin [get_pins $inst/[[$iterm getMTerm] getName]]
            set value [arrival $pin $clock]
            if {$value eq ""} continue
            puts $file [format "%-8s %-4s %-22s %6d %8.1f %8.1f %8.1f" $clock $corner \
                            [string map {.u_macro {}} $inst]/[[$iterm getMTerm] getName] 1 $value $value $value]
        }
    }
}
close $file

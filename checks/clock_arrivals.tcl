source flow/settings.tcl
source flow/common.tcl

proc verdict {item ok text} {
    puts [format "%-12s %s  %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "CLOCK REPORT $::corner [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

# One corner a session, as sign-off times it: the corner's libraries, the final database, its parasitics and
# the functional constraints behind the tree.
set failures 0
set corner $::env(CLOCK_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(CLOCK_DB)
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    verdict parasitics 0 "cannot read $::env(CLOCK_SPEF): $message"
    finish
}
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# CLOCK NETS
# A parasitics file cut short between two nets reads without an error, and the nets behind the cut would be
# timed without their wires. Every net of the tree, from the clock port through buffers, inverters and clock
# gates, must have parasitics.
proc clock_tree_drivers {ports} {
    set block [ord::get_db_block]
    set drivers $ports
    set nets [lmap port $ports { [$block findBTerm $port] getNet }]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {!([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") && !([string match ICG* $master] && $pin eq "CLK")} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend drivers [$inst getName]/[[$output getMTerm] getName]
                lappend nets [$output getNet]
            }
        }
    }
    return $drivers
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $text \n] {
    if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}
set drivers [clock_tree_drivers {clk_core clk_cfg}]
set missing [lmap driver $drivers { expr {[dict exists $unannotated $driver] ? $driver : [continue]} }]
verdict parasitics [expr {![llength $missing]}] \
    [string trim "[llength $missing] of [llength $drivers] clock nets without parasitics [lrange $missing 0 2]"]
if {[llength $missing]} { finish }

# Midway between early and late arrival of the rising clock edge, in ps as the constraints give time. The
# command is passed as a list, since the viewer's capture command runs its body in a scope of its own.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# REGISTERS AND MEMORIES
set memories [lmap inst [macro_instances] { $inst getName }]
set memory_pins {}
set reached {}
set file [open $::env(CLOCK_REPORT) w]
puts $file [format "%-8s %-4s %-22s %6s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps]
foreach clock {clk_core clk_cfg} {
    set registers {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_name [$pin instance]] in $memories} continue
        set value [arrival $pin $clock]
        if {$value ne ""} { lappend registers $value } else { incr unclocked }
    }
    verdict arrivals [expr {[llength $registers] && !$unclocked}] \
        "$clock: [llength $registers] registers, $unclocked without an arrival"
    if {![llength $registers]} { error "no register arrival of $clock" }
    set sum [tcl::mathop::+ {*}$registers]
    puts $file [format "%-8s %-4s %-22s %6d %8.1f %8.1f %8.1f" $clock $corner registers [llength $registers] \
                    [tcl::mathfunc::min {*}$registers] [expr {$sum / [llength $registers]}] [tcl::mathfunc::max {*}$registers]]
    foreach inst [lsort $memories] {
        foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
            set pin [get_pins $inst/[[$iterm getMTerm] getName]]
            if {$pin ni $memory_pins} { lappend memory_pins $pin }
            set value [arrival $pin $clock]
            if {$value eq ""} continue
            lappend reached $pin
            puts $file [format "%-8s %-4s %-22s %6d %8.1f %8.1f %8.1f" $clock $corner \
                            [string map {.u_macro {}} $inst]/[[$iterm getMTerm] getName] 1 $value $value $value]
        }
    }
}
close $file

set unreached [lmap pin $memory_pins { expr {$pin in $reached ? [continue] : [get_full_name $pin]} }]
verdict arrivals [expr {[llength $memory_pins] && ![llength $unreached]}] \
    [string trim "[llength $memory_pins] memory clock pins, [llength $unreached] without an arrival [lrange $unreached 0 2]"]
finish

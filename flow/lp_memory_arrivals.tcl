source flow/settings.tcl
source flow/common.tcl

# MEMORY CLOCK ARRIVALS
# The rising edge of clk_core at each memory clock pin, midway between early and late, and the registers' mean, in
# ps, on a final layout and its parasitics. One corner a session, from the constraints as written, as sign-off
# times them.
set corner $::env(ARRIVAL_CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(ARRIVAL_SPEF)

proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
    if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} { error "no arrival of clk_core at $pin" }
    expr {($early + $late) / 2}
}

set mean [mean_clock_arrival clk_core]
set lines [list [format "registers\t%s\t%.1f\t+0.0" $corner $mean]]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [macro_instances]] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *clk $pin]} continue
        set time [arrival [$inst getName]/$pin]
        lappend lines [format "%s\t%s\t%.1f\t%+.1f" [$inst getName]/$pin $corner $time [expr {$time - $mean}]]
    }
}
if {[llength $lines] != 12} { error "[expr {[llength $lines] - 1}] memory clock pins, not eleven" }
set file [open $::env(ARRIVAL_OUTPUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

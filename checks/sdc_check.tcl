source flow/settings.tcl
source flow/common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tolerance $::env(CHECK_TOLERANCE)
set top $::env(CHECK_TOP)

# SIGN-OFF FIGURES
# The report must be of this layout: it lists the DEF it read with its checksum.
set file [open $::env(CHECK_REPORT)]
set report [read $file]
close $file
set layout [lindex [exec sha256sum $::env(CHECK_DEF)] 0]
if {[lsearch -exact [regexp -all -inline {[0-9a-f]{64}} $report] $layout] < 0} {
    error "$::env(CHECK_REPORT) is of another layout than $::env(CHECK_DEF)"
}
foreach check {setup hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![regexp [format {"%s":\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)} $key] $report -> value]} {
        error "no figure $key in $::env(CHECK_REPORT)"
    }
    set signoff($check) [expr {1000.0 * $value}]
}

# LIBRARIES
# The kit's clock gates give their CLK to GCLK arc the condition that ENA or SE is high. With either pin
# held at 1 (SE in shift mode) the timer then passes no rising edge to GCLK and leaves the gated registers
# untimed, so the condition is taken out of a copy of the sequential libraries, as sign-off does.
file mkdir $::env(CHECK_LIBERTY)
set libraries {}
foreach lib [dict get [dict create SS $slow_libs FF $fast_libs] $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set file [open $lib]
        set text [read $file]
        close $file
        set pattern {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
        if {![regsub -all $pattern $text {\1} text]} { error "no conditional clock-gate arc in $lib" }
        set lib $::env(CHECK_LIBERTY)/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
    }
    lappend libraries $lib
}

# DESIGN
# The hand-off netlist and constraints, and the parasitics of the corner
read_physical_libraries
foreach lib $libraries { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $top

# Every name in the view must match an object of the netlist.
namespace eval ::strict {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::strict::$query
    proc ::$query {args} "strict_query $query \$args"
}
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ANALYSIS
# On-chip variation with recovery, removal and gated-clock checks, as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation

# VERDICT
set failures 0
foreach check {setup hold} side {max min} {
    set slack [worst_slack -$side]
    set apart [expr {abs($slack - $signoff($check))}]
    set ok [expr {$apart <= $tolerance}]
    puts [format "%-12s %s  %-5s %+9.3f ps, sign-off %+9.3f ps, %.3f ps apart" $mode-$corner \
              [expr {$ok ? "pass" : "FAIL"}] $check $slack $signoff($check) $apart]
    if {!$ok} { incr failures }
}
puts [expr {$failures ? "SDC CHECK FAIL ($failures)" : "SDC CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

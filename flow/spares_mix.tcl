source flow/settings.tcl
source flow/common.tcl
source flow/splice_common.tcl

# The data behind the spare groups: the masters that the netlist change of release 1.1 brought, the masters of
# the control logic of release 1.0, and where the control units' registers lie. Reads release 1.0's routed
# database and writes nothing back.
read_libraries
read_db $release_dir/final.odb
set block [ord::get_db_block]
set control_units $region_units(east)

proc function_of {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
    regsub {x[0-9p]+f?$} $name {} name
    return $name
}

proc vt_of {master} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    dict get {L LVT R RVT SL SLVT} $flavour
}

proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc unit_of {name} {
    foreach unit $::control_units { if {[string match $unit.* $name]} { return $unit } }
    return ""
}

proc histogram_lines {title masters} {
    set functions [dict create]
    set flavours [dict create]
    foreach master $masters {
        dict incr functions [function_of $master]
        dict incr flavours [vt_of $master]
    }
    set lines [list "$title: [llength $masters] cells"]
    foreach {function count} [lsort -stride 2 -index 1 -integer -decreasing $functions] {
        lappend lines [format "  %-12s %5d  %5.1f%%" $function $count [expr {100.0 * $count / [llength $masters]}]]
    }
    lappend lines "  threshold voltages: [join [lmap {flavour count} $flavours { format "%s %d" $flavour $count }] {, }]"
    return $lines
}

# CONTROL LOGIC OF RELEASE 1.0
# The fan-in cones of the control units' registers, back to registers, memories and ports
set cone [dict create]
set boxes [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} continue
    dict incr registers $unit
    set box [$inst getBBox]
    if {[dict exists $boxes $unit]} {
        lassign [dict get $boxes $unit] x0 y0 x1 y1
        dict set boxes $unit [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $unit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pending [list $inst]
    while {[llength $pending]} {
        set next {}
        foreach current $pending {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {![combinational $source] || [dict exists $cone [$source getName]]} continue
                    dict set cone [$source getName] [[$source getMaster] getName]
                    lappend next $source
                }
            }
        }
        set pending $next
    }
}
set control_flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isSequential] && [unit_of [$inst getName]] ne "" ? [[$inst getMaster] getName] : [continue]}
}]

# NETLIST CHANGE OF RELEASE 1.1
set start [dict create]
foreach inst [$block getInsts] { dict set start [$inst getName] 1 }
take_patched_netlist
set added [lmap inst [$block getInsts] {
    expr {[dict exists $start [$inst getName]] ? [continue] : [[$inst getMaster] getName]}
}]

# REPORT
set lines [histogram_lines "netlist change of release 1.1" $added]
lappend lines {*}[histogram_lines "control logic of release 1.0 (register fan-in cones)" [dict values $cone]]
lappend lines {*}[histogram_lines "control registers of release 1.0" $control_flops]
lappend lines "control unit registers and their bounding boxes (um):"
dict for {unit box} $boxes {
    lappend lines [format "  %-8s %5d  %s" $unit [dict get $registers $unit] [join [lmap value $box { format %.2f [microns $value] }]]]
}
set file [open $::env(SPARES_MIX) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

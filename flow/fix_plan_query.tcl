# FIRST METAL-ONLY CHANGE: WHERE IT GOES
# Finds, from the netlist's connections alone, where the core reset enters the start match of frame control,
# the match and its loads, and the spares that take the fix. Sourced by the plan and by the stage of release 1.3
# on a routed database of release 1.2; it changes nothing.
set block [ord::get_db_block]
if {![info exists lines]} { set lines {} }

proc location {inst} {
    lassign [$inst getLocation] x y
    format "(%.2f, %.2f)" [microns $x] [microns $y]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest cell on a net to a cell, with its distance
proc nearest_on {net inst} {
    set best ""
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set reach [distance [$iterm getInst] $inst]
        if {$reach < $best_distance} { set best_distance $reach; set best [pin_name $iterm] }
    }
    list $best $best_distance
}

proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc report_lines {title command} {
    with_output_to_variable text { uplevel 1 $command }
    set result [list $title]
    foreach line [split [string trim $text] \n] { if {[regexp {\S} $line]} { lappend result "  $line" } }
    return $result
}

proc must_find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "$name is not in the layout" }
    return $inst
}

# RESET TREE
# rst_core_n through its buffers and inverters, with the polarity of each net
set polarity [dict create]
set pending [list [list [[$block findBTerm rst_core_n] getNet] 1]]
while {[llength $pending]} {
    set next {}
    foreach entry $pending {
        lassign $entry net sense
        if {[dict exists $polarity [$net getName]]} continue
        dict set polarity [$net getName] $sense
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [$master getName]]} continue
            set flip [expr {[string match INV* [$master getName]] ? !$sense : $sense}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $flip] }
            }
        }
    }
    set pending $next
}
lappend lines "reset tree: [dict size $polarity] nets from rst_core_n"

# WHERE THE RESET ENTERS THE START MATCH
set clear [must_find {u_ctrl.clear_first$_SDFF_PP0_}]
set capture [must_find {u_ctrl.key_clear_count$_DFFE_PP_}]
set opened [must_find {u_ctrl.open_forced$_SDFFE_PP0P_}]
set entries {}
set seen [dict create]
set pending [list $clear]
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[dict exists $polarity [$net getName]]} { lappend entries $iterm; continue }
            set source [driver $net]
            if {$source eq "" || [[[$source getInst] getMaster] isSequential]} continue
            if {[dict exists $seen [[$source getInst] getName]]} continue
            dict set seen [[$source getInst] getName] 1
            lappend next [$source getInst]
        }
    }
    set pending $next
}
lappend lines "fan-in cone of the self-clear: [dict size $seen] gates, [llength $entries] reset pins"
if {[llength $entries] != 1} { error "the plan expects the reset to enter the match at one pin" }
set entry [lindex $entries 0]
set gate [$entry getInst]
if {![string match AND2* [[$gate getMaster] getName]]} { error "the plan expects the reset to enter through an AND2" }
set other [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] && $iterm ne $entry ? $iterm : [continue]} }] 0]
set gated [[lindex [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
set cone_pins [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] && [dict exists $seen [[$iterm getInst] getName]] ? $iterm : [continue]} }]
lappend lines "  [pin_name $entry] ([[$gate getMaster] getName]) on [[$entry getNet] getName] at [location $gate];\
    its other input [pin_name $other] is on [[$other getNet] getName]"
lappend lines "  its output [$gated getName] has [expr {[llength [$gated getITerms]] - 1}] loads, of which the match takes\
    [join [lmap iterm $cone_pins { pin_name $iterm }] {, }]"

# HIT AND ITS LOADS
set hit [[$clear findITerm D] getNet]
set hit_driver [driver $hit]
set hit_inverse [[[$hit_driver getInst] findITerm A] getNet]
if {![string match INV* [[[$hit_driver getInst] getMaster] getName]]} { error "the plan expects hit from an inverter" }
lappend lines "hit: [$hit getName] from [pin_name $hit_driver], its inverse [$hit_inverse getName]; loads\
    [join [lmap iterm [$hit getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }] {, }]"

# Inputs of the three registers' data gates that take hit or its inverse
proc data_pins {register net} {
    set pins {}
    set data [[$register findITerm D] getNet]
    if {$data eq $net} { return [list [$register findITerm D]] }
    if {$data eq $::hit} { return {} }
    set source [[driver $data] getInst]
    foreach iterm [$source getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] eq $net} { lappend pins $iterm } }
    return $pins
}
set live_pins {}
set live_inverse_pins {}
foreach register [list $clear $capture $opened] {
    lappend live_pins {*}[data_pins $register $hit]
    lappend live_inverse_pins {*}[data_pins $register $hit_inverse]
}

# SPARES
# The AO22 nearest the self-clear and an inverter of its group
set spare ""
foreach inst [$block getInsts] {
    if {![string match spare_*_ao22_0 [$inst getName]]} continue
    if {$spare eq "" || [distance $inst $clear] < [distance $spare $clear]} { set spare $inst }
}
regexp {^(spare_[a-z]+[0-9]+)_} [$spare getName] -> group
set inverter [must_find ${group}_inv_0]
set reset_net ""
set reset_distance 1e30
dict for {name sense} $polarity {
    if {!$sense} continue
    lassign [nearest_on [$block findNet $name] $spare] pin reach
    if {$reach < $reset_distance} { set reset_distance $reach; set reset_net $name; set reset_pin $pin }
}


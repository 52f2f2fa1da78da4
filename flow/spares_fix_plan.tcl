source flow/settings.tcl
source flow/common.tcl

# Figures for the first metal-only change on the spares of release 1.2: the core reset leaves the start match of
# frame control, and a spare AO22 gives the self-clear, the key count capture and open_forced the match ANDed with
# the reset, as release 1.1 gave them. The edit is made in memory on the final database and timed there; nothing
# is written back.
open_tree_stage final
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final_$corner.spef }
set block [ord::get_db_block]
set lines {}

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

# TIMING BEFORE
set endpoints [list [$clear getName]/D [$capture getName]/D [$opened getName]/D]
foreach pin $endpoints {
    lappend lines {*}[report_lines "before, routed parasitics, setup at SS to $pin:" \
        [list report_checks -path_delay max -scenes slow -to [get_pins $pin] -format end]]
}
lappend lines {*}[report_lines "before, routed parasitics, worst setup at SS:" \
    {report_checks -path_delay max -scenes slow -format end}]
set_disable_timing -from [[$entry getMTerm] getName] [get_cells [$gate getName]]
lappend lines {*}[report_lines "routed parasitics with the reset arc of the match disabled, worst setup at SS:" \
    {report_checks -path_delay max -scenes slow -group_path_count 2 -format end}]
unset_disable_timing -from [[$entry getMTerm] getName] [get_cells [$gate getName]]
estimate_parasitics -placement
set placement_endpoints [concat $endpoints [list {u_ctrl.queue_forced[*]$_DFFE_PP_/D}]]
foreach {scene delay corner} {slow max SS fast min FF} {
    lappend lines {*}[report_lines "before, placement parasitics, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner:" \
        [list report_checks -path_delay $delay -scenes $scene -to [get_pins $placement_endpoints] -group_path_count 8 \
             -endpoint_path_count 1 -format end]]
}

# THE EDIT, IN MEMORY
set edits {}
set cone_pin [lindex $cone_pins 0]
lassign [nearest_on [$other getNet] [$cone_pin getInst]] pin reach
lappend edits [format "cut %s from %s; join it to %s (nearest pin %s, %.1f um)" [pin_name $cone_pin] [$gated getName] \
                   [[$other getNet] getName] $pin $reach]
$cone_pin disconnect
$cone_pin connect [$other getNet]

set live [odb::dbNet_create $block fix_hit_live]
set live_inverse [odb::dbNet_create $block fix_hit_live_n]
foreach {pin_name_ net} [list A1 $hit A2 [$block findNet $reset_net]] {
    set iterm [$spare findITerm $pin_name_]
    set tie [[$iterm getNet] getName]
    lassign [nearest_on $net $spare] pin reach
    lappend edits [format "cut %s from %s; join it to %s (nearest pin %s, %.1f um)" [pin_name $iterm] $tie [$net getName] $pin $reach]
    $iterm disconnect
    $iterm connect $net
}
[$spare findITerm Y] connect $live
set iterm [$inverter findITerm A]
lappend edits [format "cut %s from %s; join it to %s, a new net from %s (%.1f um)" [pin_name $iterm] [[$iterm getNet] getName] \
                   [$live getName] [$spare getName]/Y [distance $inverter $spare]]
$iterm disconnect
$iterm connect $live
[$inverter findITerm Y] connect $live_inverse
foreach iterm $live_pins {
    lappend edits [format "cut %s from %s; join it to %s (%.1f um from %s)" [pin_name $iterm] [$hit getName] [$live getName] \
                       [distance [$iterm getInst] $spare] [$spare getName]]
    $iterm disconnect
    $iterm connect $live
}
foreach iterm $live_inverse_pins {
    lappend edits [format "cut %s from %s; join it to %s (%.1f um from %s)" [pin_name $iterm] [$hit_inverse getName] \
                       [$live_inverse getName] [distance [$iterm getInst] $inverter] [$inverter getName]]
    $iterm disconnect
    $iterm connect $live_inverse
}
lappend lines "spares: [$spare getName] at [location $spare], [format %.1f [distance $spare $clear]] um from the self-clear;\
    [$inverter getName] at [location $inverter]" "edits:" {*}[lmap edit $edits { string cat "  " $edit }]

# TIMING AFTER
estimate_parasitics -placement
foreach {scene delay corner} {slow max SS fast min FF} {
    lappend lines {*}[report_lines "after, placement parasitics, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner:" \
        [list report_checks -path_delay $delay -scenes $scene -to [get_pins $placement_endpoints] -group_path_count 8 \
             -endpoint_path_count 1 -format end]]
}
lappend lines {*}[report_lines "after, placement parasitics, worst setup at SS:" \
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format end}]
lappend lines {*}[report_lines "after, placement parasitics, output slew and load of the spares:" \
    [list report_net -digits 1 [$live getName]]]

file mkdir $build_dir/reports
set file [open $build_dir/reports/fix_plan.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

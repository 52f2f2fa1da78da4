source flow/settings.tcl
source flow/common.tcl

# TARGETS
# The specification's floorplan, scan and routing targets. The utilization band is 1.5 points either
# side: the outline is sized at exactly 56% from the synthesized cells plus allowances, and placement
# repair moves cell area by a few percent (1% of this core is about 4% of its cells). A wider miss means
# the outline no longer fits its netlist and must be derived again.
set utilization_target 0.56
set utilization_band 0.015
set aspect_limit 1.5
set edge_gap 14.0
set orientations {R0 MY}
set chain_count 8
set signal_bottom M2
set signal_top M7
set supply_layers {M8 M9}
set port_sides {
    s_axis_pix_* west
    m_axis_rec_* east
    s_axil_* north
    clk_* south
    rst_* south
    scan_* south
}
set side_layers {west M4 east M4 north M5 south M5}

set failures 0
proc verdict {item ok text} {
    puts [format "%-12s %s  %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# DESIGN
# A routed database is read as saved, since its DEF leaves out the keep-outs; the DEF gives the wiring.
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_physical_libraries
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
proc um {value} { expr {$value / double($::dbu)} }

# A database with routed signal nets is judged as the layout handed off.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
puts "layout: [expr {$routed ? {routed} : {placed}}], $::env(CHECK_DEF)"

# OUTLINE
# The die and the core are the frozen figures of the flow's settings.
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same 1
foreach value $outline frozen [list 0 0 {*}$frozen_die] { if {abs($value - $frozen) > 0.0005} { set same 0 } }
foreach value $core_box frozen $frozen_core { if {abs($value - $frozen) > 0.0005} { set same 0 } }
verdict outline $same [format "die %.3f x %.3f um, core from %.3f %.3f to %.3f %.3f um (frozen die %s, core %s)" \
    [lindex $outline 2] [lindex $outline 3] {*}$core_box $frozen_die $frozen_core]

# UTILIZATION
# Cells, taps and memories over the core. A placed design still adds the hold buffers and the clock tree; a
# routed one has them, and fillers are not counted.
set figures [design_figures]
set allowance [allowances $figures]
set core_area [expr {$core_width * $core_height}]
set placed [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
if {$routed} {
    set projected [expr {$placed / $core_area}]
    set text [format "%.1f%% with the clock trees and repairs in place" [expr {100 * $projected}]]
} else {
    set projected [expr {($placed + [dict get $allowance hold] + [dict get $allowance clock]) / $core_area}]
    set text [format "%.1f%% placed, %.1f%% with hold buffers and clock tree" [expr {100 * $placed / $core_area}] \
                  [expr {100 * $projected}]]
    # A level whose flow lays the spare cells after placement counts them as still to come until they are in.
    set spares_in [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]
    if {[dict get $allowance spares] > 0 && !$spares_in} {
        set projected [expr {$projected + [dict get $allowance spares] / $core_area}]
        append text [format ", %.1f%% with spare cells" [expr {100 * $projected}]]
    }
}
verdict utilization [expr {abs($projected - $utilization_target) <= $utilization_band}] \
    [format "%s, target %.0f%% +- %.1f" $text [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]
verdict utilization [expr {$target_utilization == $utilization_target}] "flow setting $target_utilization"

# ASPECT RATIO
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict aspect [expr {$aspect <= $aspect_limit}] [format "core %.2f x %.2f um, %.2f" $core_width $core_height $aspect]
verdict aspect [expr {$max_aspect <= $aspect_limit}] "flow setting $max_aspect"

# MACROS
# R0 or MY only, and each side flush with the core edge or far enough from it for rows with taps.
foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict orientation [expr {[$inst getOrient] in $orientations}] "$name [$inst getOrient]"
    set gaps [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] \
                  [um [expr {[$core xMax] - [$box xMax]}]] [um [expr {[$core yMax] - [$box yMax]}]]]
    set ok 1
    foreach gap $gaps { if {$gap < 0 || ($gap > 0 && $gap < $edge_gap)} { set ok 0 } }
    verdict edges $ok [format "%s %.2f %.2f %.2f %.2f um from the west, south, east and north edges" $name {*}$gaps]
}

# KEEP-OUTS
# In front of each memory's pin edge lies a placement blockage of the memory's own, along the whole
# edge, deep enough for five hold buffers a input at half density and at most half filled by cells.
proc pin_edge {inst} {
    set master [$inst getMaster]
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] { foreach geometry [$mpin getGeometry] { lappend xs [$geometry xMin] [$geometry xMax] } }
    }
    set west [expr {[tcl::mathfunc::max {*}$xs] < [$master getWidth] / 2}]
    if {[$inst getOrient] in {MY R180 MX}} { set west [expr {!$west}] }
    expr {$west ? "west" : "east"}
}
foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set side [pin_edge $inst]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set need [expr {[input_count [$inst getMaster]] * 5 * [master_area BUFx2_ASAP7_75t_R] / (0.5 * [um [$box getDY]])}]
    set found ""
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        set area [$blockage getBBox]
        set touches [expr {$side eq "west" ? [$area xMax] == $edge : [$area xMin] == $edge}]
        if {$touches && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} { set found $area }
    }
    if {$found eq ""} {
        verdict keep-out 0 "$name has no keep-out along its $side pin edge"
        continue
    }
    set depth [um [$found getDX]]
    set cells 0.0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [is_tap $other] || [[$other getMaster] getType] eq "CORE_SPACER"} continue
        set cell [$other getBBox]
        set dx [expr {min([$cell xMax], [$found xMax]) - max([$cell xMin], [$found xMin])}]
        set dy [expr {min([$cell yMax], [$found yMax]) - max([$cell yMin], [$found yMin])}]
        if {$dx > 0 && $dy > 0} { set cells [expr {$cells + $dx * $dy / 1e6}] }
    }
    set filled [expr {$cells / ([um [$found getDX]] * [um [$found getDY]])}]
    verdict keep-out [expr {$depth >= $need && $filled <= 0.5}] \
        [format "%s %s edge %.2f um deep (%.2f needed), %.0f%% filled" $name $side $depth $need [expr {100 * $filled}]]
}

# PINS
proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $port_sides { if {[string match $pattern $name]} { set expected $side; break } }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name has no pin"; continue }
    set side [side_of $bterm]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$expected eq ""} {
        lappend wrong "$name belongs to no interface"
    } elseif {$side ne $expected} {
        lappend wrong "$name on the $side side, not $expected"
    } elseif {$layer ne [dict get $side_layers $side]} {
        lappend wrong "$name on $layer, not [dict get $side_layers $side]"
    }
    incr counted
}
verdict pins [expr {![llength $wrong]}] "$counted ports[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {; }]" : ""}]"

# SCAN CHAINS
# Walked from each scan input through buffers to one scan flop, then from its output to the next flop's
# scan input, up to the matching scan output.
proc is_buffer {inst} {
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]}
}
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet]] }
            }
        }
    }
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] } }
    return $found
}
proc clock_source {net} {
    global source_of
    set start [$net getName]
    if {![info exists source_of($start)]} { set source_of($start) [trace_source $net] }
    return $source_of($start)
}
proc trace_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } else {
            return ""
        }
    }
    return ""
}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { verdict chains 0 "scan_in\[$chain\] is missing or unconnected"; continue }
    set net [$port getNet]
    set clocks {}
    set length 0
    set end ""
    while {1} {
        set loads [scan_loads $net]
        set flops [lmap load $loads { expr {[string match scan_out* $load] ? [continue] : $load} }]
        set outputs [lmap load $loads { expr {[string match scan_out* $load] ? $load : [continue]} }]
        if {[llength $flops] == 1 && ![llength $outputs]} {
            set flop [lindex $flops 0]
            if {[dict exists $on_chain [$flop getName]]} { set end "a loop at [$flop getName]"; break }
            dict set on_chain [$flop getName] $chain
            set clock [clock_source [[$flop findITerm CLK] getNet]]
            if {$clock ni $clocks} { lappend clocks $clock }
            incr length
            set net [[$flop findITerm QN] getNet]
        } elseif {![llength $flops] && [llength $outputs] == 1} {
            set end [lindex $outputs 0]
            break
        } else {
            set end "a fork to [llength $flops] flops and [llength $outputs] outputs"
            break
        }
    }
    verdict chains [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1 && [lindex $clocks 0] ne ""}] \
        "chain $chain: $length flops on [join $clocks {, }], ends at $end"
}
# Spare flops (release 1.2 on) are the one exception to full scan: their scan pins are tied and they must be on
# no chain.
set scan_flops 0
set scan_on_chain 0
set spare_flops 0
set spare_on_chain 0
set plain {}
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_flop_pattern [$master getName]] && [string match spare_* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $on_chain [$inst getName]]} { incr spare_on_chain }
    } elseif {[regexp $scan_flop_pattern [$master getName]]} {
        incr scan_flops
        if {[dict exists $on_chain [$inst getName]]} { incr scan_on_chain }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [clock_source $enable] ne $scan_enable_port} { lappend loose [$inst getName] }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
verdict chains [expr {$scan_on_chain == $scan_flops && $scan_flops > 0 && !$spare_on_chain}] \
    "$scan_on_chain of $scan_flops scan flops on a chain, $spare_on_chain of $spare_flops spare flops"
verdict chains [expr {![llength $plain]}] "[llength $plain] flops without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
verdict chains [expr {![llength $loose]}] "[llength $loose] scan enables not driven from $scan_enable_port"
verdict chains [expr {$scan_chains == $chain_count}] "flow setting $scan_chains chains"

# ROUTING LAYERS
# Signals, clocks and ports on M1 to M7; M8 and M9 carry only the supplies, whose pins are on M9.
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne "M9"} { lappend high "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level > $top_level} {
                lappend high "port [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Signal wiring is read from the DEF's nets, where each routed wire names its layer and each via its name.
# A via alone on M1 is pin access, not wiring.
set bottom_level [[$tech findLayer $signal_bottom] getRoutingLevel]
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$routed && ($nets_start < 0 || $nets_end < $nets_start)} { error "no NETS section in $::env(CHECK_DEF)" }
set nets_text [string range $text $nets_start $nets_end]
unset text
set wires [dict create]
set point {\( [\d*]+ [\d*]+(?: [\d*]+)? \)}
foreach {- layer} [regexp -all -inline "(?:ROUTED|FIXED|COVER|NEW) (\\w+)(?: TAPER| TAPERRULE \\S+| STYLE \\d+)* $point (?:\\(|RECT)" $nets_text] {
    dict incr wires $layer
}
set vias [dict create]
foreach {- name} [regexp -all -inline -line {\) ([A-Za-z]\w*)(?: ;)?\s*$} $nets_text] { dict incr vias $name }
unset nets_text
set wrong_layers {}
dict for {layer count} $wires {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} { lappend wrong_layers "$count wires on $layer" }
}
set via_tops {}
dict for {name count} $vias {
    set via [$tech findVia $name]
    if {$via eq "NULL"} { set via [$block findVia $name] }
    if {$via eq "NULL"} { error "unknown via $name in the nets" }
    set top [[$via getTopLayer] getName]
    if {$top ni $via_tops} { lappend via_tops $top }
    if {[[$via getTopLayer] getRoutingLevel] > $top_level} { lappend wrong_layers "$count vias $name up to $top" }
}
if {$routed} {
    verdict layers [expr {![llength $wrong_layers] && [dict size $wires]}] \
        "signal wires on [lsort [dict keys $wires]], vias up to [lindex [lsort $via_tops] end][expr {[llength $wrong_layers] ? ": [join $wrong_layers {, }] outside $signal_bottom to $signal_top" : ""}]"
}
set supply_layers_used {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers_used [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict layers [expr {![llength $high]}] "nothing but supplies above $signal_top[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"
verdict layers [expr {[dict exists $supply_layers_used M8] && [dict exists $supply_layers_used M9]}] \
    "supply straps on [lsort [dict keys $supply_layers_used]]"
set settings_ok [expr {[[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel] <= $top_level
                      && [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel] <= $top_level
                      && $power_only_layers eq $supply_layers && $supply_pin_layer eq "M9"}]
verdict layers $settings_ok "flow settings: signals $signal_layers, clocks $clock_layers, power only $power_only_layers, supply pins $supply_pin_layer"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

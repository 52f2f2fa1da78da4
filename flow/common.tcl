# STAGE INPUT AND OUTPUT
proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

# From the clock tree on, every stage times and repairs the slow and the fast corner together.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach master $::memory_masters { read_lef $::platform_dir/lef/$master.lef }
}

# FLOW_STAGE_INPUT names another database than the stage's usual one, where a level adds a stage in between.
proc open_stage {previous {corners single}} {
    if {$corners eq "both"} { read_corner_libraries } else { read_libraries }
    if {[info exists ::env(FLOW_STAGE_INPUT)]} { set previous $::env(FLOW_STAGE_INPUT) }
    read_db $::build_dir/$previous.odb
    read_constraints
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set_global_routing_layer_adjustment [join $::signal_layers -] $::routing_adjustment
}

# Stages behind the clock tree: both corners, port budgets from the mean clock arrival, clock wires as the
# tree's layer, and the memories' hold margin.
proc open_tree_stage {previous} {
    set ::clock_tree_built 1
    open_stage $previous both
    set_wire_rc -clock -layer $::clock_wire_layer
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set_clock_uncertainty -hold $::memory_hold_uncertainty [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# CONSTRAINTS
# Every name in the constraints must match an object: a query that matches nothing stops the stage.
proc strict_query {query words} {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-of_objects -filter}} {
            return [::strict::$query {*}$words]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {[llength [::strict::$query {*}$flags -quiet $pattern]] == 0} {
            error "constraint names nothing: $query $pattern"
        }
    }
    return [::strict::$query {*}$words]
}

# The flow leaves the scan enable free, so that shift paths get hold repair with the functional ones. Its
# setup counts only in shift mode, at 10 ns, so the flow leaves that out rather than time it at 841.7 ps.
proc read_constraints {} {
    namespace eval ::strict {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict::$query
        proc ::$query {args} "strict_query $query \$args"
    }
    set failed [catch {read_sdc $::func_sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict::$query ::$query
    }
    if {$failed} { error $message }
    unset_case_analysis [get_ports $::scan_enable_port]
    set_false_path -setup -from [get_ports $::scan_enable_port]
    source $::rc_script
    set_dont_use $::dont_use
}

# Markers in a report of the router's checker
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# NETS
# Port net, made if missing
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# NETLIST FIGURES
proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc macro_instances {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

# Data inputs of a memory; its clock pins (clk, rclk, wclk) need no hold buffers.
proc input_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
            incr count
        }
    }
    return $count
}

proc is_tap {inst} {
    expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Areas and counts of the loaded design
proc design_figures {} {
    set figures [dict create cell_area 0.0 tap_area 0.0 cells 0 slvt_cells 0 plain_flops 0 scan_flops 0 \
                     macro_area 0.0 macro_inputs 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
            dict incr figures macro_inputs [input_count $master]
        } elseif {[is_tap $inst]} {
            dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
            dict incr figures cells
            if {[string match *_SL $name]} { dict incr figures slvt_cells }
            if {[regexp $::flop_pattern $name]} { dict incr figures plain_flops }
            if {[regexp $::scan_flop_pattern $name]} { dict incr figures scan_flops }
        }
    }
    return $figures
}

# ALLOWANCES
# Cell area still to come: scan swap, hold buffers, clock tree, spare cells
proc allowances {figures} {
    set flops [expr {[dict get $figures plain_flops] + [dict get $figures scan_flops]}]
    set scan [expr {[dict get $figures plain_flops] * ([master_area $::scan_flop] - [master_area $::plain_flop])}]
    set hold [expr {[dict get $figures macro_inputs] * $::hold_buffers_per_input * [master_area $::hold_buffer]}]
    set clock_buffers [expr {int(ceil($::clock_tree_levels_factor * $flops / $::sinks_per_clock_buffer))}]
    set clock [expr {$clock_buffers * [master_area $::clock_buffer]}]
    set spares [expr {$::spare_area_share * [dict get $figures cell_area]}]
    dict create scan $scan hold $hold clock $clock spares $spares
}

# Registers by unit prefix: the synthesized netlist keeps hierarchical names on registers only.
proc register_share {prefixes} {
    set matched 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp $::flop_pattern $name] && ![regexp $::scan_flop_pattern $name]} continue
        incr total
        foreach prefix $prefixes {
            if {[string match $prefix.* [$inst getName]]} { incr matched; break }
        }
    }
    if {$matched == 0} { error "no register matches the units $prefixes" }
    expr {double($matched) / $total}
}

# KEEP-OUTS
# Room in front of a memory's pin edge for five hold buffers on each input at the keep-out fill
proc keepout_depth {master} {
    set hold_area [expr {$::hold_buffers_per_input * [master_area $::hold_buffer]}]
    set width [expr {[input_count $master] * $hold_area / ($::keepout_fill * [microns [$master getHeight]])}]
    expr {max($::min_keepout, ceil($width / $::site_width) * $::site_width)}
}

# A soft blockage of the memory's own along its pin edge, east when mirrored (MY) and west in R0. Soft, so
# hold buffers and repair can still use it.
proc add_keepout {inst} {
    set box [$inst getBBox]
    set depth [keepout_depth [$inst getMaster]]
    if {[$inst getOrient] eq "MY"} {
        set region [list [microns [$box xMax]] [microns [$box yMin]] \
                        [expr {[microns [$box xMax]] + $depth}] [microns [$box yMax]]]
    } else {
        set region [list [expr {[microns [$box xMin]] - $depth}] [microns [$box yMin]] \
                        [microns [$box xMin]] [microns [$box yMax]]]
    }
    create_blockage -region $region -inst [$inst getName] -soft
}

# REPORTS
# Worst slack and total negative slack of setup and hold at each corner
proc report_corners {stage} {
    foreach scene [sta::scenes] {
        set slacks {}
        foreach side {max min} {
            lappend slacks [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts [format "%s: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage [$scene name] {*}$slacks]
    }
}

proc report_figures {stage} {
    set block [ord::get_db_block]
    set figures [design_figures]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
    puts [format "%s: core %.2f x %.2f um, utilization %.1f%%, %d cells, SLVT %.1f%%, %d scan and %d plain flops" \
              $stage [microns [$core dx]] [microns [$core dy]] [expr {100 * $used / $core_area}] \
              [dict get $figures cells] [expr {100.0 * [dict get $figures slvt_cells] / max(1, [dict get $figures cells])}] \
              [dict get $figures scan_flops] [dict get $figures plain_flops]]
}

# SCAN
# The scan twin of a plain flop takes its D, clock and output nets and the scan enable; the caller connects
# the scan input and removes the plain flop.
proc swap_to_scan {inst master scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block $name.scan] }
    $inst rename $name.plain
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    return $scan
}

# Clock port of each flop, through gates and buffers
proc clock_port {net} {
    global port_of_net
    set start $net
    while {![info exists port_of_net($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port_of_net($net) [[lindex $bterms 0] getName]; break }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock of [$start getName] passes [$inst getName], neither gate nor buffer"
        }
    }
    set port_of_net($start) $port_of_net($net)
}

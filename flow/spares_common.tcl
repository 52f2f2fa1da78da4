# SPARE GROUPS
# One group: the cells a small functional fix of the control logic needs, in the flavours a fix at the full clock
# rate can use, with its own tie cells. The table gives each role's master and the inputs held high.
proc read_spare_group {path} {
    set group {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 3} { error "$path: cannot read the line '$line'" }
        lassign $fields role master high
        lappend group [list $role $master [expr {$high eq "-" ? {} : [split $high]}]]
    }
    close $channel
    return $group
}
set spare_group [read_spare_group flow/spare_group.tsv]
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# GRID
# Lattice points every spare_pitch over the core. A point where at least a quarter of the registers around it
# belong to the control units keeps the full pitch; elsewhere only every second point in each direction stays. A
# point on a memory or its keep-out moves to the nearest row within half a pitch, so that the channels beside
# the memories keep their spares.
set spare_pitch 15.0
set spare_window 30.0
set spare_control_share 0.25
set spare_control_units {u_ctrl u_cfg u_class u_gop}
set spare_datapath_units {u_pix u_ds u_hist u_search}
set spare_search_rows 12

proc spare_dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc spare_unit_of {name units} {
    foreach unit $units { if {[string match $unit.* $name]} { return $unit } }
    return ""
}

# Lattice points with their kind (control or datapath), in database units
proc spare_lattice {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pitch [spare_dbu $::spare_pitch]
    set half_window [spare_dbu [expr {$::spare_window / 2}]]

    set registers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set kind ""
        if {[spare_unit_of [$inst getName] $::spare_control_units] ne ""} { set kind control }
        if {[spare_unit_of [$inst getName] $::spare_datapath_units] ne ""} { set kind datapath }
        if {$kind eq ""} continue
        lappend registers [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $kind]
    }

    set points {}
    set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
    set lines [expr {int(([$core yMax] - [$core yMin]) / $pitch)}]
    set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - $columns * $pitch) / 2}]
    set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - $lines * $pitch) / 2}]
    for {set column 0} {$column <= $columns} {incr column} {
        for {set line 0} {$line <= $lines} {incr line} {
            set x [expr {$x_start + $column * $pitch}]
            set y [expr {$y_start + $line * $pitch}]
            set control 0
            set datapath 0
            foreach register $registers {
                lassign $register rx ry kind
                if {abs($rx - $x) > $half_window || abs($ry - $y) > $half_window} continue
                incr $kind
            }
            set kind datapath
            if {$control > 0 && $control >= $::spare_control_share * ($control + $datapath)} { set kind control }
            if {$kind eq "datapath" && ($column % 2 || $line % 2)} continue
            set point [spare_snap $x $y]
            if {![llength $point]} continue
            lappend points [list {*}$point $kind]
        }
    }
    return $points
}

# A lattice point counts only where a row runs under it, outside the memories' keep-outs
proc spare_on_rows {x y} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 0 }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# The point itself if a row runs under it, else the nearest such point within half a pitch along x or y
proc spare_snap {x y} {
    if {[spare_on_rows $x $y]} { return [list $x $y] }
    set step [spare_dbu [expr {10 * $::site_width}]]
    for {set offset $step} {$offset <= [spare_dbu [expr {$::spare_pitch / 2}]]} {incr offset $step} {
        foreach {dx dy} [list $offset 0 -$offset 0 0 $offset 0 -$offset] {
            if {[spare_on_rows [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
        }
    }
    return {}
}

# Free stretches of each row: rows minus every cell but fillers, and minus the keep-outs in front of the memories
proc spare_free_sites {} {
    set block [ord::get_db_block]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        for {set y [expr {[$box yMin] + [spare_dbu $::row_height]}]} {$y < [$box yMax]} {incr y [spare_dbu $::row_height]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [spare_dbu $::row_height]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    set free [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set start [$box xMin]
        set spans {}
        if {[dict exists $taken $y]} { set spans [lsort -integer -index 0 [dict get $taken $y]] }
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= $start || $x0 >= [$box xMax]} continue
            if {$x0 > $start} { dict lappend free $y [list $start $x0 [$row getOrient]] }
            set start [expr {max($start, $x1)}]
        }
        if {$start < [$box xMax]} { dict lappend free $y [list $start [$box xMax] [$row getOrient]] }
    }
    return $free
}

# Takes the free site nearest to (x, y) for a cell of the given width, searching the nearest rows, and marks it
# taken. Returns {x y orient}, or an empty list.
proc spare_take_site {free_name x y width} {
    upvar 1 $free_name free
    set site [spare_dbu $::site_width]
    set row [spare_dbu $::row_height]
    set best {}
    set best_cost 1e30
    set base [expr {$y - ($y % $row)}]
    foreach offset [spare_row_offsets $::spare_search_rows] {
        set row_y [expr {$base + $offset * $row}]
        if {![dict exists $free $row_y]} continue
        if {abs($row_y - $y) > $best_cost} continue
        set index 0
        foreach span [dict get $free $row_y] {
            lassign $span x0 x1 orient
            if {$x1 - $x0 >= $width} {
                set cell_x [expr {min(max($x, $x0), $x1 - $width)}]
                set cell_x [expr {$x0 + (($cell_x - $x0) / $site) * $site}]
                set cost [expr {abs($cell_x - $x) + abs($row_y - $y)}]
                if {$cost < $best_cost} { set best_cost $cost; set best [list $row_y $index $cell_x $orient] }
            }
            incr index
        }
    }
    if {![llength $best]} { return {} }
    lassign $best row_y index cell_x orient
    set spans [dict get $free $row_y]
    lassign [lindex $spans $index] x0 x1
    set pieces {}
    if {$cell_x > $x0} { lappend pieces [list $x0 $cell_x $orient] }
    if {$x1 > $cell_x + $width} { lappend pieces [list [expr {$cell_x + $width}] $x1 $orient] }
    dict set free $row_y [lreplace $spans $index $index {*}$pieces]
    list $cell_x $row_y $orient
}

proc spare_row_offsets {count} {
    set offsets {0}
    for {set step 1} {$step <= $count} {incr step} { lappend offsets $step [expr {-$step}] }
    return $offsets
}

# Group names: c for control points, d for data path points, numbered from the south-west
proc spare_group_names {points} {
    set counts [dict create control 0 datapath 0]
    set names {}
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
        set kind [lindex $point 2]
        set prefix [expr {$kind eq "control" ? "c" : "d"}]
        lappend names [list [format "spare_%s%02d" $prefix [dict get $counts $kind]] {*}$point]
        dict incr counts $kind
    }
    return $names
}

# Creates and places every group; returns the list of {group x y kind}. Works on a placed database, before or
# after routing: the spares are PLACED, their tie nets are new and unrouted.
proc place_spare_groups {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set free [spare_free_sites]
    set groups [spare_group_names [spare_lattice]]
    foreach group $groups {
        lassign $group name x y kind
        set cells [lmap entry $::spare_group { lrange $entry 0 1 }]
        lappend cells [list tielo $::spare_tie_low] [list tiehi $::spare_tie_high]
        foreach cell $cells {
            lassign $cell role master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spare master $master_name is not in the libraries" }
            set site [spare_take_site free $x $y [$master getWidth]]
            if {![llength $site]} { error "no free site near [microns $x] [microns $y] for ${name}_$role" }
            lassign $site cell_x cell_y orient
            set inst [odb::dbInst_create $block $master ${name}_$role]
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus PLACED
        }
        spare_tie_group $name
    }
    spare_clear_fillers
    return $groups
}

# Fillers under a spare go; the fill stage fills the rest again.
proc spare_clear_fillers {} {
    set block [ord::get_db_block]
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend spares [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        if {![dict exists $spares [$box yMin]]} continue
        foreach span [dict get $spares [$box yMin]] {
            lassign $span x0 x1
            if {[$box xMin] < $x1 && [$box xMax] > $x0} { odb::dbInst_destroy $inst; incr removed; break }
        }
    }
    return $removed
}

# Every input of the group's spares on the group's low or high tie net; outputs stay open
proc spare_tie_group {name} {
    set block [ord::get_db_block]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [[$block findInst ${name}_tielo] findITerm L] connect $low
    [[$block findInst ${name}_tiehi] findITerm H] connect $high
    foreach entry $::spare_group {
        lassign $entry role master_name high_pins
        set inst [$block findInst ${name}_$role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in $high_pins} { $iterm connect $high } else { $iterm connect $low }
        }
    }
}

# For each unit and each kind of spare, the largest distance from a register of the unit to the nearest spare of
# that kind (Manhattan, between cell origins, um)
proc spare_reach {} {
    set block [ord::get_db_block]
    set kinds [dict create]
    set registers [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {[regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+?)(_[0-9]+)?$} $name -> kind]} {
            if {$kind ni {tielo tiehi}} { dict lappend kinds $kind [list $x $y] }
        } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && [regexp {^(u_[a-z0-9_]+?)\.} $name -> unit]} {
            dict lappend registers $unit [list $x $y]
        }
    }
    set lines [list [format "%-9s %9s %s" unit registers [join [lmap kind [dict keys $kinds] { format %6s $kind }] ""]]]
    foreach unit [lsort [dict keys $registers]] {
        set line [format "%-9s %9d " $unit [llength [dict get $registers $unit]]]
        foreach kind [dict keys $kinds] {
            set worst 0
            foreach register [dict get $registers $unit] {
                lassign $register rx ry
                set nearest 1e30
                foreach spare [dict get $kinds $kind] {
                    lassign $spare sx sy
                    set nearest [expr {min($nearest, abs($sx - $rx) + abs($sy - $ry))}]
                }
                set worst [expr {max($worst, $nearest)}]
            }
            append line [format "%6.1f" [microns $worst]]
        }
        lappend lines $line
    }
    return [join $lines \n]
}

# The clock a register takes: its port, and the gate it passes, if any
proc spare_clock_of {net} {
    set gate ""
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq ""} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
        if {$net eq "NULL"} { return "" }
    }
    set port [[lindex [$net getBTerms] 0] getName]
    expr {$gate eq "" ? $port : "$port through $gate"}
}

# For each clock and gate, the largest distance from a spare flop to the nearest register on it, over the spare
# flops whose group lies within the clock's registers' reach; and the clock of each spare flop's nearest register.
proc spare_clock_reach {} {
    set block [ord::get_db_block]
    set sinks [dict create]
    set spares {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        lassign [$inst getLocation] x y
        if {[string match spare_* [$inst getName]]} { lappend spares [list [$inst getName] $x $y]; continue }
        set clock [spare_clock_of [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} continue
        dict lappend sinks $clock [list $x $y]
    }
    set lines [list "spare flop          nearest register's clock                      um    ungated clk_core  clk_cfg"]
    set counts [dict create]
    foreach spare $spares {
        lassign $spare name sx sy
        set nearest [dict create]
        dict for {clock places} $sinks {
            set best 1e30
            foreach place $places {
                lassign $place x y
                set best [expr {min($best, abs($x - $sx) + abs($y - $sy))}]
            }
            dict set nearest $clock $best
        }
        set closest [lindex [lsort -stride 2 -index 1 -real $nearest] 0]
        dict incr counts $closest
        lappend lines [format "%-19s %-42s %6.1f  %16.1f  %7.1f" $name $closest [microns [dict get $nearest $closest]] \
                           [microns [dict get $nearest clk_core]] [microns [dict get $nearest clk_cfg]]]
    }
    lappend lines "spare flops by the clock of their nearest register:"
    dict for {clock count} $counts { lappend lines [format "  %-42s %d" $clock $count] }
    return [join $lines \n]
}

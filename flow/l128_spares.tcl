source flow/settings.tcl
source flow/common.tcl
source flow/spares_common.tcl
open_stage detail_place

set block [ord::get_db_block]
set core [$block getCoreArea]
file mkdir $build_dir/reports

# REGISTERS
# Every register of a unit, by cell origin, as the reach is measured
proc register_unit {name} {
    if {![string match $::unit_prefix* $name]} { return "" }
    lindex [regexp -inline {^(u_[a-z0-9_]+?)\.} [string range $name [string length $::unit_prefix] end]] 1
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set unit [register_unit [$inst getName]]
    if {$unit eq ""} continue
    lappend registers [list {*}[$inst getLocation] [expr {$unit in $spare_control_units ? "control" : "datapath"}] $unit]
}
if {![llength $registers]} { error "no register of a unit in the design" }

# Distance from (x, y) to the nearest point, x and y added, in database units
proc nearest_point {x y points} {
    set nearest 1e30
    foreach point $points { set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}] }
    return $nearest
}

# Control where at least a quarter of the registers in the window around the point belong to the control units,
# as in release 1.2; the kind only names the group.
proc point_kind {x y} {
    set half [spare_dbu [expr {$::spare_window / 2}]]
    set control 0
    set datapath 0
    foreach register $::registers {
        lassign $register rx ry kind
        if {abs($rx - $x) <= $half && abs($ry - $y) <= $half} { incr $kind }
    }
    expr {$control > 0 && $control >= $::spare_control_share * ($control + $datapath) ? "control" : "datapath"}
}

# LATTICE
# Points at every second crossing of a square grid of the step, alternately offset from line to line, so that no
# spot of the core lies farther than one step from a point. A point on a memory or its keep-out moves to the nearest
# row within half a step; a point with no register within a step is dropped.
set spare_pitch $spare_step ;# the snap's reach is half of it
set step [spare_dbu $spare_step]
set columns [expr {int(ceil([$core dx] / double($step)))}]
set lines [expr {int(ceil([$core dy] / double($step)))}]
set x_start [expr {[$core xMin] + ([$core dx] - $columns * $step) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - $lines * $step) / 2}]
set points {}
set dropped 0
for {set column 0} {$column <= $columns} {incr column} {
    for {set line 0} {$line <= $lines} {incr line} {
        if {($column + $line) % 2} continue
        set point [spare_snap [expr {$x_start + $column * $step}] [expr {$y_start + $line * $step}]]
        if {![llength $point]} { incr dropped; continue }
        set near 0
        foreach register $registers {
            lassign $register rx ry
        if {abs($rx - [lindex $point 0]) + abs($ry - [lindex $point 1]) <= $step} { set near 1; break }
        }
        if {!$near} { incr dropped; continue }
        lappend points $point
    }
}
set lattice [llength $points]

# FILL
# A register still beyond the fill radius, most often beside a memory where the lattice point had no row to move
# to, gets a point at its own place. Registers are taken from the south-west, so the result repeats.
set radius [spare_dbu $spare_fill_radius]
foreach register [lsort -integer -index 1 [lsort -integer -index 0 $registers]] {
    lassign $register x y
    if {[nearest_point $x $y $points] <= $radius} continue
    set point [spare_snap $x $y]
    if {![llength $point]} { error "no row near the register at [microns $x] [microns $y] for a spare group" }
    lappend points $point
}
puts "spare points: $lattice on the lattice, $dropped dropped, [expr {[llength $points] - $lattice}] added for registers beyond [format %.1f $spare_fill_radius] um"

# GROUPS
# Release 1.2's group: each cell on the free site nearest its point, inputs on the group's two tie nets, outputs
# open. The gates and ties are kept from repair; the flops stay free, since the tree builder stops on a kept flop.
set groups [spare_group_names [lmap point $points { list {*}$point [point_kind {*}$point] }]]

# Free stretches start and end on the site grid, since a keep-out's edge need not lie on it.
set site_step [spare_dbu $site_width]
set free [dict map {y spans} [spare_free_sites] {
    lmap span $spans {
        lassign $span x0 x1 orient
        set x0 [expr {[$core xMin] + ($x0 - [$core xMin] + $site_step - 1) / $site_step * $site_step}]
        set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site_step * $site_step}]
        expr {$x1 > $x0 ? [list $x0 $x1 $orient] : [continue]}
    }
}]

set spare_cells 0
foreach group $groups {
    lassign $group name x y kind
    set cells [lmap entry $spare_group { lrange $entry 0 1 }]
    lappend cells [list tielo $spare_tie_low] [list tiehi $spare_tie_high]
    foreach cell $cells {
        lassign $cell role master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spare master $master_name is not in the libraries" }
        set site [spare_take_site free $x $y [$master getWidth]]
        if {![llength $site]} { error "no free site near [microns $x] [microns $y] for ${name}_$role" }
        lassign $site cell_x cell_y orient
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        incr spare_cells
    }
    spare_tie_group $name
    foreach cell $cells {
        set inst [$block findInst ${name}_[lindex $cell 0]]
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    foreach level {low high} { [$block findNet ${name}_$level] setDoNotTouch 1 }
}
global_connect
check_placement -verbose

# REPORTS
set file [open $build_dir/reports/spare_groups.tsv w]
foreach group $groups {
    lassign $group name x y kind
    puts $file [format "%s\t%s\t%.3f\t%.3f" $name $kind [microns $x] [microns $y]]
}
close $file

# For each unit, the largest distance from one of its registers to the nearest spare of any kind, as the reach
# check measures it on the layout
set kinds [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> kind] && $kind ni {tielo tiehi}} {
        dict lappend kinds $kind [$inst getLocation]
    }
}
set worst [dict create]
foreach register $registers {
    lassign $register x y - unit
    set far 0
    dict for {kind places} $kinds { set far [expr {max($far, [nearest_point $x $y $places])}] }
    if {![dict exists $worst $unit] || $far > [dict get $worst $unit]} { dict set worst $unit $far }
}
set reach [join [lmap unit [lsort [dict keys $worst]] {
    format "reach %-9s %5.1f um (limit %.1f)" $unit [microns [dict get $worst $unit]] $spare_reach_limit
}] \n]
set file [open $build_dir/reports/spare_reach.txt w]
puts $file $reach
close $file
set file [open $build_dir/reports/spare_clocks.txt w]
puts $file [spare_clock_reach]
close $file
puts $reach

set figures [design_figures]
set counts [dict create control 0 datapath 0]
foreach group $groups { dict incr counts [lindex $group 3] }
puts [format "spare groups: %d (%d control, %d data path), %d cells, %.2f%% of %d placed cells" [llength $groups] \
          [dict get $counts control] [dict get $counts datapath] $spare_cells \
          [expr {100.0 * $spare_cells / [dict get $figures cells]}] [dict get $figures cells]]
report_figures spares
save_stage spares

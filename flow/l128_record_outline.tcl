# SCD'S CONTRACT
# The frozen die and pin table of scd, read with the derivative's settings left out, then the derivative's own.
set level_settings $::env(FLOW_LEVEL_SETTINGS)
unset ::env(FLOW_LEVEL_SETTINGS)
source flow/settings.tcl
set scd_die $frozen_die
source $pin_table
set scd_pins $pin_places
set ::env(FLOW_LEVEL_SETTINGS) $level_settings
source flow/settings.tcl
source flow/common.tcl

# NETLIST
read_physical_libraries
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top

# CORE
# The area of the synthesized cells with the scan swap, the hold buffers, the clock tree and the spare cells, at the
# target utilization; the height from the thumbnail stack, as for scd.
set figures [design_figures]
set allowance [allowances $figures]
set cells [expr {[dict get $figures cell_area] + [dict get $allowance scan] + [dict get $allowance hold]
                 + [dict get $allowance clock] + [dict get $allowance spares]}]
set macros [dict get $figures macro_area]
lassign [derive_core $cells $macros] core_width core_height tap_area
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect} { error [format "the core %.3f x %.3f um is over the aspect limit of %.1f" $core_width $core_height $max_aspect] }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set summary [format "%d cells, %.0f um2 synthesized; with scan %.0f, hold %.0f, clock tree %.0f and spares %.0f, %.0f um2; taps %.0f um2; macros %.0f um2" \
                 [dict get $figures cells] [dict get $figures cell_area] [dict get $allowance scan] [dict get $allowance hold] \
                 [dict get $allowance clock] [dict get $allowance spares] $cells $tap_area $macros]
puts [format "outline core %.3f x %.3f um, aspect %.2f, die %.3f x %.3f um (%.0f um2); %s" $core_width $core_height $aspect \
          $die_width $die_height [expr {$die_width * $die_height}] $summary]

set file [open flow/l128_outline.tcl w]
puts $file "# Written by make l128-outline from the synthesis of $top: the core that its netlist needs at\
    [format %.0f [expr {100 * $target_utilization}]]%"
puts $file "# utilization, inside a margin of $core_margin um. The floorplan takes it as the frozen outline."
puts $file "# [format %d [dict get $figures cells]] cells, [format %.0f [dict get $figures cell_area]] um2 synthesized; allowances: scan [format %.0f [dict get $allowance scan]], hold [format %.0f [dict get $allowance hold]], clock tree [format %.0f [dict get $allowance clock]], spares [format %.0f [dict get $allowance spares]] um2;"
puts $file "# taps [format %.0f $tap_area] um2, macros [format %.0f $macros] um2."
puts $file [format "set frozen_die {%.3f %.3f}" $die_width $die_height]
puts $file [format "set frozen_core {%.3f %.3f %.3f %.3f}" $core_margin $core_margin [expr {$core_margin + $core_width}] \
                [expr {$core_margin + $core_height}]]
close $file

# PINS
# Each port on the side and layer that it has in scd. West and east pins keep their distance from the north edge,
# north pins theirs from the east edge (the register file's corner) and south pins theirs from the middle of the
# edge, each moved by whole tracks, so the order along every edge stays that of scd.
lassign $scd_die scd_width scd_height
set lines {}
foreach {name side layer x y} $scd_pins {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    switch $side {
        west { set y [expr {$y + round(($die_height - $scd_height) / $pitch) * $pitch}] }
        east {
            set x [expr {$x + $die_width - $scd_width}]
            set y [expr {$y + round(($die_height - $scd_height) / $pitch) * $pitch}]
        }
        north {
            set x [expr {$x + round(($die_width - $scd_width) / $pitch) * $pitch}]
            set y [expr {$y + $die_height - $scd_height}]
        }
        south { set x [expr {$x + round(($die_width - $scd_width) / 2 / $pitch) * $pitch}] }
        default { error "$name is on no side of the die" }
    }
    lappend lines [format "    %-26s %-5s %s %9.3f %9.3f" $name $side $layer $x $y]
}

set file [open $pin_table w]
puts $file "# Written by make l128-outline from the pin table of scd: port, side, layer and the pin's centre in um. Every"
puts $file "# port keeps its side, layer and order along the edge; west and east pins keep their distance from the north"
puts $file "# edge, north pins theirs from the east edge and south pins theirs from the middle of the edge, in whole tracks."
puts $file "set pin_places {"
puts $file [join $lines \n]
puts $file "}"
close $file
puts "pins [llength $lines] places written to $pin_table"

source flow/settings.tcl
source flow/common.tcl
open_stage scan_swap

# PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density -random_seed $placement_seed

# CHECKS
# The stage fails, after saving its result, on an unconstrained endpoint, an illegal memory or an
# unconnected supply. Constraints that name nothing have already stopped it while they were read.
set faults {}

if {![check_setup -verbose]} { lappend faults "constraints leave endpoints, ports or clock pins untimed" }

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set memories [macro_instances]
foreach inst $memories {
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is turned [$inst getOrient]" }
    if {![$core contains $box]} { lappend faults "$name leaves the core" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $memories {
        set other_box [[$other getBBox] getBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "supply $net: $message" }
}
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { lappend faults "$loose supply pins of cells are not connected" }

report_figures global_place
report_wns
report_tns
save_stage global_place
if {[llength $faults]} { error "global placement checks failed:\n[join $faults \n]" }

source flow/settings.tcl
source flow/common.tcl
open_stage pins

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
    set options {}
    dict for {key value} $strap($layer) { lappend options -$key $value }
    add_pdn_stripe -grid core -layer $layer {*}$options
}

# M6 and M8 both run level, as do M5 and M9 upright. Each M8 strap sits midway between two M6 strap pairs
# and each M9 strap between two M5 pairs (offsets are strap centres). Closer in, the M8 landing of an M9
# to M6 via stack falls within the wide-metal spacing of the M8 strap of the other supply, and the
# power grid generator drops that stack.
foreach {upper lower} {M8 M6 M9 M5} {
    dict with strap($lower) {
        set gap [expr {$pitch - 2 * $width - $spacing}]
        set middle [expr {$offset + 1.5 * $width + $spacing + $gap / 2}]
    }
    add_pdn_stripe -grid core -layer $upper -width $top_strap_width \
        -spacing [expr {[dict get $strap($lower) pitch] - $top_strap_width}] -pitch $top_strap_pitch \
        -offset $middle {*}[expr {$upper eq $supply_pin_layer ? "-extend_to_boundary" : ""}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between the upper layers break the cut spacing rules, so their cuts are spread.
# A stack from M5 to M8 lands on M6, and one from M6 to M9 on M7, as wide as the upper strap; the deck
# allows those layers 640 nm across, so the stacks take fewer rows or columns of cuts. The wide V6 cuts
# that the via rules would pick stand 34 nm apart, under the deck's 45 nm, and are left out.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $top_cut_pitch $top_cut_pitch] -max_rows $top_stack_cuts
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch [list $top_cut_pitch $top_cut_pitch] \
    -max_columns $top_stack_cuts -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $top_cut_pitch $top_cut_pitch]

# MEMORY GRID
# M4 pins to M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} { check_power_grid -net $net }
save_stage pdn

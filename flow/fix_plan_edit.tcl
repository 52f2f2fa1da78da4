# FIRST METAL-ONLY CHANGE: THE EDIT
# Cuts and joins of the fix, made on the database in memory after flow/fix_plan_query.tcl. Each change is kept
# in fix_changes as pin, net cut from (empty for an open output) and net joined to.
set fix_changes {}
set edits {}

proc rewire {iterm net} {
    set old [$iterm getNet]
    lappend ::fix_changes [list [pin_name $iterm] [expr {$old eq "NULL" ? "" : [$old getName]}] [$net getName]]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Reset out of the match
set cone_pin [lindex $cone_pins 0]
lassign [nearest_on [$other getNet] [$cone_pin getInst]] pin reach
lappend edits [format "cut %s from %s; join it to %s (nearest pin %s, %.1f um)" [pin_name $cone_pin] [$gated getName] \
                   [[$other getNet] getName] $pin $reach]
rewire $cone_pin [$other getNet]

# New nets
set live [odb::dbNet_create $block fix_hit_live]
set live_inverse [odb::dbNet_create $block fix_hit_live_n]

# Loads of the gated match
foreach iterm $live_pins {
    lappend edits [format "cut %s from %s; join it to %s (%.1f um from %s)" [pin_name $iterm] [$hit getName] [$live getName] \
                       [distance [$iterm getInst] $spare] [$spare getName]]
    rewire $iterm $live
}
foreach iterm $live_inverse_pins {
    lappend edits [format "cut %s from %s; join it to %s (%.1f um from %s)" [pin_name $iterm] [$hit_inverse getName] \
                       [$live_inverse getName] [distance [$iterm getInst] $inverter] [$inverter getName]]
    rewire $iterm $live_inverse
}

# Spare AO22: match AND reset
# The loads have left the match by now, so its nearest pin is one that stays on it.
foreach {pin_name_ net} [list A1 $hit A2 [$block findNet $reset_net]] {
    set iterm [$spare findITerm $pin_name_]
    set tie [[$iterm getNet] getName]
    lassign [nearest_on $net $spare] pin reach
    lappend edits [format "cut %s from %s; join it to %s (nearest pin %s, %.1f um)" [pin_name $iterm] $tie [$net getName] $pin $reach]
    rewire $iterm $net
}
rewire [$spare findITerm Y] $live

# Spare inverter: its complement
set iterm [$inverter findITerm A]
lappend edits [format "cut %s from %s; join it to %s, a new net from %s (%.1f um)" [pin_name $iterm] [[$iterm getNet] getName] \
                   [$live getName] [$spare getName]/Y [distance $inverter $spare]]
rewire $iterm $live
rewire [$inverter findITerm Y] $live_inverse

lappend lines "spares: [$spare getName] at [location $spare], [format %.1f [distance $spare $clear]] um from the self-clear;\
    [$inverter getName] at [location $inverter]" "edits:" {*}[lmap edit $edits { string cat "  " $edit }]

# RELEASE 1.1
# The splice-point change is laid into the routed database of release 1.0, which stays in its own folder.
set release_dir $::env(RELEASE_BUILD)
set patched_netlist $build_dir/synth.v
set target_netlist $build_dir/target.v
source tools/eco.tcl

# Registers, memories and ports take the signals of the scan-swapped patched netlist. Gates that still
# serve stay where they are; new ones are put near their loads, and new flops on the nearest leaves of
# the clock and scan-enable trees. Gates whose outputs no longer reach a load after it go too.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] { if {[$load isInputSignal]} { return 0 } }
    }
    return 1
}

proc take_patched_netlist {} {
    set block [ord::get_db_block]

    # Gates that drove nothing in release 1.0 already are no part of the change and stay.
    set idle [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] eq "CORE_SPACER" || [is_tap $inst]} continue
        if {[unloaded $inst]} { dict set idle [$inst getName] 1 }
    }

    set changed_nets [eco_take_netlist $::target_netlist]
    set removed 0
    set candidates [$block getInsts]
    while {[llength $candidates]} {
        set next {}
        foreach inst $candidates {
            if {[catch {$inst getName}]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [is_tap $inst] || [$master getType] eq "CORE_SPACER"} continue
            if {[dict exists $idle [$inst getName]]} continue
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
            if {![llength $outputs] || ![unloaded $inst]} continue
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
            incr removed
            foreach net $inputs {
                foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] } }
            }
        }
        set candidates [lsort -unique $next]
    }
    list $changed_nets $removed
}

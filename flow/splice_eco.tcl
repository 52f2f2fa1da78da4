source flow/settings.tcl
source flow/common.tcl
source flow/splice_common.tcl
source flow/eco_common.tcl

# The routed database of release 1.0 is the start; this stage writes into its own folder.
open_routed_start $release_dir/final.odb
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# START
set start [start_places]

# NEW NETLIST
eco_open_session
lassign [take_patched_netlist] changed_nets removed_dead
puts "netlist change: $changed_nets nets with other pins, $removed_dead dead gates removed"

# PORT BUFFERS
# The patched netlist names input ports where release 1.0 has a buffer behind each; new loads move behind it.
set moved_loads 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list $scan_enable_port clk_core clk_cfg]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $start [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} { set buffer $inst }
    }
    if {$buffer eq ""} continue
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer || ![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $buffered
        incr moved_loads
    }
}
puts "port loads moved behind their buffers: $moved_loads"

proc flop_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN CHAINS
# Each new flop goes into the chain of its clock right behind the nearest flop of release 1.0, which
# keeps the chains' wiring short. The chain order of release 1.0 comes from its links.
set next_of [dict create]
set file [open $build_dir/scan_links.tsv]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] kind name master source_kind source
    dict set next_of $source [list $kind $name]
}
close $file

# Chain of each flop of release 1.0, walked from the scan inputs
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position "scan_in\[$chain\]"
    dict set chain_length $chain 0
    while {[dict exists $next_of $position] && [lindex [dict get $next_of $position] 0] eq "flop"} {
        set position [lindex [dict get $next_of $position] 1]
        dict set chain_of $position $chain
        dict incr chain_length $chain
    }
}

set file [open $build_dir/new_flops.txt]
set new_flops [lsort [split [string trim [read $file]] \n]]
close $file

set old_flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $new_flops} continue
    dict lappend old_flops [clock_port [[$inst findITerm CLK] getNet]] [list $inst {*}[flop_place $inst]]
}

set stitched {}
foreach name $new_flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} { error "new flop $name is not in the layout" }
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    lassign [flop_place $flop] x y
    set best ""
    set best_distance 1e30
    foreach entry [dict get $old_flops $domain] {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    set previous [$best getName]
    lassign [dict get $next_of $previous] next_kind next_name
    set output [[$flop findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    if {$next_kind eq "flop"} {
        set input [[$block findInst $next_name] findITerm SI]
        $input disconnect
        $input connect $output
    } else {
        set port [$block findBTerm $next_name]
        $port disconnect
        $port connect $output
    }
    dict set next_of $name [list $next_kind $next_name]
    dict set next_of $previous [list flop $name]
    dict set chain_of $name [dict get $chain_of $previous]
    dict incr chain_length [dict get $chain_of $previous]
    lappend stitched [format "%s after %s (%s, %.1f um)" $name $previous $domain [microns $best_distance]]
}
puts "scan stitch: [llength $stitched] new flops"
puts [join $stitched \n]

# The chains as stitched now, in the form of the stitch stage's report
file mkdir $build_dir/logs
set report [open $build_dir/logs/scan_stitch.log w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_core"}]
    puts $report [format "chain %d: %s, %d flops" $chain $clock [dict get $chain_length $chain]]
}
close $report

# Scan links that lost their load leave buffers behind.
set candidates [$block getInsts]
set removed_links 0
foreach inst $candidates {
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
    if {[unloaded $inst]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed_links
    }
}
puts "scan link buffers removed: $removed_links"

# PLACEMENT AND ROUTING
# Only cells and nets that changed are placed and routed; fillers give way where a new cell needs room.
# The cells of release 1.0 are locked, so that placement and repair move none of them.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "locked: [llength $locked] cells of release 1.0"
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set result [eco_place_and_route [list -ext_model_file $rules]]
puts "placed and routed the edit: $result"
check_placement -verbose

# REPAIR
eco_repair $setup_margin $hold_margin [list -ext_model_file $rules]

# FILL AND CHECK
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $filler_masters
global_connect
check_placement -verbose
set report $build_dir/reports/eco_drc.rpt
detailed_route -check_only -output_drc $report
set violations [count_violations $report]
set wiring [eco_wiring_faults]
puts "router violations: $violations, wiring faults: $wiring"
save_stage eco

# CHANGES
set changes [count_changes $start]

extract_parasitics -ext_model_file $rules -for_timing
report_figures eco
report_corners eco
if {$violations || $wiring} { error "the change left $violations router violations and $wiring wiring faults" }

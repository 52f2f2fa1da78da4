source flow/settings.tcl
source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]

# CLOCK DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set box [[$inst getBBox] getBox]
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] \
        [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
}
if {[lsort [dict keys $domains]] ne {clk_cfg clk_core}} { error "scan flops on clocks [dict keys $domains]" }

# ORDER
# A chain runs north through the west half of its stripe and back south through the east half, in
# bands of a few rows taken alternately west-east and east-west, so that both ends lie near the south
# edge where its scan pins are.
set band [expr {$scan_band_rows * $row_height}]
proc snake {flops northward} {
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {int([lindex $flop 2] / $::band)}] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if {!$northward} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}
proc loop_order {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [snake [lrange $flops 0 $half-1] 1] [snake [lrange $flops $half end] 0]
}

# Flops of clk_core fill the other chains in stripes of equal count from west to east; clk_cfg, with
# few flops, gets a chain of its own.
set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [loop_order [lrange $core_flops $first $last]]
}
set chains [linsert $chains $cfg_chain [loop_order [dict get $domains clk_cfg]]]

# STITCH
# The scan outputs were tied low in the netlist: each port leaves its tie and takes the last flop's output.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach input $inputs { if {$input ne "NULL"} { remove_unloaded $input } }
    }
    odb::dbNet_destroy $net
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0.0
    lassign [lindex $chains $chain 0] - last_x last_y
    foreach flop [lindex $chains $chain] {
        lassign $flop inst x y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        incr stitched
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} { remove_unloaded $tied }
    set clock [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_core"}]
    puts [format "chain %d: %s, %d flops, %.0f um between flops" $chain $clock [llength [lindex $chains $chain]] $length]
}
set total [expr {[llength [dict get $domains clk_core]] + [llength [dict get $domains clk_cfg]]}]
if {$stitched != $total} { error "$stitched of $total scan flops stitched" }

report_figures scan_stitch
save_stage scan_stitch

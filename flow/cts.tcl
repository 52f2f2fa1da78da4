source flow/settings.tcl
source flow/common.tcl
open_stage detail_place both
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Location of an instance pin in database units, or of its instance where the pin has no shape
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        lassign [list [$box xCenter] [$box yCenter]] x y
    }
    list $x $y
}

# New buffer between a net and the given load pins, placed at {x y} in database units; returns its input pin.
# Its net is not named as the buffer: sign-off's timer leaves such a net without parasitics.
proc insert_driver {master name loads location} {
    set block [ord::get_db_block]
    set upstream [[lindex $loads 0] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    $input connect $upstream
    $output connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $input
}

# Takes out a buffer that insert_driver put in, given its input pin; its loads go back to its input's net.
proc remove_driver {input} {
    set buffer [$input getInst]
    set upstream [$input getNet]
    set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $upstream
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# MEMORY CLOCK PINS
# The memories leave their clock net while the trees are built, or the tree builder gives them a branch of
# their own, timed apart from the registers that talk to them. Each joins the register tree afterwards.
# A level whose memories are clocked through clock gates of their own names a script for them
# (memory_gate_script): the gates' clock pins leave the net instead, and that script builds their branches.
set memory_clock_pins {}
if {[info exists memory_gate_script]} {
    source $memory_gate_script
    set memory_gates [detach_memory_gates]
} else {
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set ports [[$iterm getNet] getBTerms]
            if {[llength $ports] != 1} { error "[$inst getName] is clocked by [[$iterm getNet] getName], not by a port" }
            lappend memory_clock_pins [list $iterm [[lindex $ports 0] getName]]
            $iterm disconnect
        }
    }
}

# TREES
clock_tree_synthesis -max_skew $clock_max_skew

# MEMORIES ON THE REGISTER TREE
# Each memory is clocked by a branch of its own from the net behind its clock's root buffer, so that the
# register tree keeps its loads and its balance. A buffer beside the root drives the wire to the memory,
# where a driver sized for the memory's clock pins takes over, and buffers in front of that driver add
# delay until the memory is clocked at the registers' mean arrival at the slow corner.
proc trunk {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { return $net }
    set root [[lindex $loads 0] getInst]
    [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet
}

# Mean of the early and late arrival of a clock's rising edge at a pin, in ps
proc pin_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no arrival of $clock at $pin" }
    expr {($early + $late) / 2}
}

# Clock arrivals are judged on global routes. Estimates from the placement leave out the layers that the
# trees' wires take, and put clk_cfg 20 ps nearer to clk_core than the routed layout does.
proc routed_estimate {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}

proc memory_offset {pin clock} {
    routed_estimate
    expr {[pin_arrival $pin $clock slow] - [mean_clock_arrival $clock slow]}
}

set memories [dict create]
foreach entry $memory_clock_pins {
    lassign $entry iterm port
    dict lappend memories [list [$iterm getInst] $port] $iterm
}
set ::clock_tree_built 1
dict for {key pins} $memories {
    lassign $key memory port
    set name clkbuf_memory_[string map {. _} [$memory getName]]
    set net [trunk $port]
    set root [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    foreach iterm $pins { $iterm connect $net }
    set master [expr {[llength $pins] > 1 ? $memory_clock_buffers(double) : $memory_clock_buffers(single)}]
    set location [pin_location [lindex $pins 0]]
    set last [insert_driver $master $name $pins $location]
    insert_driver $clock_delay_buffer ${name}_head [list $last] [pin_location $root]
    set probe [$memory getName]/[[[lindex $pins 0] getMTerm] getName]
    set offset [memory_offset $probe $port]
    set delays 0
    while {$offset < 0} {
        set added [insert_driver $clock_delay_buffer ${name}_delay_[expr {$delays + 1}] [list $last] $location]
        set before $offset
        set offset [memory_offset $probe $port]
        if {$offset <= $before} { error "a delay buffer adds no delay in front of [$memory getName]" }
        if {abs($offset) >= abs($before)} {
            remove_driver $added
            set offset $before
            break
        }
        set last $added
        incr delays
    }
    set_dont_touch [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match ${name}* [$inst getName]] ? [$inst getName] : [continue]}
    }]
    puts [format "%s: %s and %d delay buffers from %s, %+.1f ps from the registers' mean" [$memory getName] \
              $master $delays [$net getName] $offset]
}

if {[info exists memory_gate_script]} { attach_memory_gates $memory_gates }

# CLK_CFG BALANCE
# The crossings between the two clocks are timed as synchronous paths, so clk_cfg must reach its registers
# when clk_core does. Buffers at the root of clk_cfg make up the difference at the slow corner.
proc insertion_gap {corner} {
    routed_estimate
    expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]}
}
set cfg_pin [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set root_location [list [$cfg_pin xCenter] [$cfg_pin yMax]]
proc add_balance_buffer {index} {
    set net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    insert_driver $::clock_delay_buffer clkbal_cfg_$index $loads $::root_location
}
set gap [insertion_gap slow]
puts [format "clk_cfg reaches its registers %.1f ps before clk_core" $gap]
set added 0
set step $gap
while {$gap > $step / 2} {
    add_balance_buffer [incr added]
    set step [expr {$gap - [set gap [insertion_gap slow]]}]
    if {$step <= 0} { error "a balance buffer on clk_cfg adds no delay" }
}
for {set index 1} {$index <= $added} {incr index} { set_dont_touch clkbal_cfg_$index }
foreach corner {slow fast} {
    puts [format "clk_cfg balance: %d buffers, clk_core %.1f ps, clk_cfg %.1f ps at %s" $added \
              [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_cfg $corner] $corner]
}

# SCAN ENABLE TREE
# Sinks of the scan enable: the scan flops and clock gates behind the buffers that earlier repairs put on
# it, clock inverters among them. Those buffers go, and the sinks are split in halves across their spread
# until each group fits one buffer; the groups' buffers are split the same way, up to a single root at the
# port.
proc enable_sinks {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $name]} {
            set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
            set inner [$output getNet]
            lappend sinks {*}[enable_sinks $inner [expr {$inverted ^ [regexp {^(CK)?INV} $name]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } elseif {$inverted} {
            error "scan enable reaches [$inst getName] inverted"
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc split_groups {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

set enable_net [port_net $scan_enable_port]
set points {}
foreach iterm [enable_sinks $enable_net 0] {
    if {[$iterm getNet] ne $enable_net} { $iterm connect $enable_net }
    lappend points [list $iterm {*}[pin_location $iterm]]
}
set sink_count [llength $points]
set level 0
while {1} {
    set groups [split_groups $points $scan_enable_fanout]
    set index 0
    set points {}
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
        set input [insert_driver $scan_enable_buffer scan_en_tree_${level}_[incr index] \
                       [lmap point $group { lindex $point 0 }] [list $x $y]]
        lappend points [list $input $x $y]
    }
    puts "scan enable level $level: [llength $groups] buffers"
    if {[llength $groups] == 1} break
    incr level
}
puts "scan enable tree: $sink_count sinks, [expr {$level + 1}] levels"

# The memories' clock gates are kept from repair once the scan enable tree has reached them.
if {[info exists memory_gate_script]} { keep_memory_gates $memory_gates }

# LEGALIZATION
global_connect
routed_estimate
check_placement -verbose

# REPORTS
report_cts
report_clock_skew
foreach corner {slow fast} {
    foreach clock {clk_core clk_cfg} {
        puts [format "%s at %s: mean arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
report_figures cts
save_stage cts

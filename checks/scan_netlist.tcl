source flow/settings.tcl
source flow/common.tcl

set failures 0
proc verdict {item ok text} {
    puts [format "%-12s %s  %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}
proc give_up {text} {
    verdict scan-chains 0 $text
    puts "SCAN NETLIST CHECK FAIL ($::failures)"
    exit 1
}

# DESIGN
# The latest stage from the stitch on, if it is not older than the stitch itself. An ECO build names its own
# stitching stage.
set stitched [expr {[info exists ::env(SCAN_STITCHED)] ? $::env(SCAN_STITCHED) : "$build_dir/scan_stitch.odb"}]
if {![file exists $stitched]} { give_up "no stitched database $stitched" }
set database ""
foreach candidate $::env(SCAN_DBS) {
    if {![file exists $candidate]} continue
    if {[file mtime $candidate] >= [file mtime $stitched]} { set database $candidate; break }
    puts "note: $candidate is older than $stitched and left out"
}
if {$database eq ""} { give_up "no stitched database among $::env(SCAN_DBS)" }
puts "note: chains of $database"
read_db $database
set block [ord::get_db_block]

# CHAIN WALK
# From a net to the scan inputs and scan outputs that it reaches through buffers and inverters, each
# with the number of inverters passed. A buffer that feeds only functional logic reaches nothing.
proc path_cell {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[regexp {^(INV|CKINV)} $name]} { return inverter }
    return ""
}
proc reached {net inverters depth} {
    if {$depth > 32} { give_up "more than 32 buffers in a row from net [$net getName]" }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $inst $inverters]
            continue
        }
        set kind [path_cell $inst]
        if {$kind eq ""} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[reached [$out getNet] [expr {$inverters + ($kind eq "inverter")}] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inverters] }
    }
    return $found
}

# Each scan flop holds SI and drives its complement on QN while scan_en is high, so every flop inverts.
set lengths {}
set parities {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "scan_in\[$chain\] is missing or unconnected" }
    set net [$port getNet]
    set length 0
    set inverters 0
    set end ""
    while {$end eq ""} {
        set targets [reached $net 0 0]
        if {[llength $targets] != 1} {
            set end "a fork to [llength $targets] ends after $length flops"
            break
        }
        lassign [lindex $targets 0] target passed
        incr inverters $passed
        if {[string match scan_out* $target]} {
            set end $target
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            set end "a loop at [$target getName]"
            break
        }
        dict set on_chain [$target getName] $chain
        incr length
        incr inverters
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "[$target getName] with QN open"
            break
        }
    }
    set ok [expr {$end eq "scan_out\[$chain\]"}]
    verdict scan-chains $ok "chain $chain: $length flops, [expr {$inverters - $length}] inverters, ends at $end"
    lappend lengths $length
    lappend parities [expr {$inverters % 2}]
}

# Spare flops (release 1.2 on) are the one exception to full scan: their scan pins are tied and they must be on
# no chain.
set scan_flops 0
set scan_on_chain 0
set spare_flops 0
set spare_on_chain 0
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $on_chain [$inst getName]]} { incr spare_on_chain }
    } else {
        incr scan_flops
        if {[dict exists $on_chain [$inst getName]]} { incr scan_on_chain }
    }
}
verdict scan-chains [expr {$scan_on_chain == $scan_flops && $scan_flops > 0 && !$spare_on_chain}] \
    "$scan_on_chain of $scan_flops scan flops on a chain, $spare_on_chain of $spare_flops spare flops"

# STITCH REPORT
# The stitch stage's own count of each chain must agree with the walk.
set stitch_log $::env(SCAN_STITCH_LOG)
set reported [dict create]
if {[file exists $stitch_log]} {
    set channel [open $stitch_log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain ([0-9]+): \S+, ([0-9]+) flops} $line -> chain count]} { dict set reported $chain $count }
    }
    close $channel
}
set disagree 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set walked [lindex $lengths $chain]
    if {![dict exists $reported $chain]} {
        verdict stitch-log 0 "chain $chain missing from $stitch_log"
        incr disagree
    } elseif {[dict get $reported $chain] != $walked} {
        verdict stitch-log 0 "chain $chain: [dict get $reported $chain] flops stitched, $walked walked"
        incr disagree
    }
}
if {!$disagree} { verdict stitch-log 1 "$scan_chains chain lengths as $stitch_log reports" }

# OUTPUTS
# The simulation takes each chain's length and inversion as plusargs.
set channel [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $channel "+chain_length_$chain=[lindex $lengths $chain]"
    puts $channel "+chain_inverts_$chain=[lindex $parities $chain]"
}
close $channel

# The kit's cell models cover RVT alone. LVT and SLVT cells have the same functions, so the simulated
# netlist names their RVT twins.
set raw $::env(SCAN_NETLIST).raw
write_verilog $raw
set channel [open $raw]
set text [read $channel]
close $channel
set text [regsub -all -line {^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)} $text {\1R\3}]
set channel [open $::env(SCAN_NETLIST) w]
puts -nonewline $channel $text
close $channel
file delete $raw

puts [expr {$failures ? "SCAN NETLIST CHECK FAIL ($failures)" : "SCAN NETLIST CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]

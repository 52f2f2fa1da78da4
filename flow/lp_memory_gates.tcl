# MEMORY CLOCK GATES
# Sourced by the tree stage. Each memory is clocked through a clock gate of its own, whose clock pin leaves
# clk_core while the trees are built. Afterwards the gate stands beside the root on the net behind the root
# buffer, where the branches of scd have their head buffer, and drives the wire to a driver at the memory.
# Buffers in front of that driver add delay for as long as every clock pin of the memory still arrives no later
# than release 1.3's, at both corners.

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Each memory's gate, its clock port and the memory's clock pins; the gates leave their clock net.
proc detach_memory_gates {} {
    set gates {}
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [macro_instances]] {
        set gate ""
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "[$inst getName] is clocked by [[$iterm getNet] getName], not through a clock gate"
            }
            if {$gate ne "" && [$driver getInst] ne $gate} { error "[$inst getName] is clocked through two gates" }
            set gate [$driver getInst]
            lappend pins $iterm
        }
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ni $pins} {
                error "[$gate getName] clocks [[$iterm getInst] getName] besides [$inst getName]"
            }
        }
        set clock [$gate findITerm CLK]
        set ports [[$clock getNet] getBTerms]
        if {[llength $ports] != 1} { error "[$gate getName] is clocked by [[$clock getNet] getName], not by a port" }
        lappend gates [list $gate [[lindex $ports 0] getName] $inst $pins]
        $clock disconnect
    }
    puts "memory clock gates off the clock net: [llength $gates]"
    return $gates
}

# Release 1.3's arrivals by pin and corner
proc memory_arrivals {} {
    set arrivals [dict create]
    set file [open $::memory_arrival_table]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 4} { error "$::memory_arrival_table: cannot read the line '$line'" }
        lassign $fields pin corner arrival
        dict set arrivals $pin $corner $arrival
    }
    close $file
    return $arrivals
}

# Worst lateness of the pins against release 1.3's arrivals less the margin, with each pin's arrival
proc branch_lateness {pins port arrivals} {
    routed_estimate
    set worst -1e30
    set times {}
    foreach iterm $pins {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        foreach corner {slow fast} {
            if {![dict exists $arrivals $pin $corner]} { error "no arrival of release 1.3 for $pin at $corner" }
            set time [pin_arrival $pin $port $corner]
            set worst [expr {max($worst, $time - [dict get $arrivals $pin $corner] + $::memory_arrival_margin)}]
            lappend times [format "%s %s %.1f (1.3: %.1f)" [[$iterm getMTerm] getName] $corner $time \
                               [dict get $arrivals $pin $corner]]
        }
    }
    list $worst $times
}

proc attach_memory_gates {gates} {
    set arrivals [memory_arrivals]
    foreach entry $gates {
        lassign $entry gate port memory pins
        set name clkbuf_memory_[string map {. _} [$memory getName]]
        set net [trunk $port]
        set root [net_driver $net]

        # GATE AT THE ROOT
        [$gate findITerm CLK] connect $net
        if {[info exists ::memory_gate_master]} {
            set master [[ord::get_db] findMaster $::memory_gate_master]
            if {$master eq "NULL" || ![$gate swapMaster $master]} { error "[$gate getName] cannot take $::memory_gate_master" }
        }
        $gate setLocation {*}[pin_location $root]
        $gate setPlacementStatus PLACED

        # DRIVER AND DELAYS
        set master [expr {[llength $pins] > 1 ? $::memory_clock_buffers(double) : $::memory_clock_buffers(single)}]
        set location [pin_location [lindex $pins 0]]
        set last [insert_driver $master $name $pins $location]
        lassign [branch_lateness $pins $port $arrivals] late times
        if {$late > 0} {
            error [format "%s: the gate and driver alone reach its clock pins %.1f ps after release 1.3 less %.1f ps: %s" \
                       [$memory getName] $late $::memory_arrival_margin [join $times ", "]]
        }
        set delays 0
        while {1} {
            set added [insert_driver $::clock_delay_buffer ${name}_delay_[expr {$delays + 1}] [list $last] $location]
            lassign [branch_lateness $pins $port $arrivals] next next_times
            if {$next > 0} {
                remove_driver $added
                break
            }
            set last $added
            set late $next
            set times $next_times
            if {[incr delays] > 12} { error "[$memory getName] takes more than 12 delay buffers" }
        }
        set_dont_touch [lmap inst [[ord::get_db_block] getInsts] {
            expr {[string match ${name}* [$inst getName]] ? [$inst getName] : [continue]}
        }]
        puts [format "%s: %s at the root, %s and %d delay buffers, %.1f ps inside release 1.3 less %.1f ps: %s" \
                  [$memory getName] [[$gate getMaster] getName] $master $delays [expr {-$late}] \
                  $::memory_arrival_margin [join $times ", "]]
    }
}

# The gates are kept from repair only after the scan enable tree, which moves their test enable pins.
proc keep_memory_gates {gates} {
    set_dont_touch [lmap entry $gates { [lindex $entry 0] getName }]
}

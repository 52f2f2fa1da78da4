source flow/settings.tcl
source flow/common.tcl
source flow/splice_common.tcl
read_physical_libraries
read_db $release_dir/final.odb

set block [ord::get_db_block]

# Source of a scan input or output: the flop or port behind the buffers and inverter pairs on the link
proc link_source {net} {
    set inverted 0
    while 1 {
        set bterms [$net getBTerms]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" && [llength $bterms]} {
            set source [list port [[lindex $bterms 0] getName]]
            break
        }
        if {$driver eq ""} { error "scan link [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::scan_flop_pattern $master]} {
            set source [list flop [$inst getName]]
            break
        }
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "scan link [$net getName] passes $master [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$inverted} { error "scan link ends inverted at [$net getName]" }
    return $source
}

# LINKS
# One line a scan flop (its master and what feeds its scan input), and one a scan output.
set file [open $build_dir/scan_links.tsv w]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master]} continue
    puts $file [join [list flop [$inst getName] $master {*}[link_source [[$inst findITerm SI] getNet]]] \t]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    puts $file [join [list port $port - {*}[link_source [[$block findBTerm $port] getNet]]] \t]
}
close $file

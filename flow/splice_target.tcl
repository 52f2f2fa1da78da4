source flow/settings.tcl
source flow/common.tcl
source flow/splice_common.tcl
read_physical_libraries
read_libraries
read_verilog $patched_netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [port_net $scan_enable_port]

# RELEASE 1.0 LINKS
set masters [dict create]
set sources [dict create]
set file [open $build_dir/scan_links.tsv]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] kind name master source_kind source
    if {$kind eq "flop"} { dict set masters $name $master }
    dict set sources $name [list $source_kind $source]
}
close $file

# SCAN SWAP
# Flops of release 1.0 take the master they have in its layout; new ones take the scan twin of their size.
set swapped 0
set new_flops {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set old_master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> edge size flavour]} continue
    set name [$inst getName]
    if {[dict exists $masters $name]} {
        set new_master [$db findMaster [dict get $masters $name]]
    } else {
        set new_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        lappend new_flops $name
    }
    if {$new_master eq "NULL"} { error "no scan twin for $name ([$old_master getName])" }
    swap_to_scan $inst $new_master $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
set gone [lmap name [dict keys $masters] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
if {[llength $gone]} { error "flops of release 1.0 missing from the patched netlist: [lrange $gone 0 9]" }

# CHAINS
# Each flop of release 1.0 keeps its link, so the chains stay as laid. A new flop reads its own output
# until the layout stage stitches it in by place.
proc source_net {source} {
    lassign $source kind name
    if {$kind eq "port"} { return [port_net $name] }
    [[[ord::get_db_block] findInst $name] findITerm QN] getNet
}

foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set input [$inst findITerm SI]
    if {[dict exists $sources $name]} {
        $input connect [source_net [dict get $sources $name]]
    } else {
        $input connect [[$inst findITerm QN] getNet]
    }
}

# The scan outputs were tied low in the netlist.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect [source_net [dict get $sources "scan_out\[$chain\]"]]
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
}

puts "scan swap: $swapped flops, [llength $new_flops] new"
set file [open $build_dir/new_flops.txt w]
puts $file [join $new_flops \n]
close $file
write_verilog $target_netlist

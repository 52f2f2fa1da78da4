source flow/settings.tcl
source flow/common.tcl
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [port_net $scan_enable_port]

# SWAP
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of its size and flavour. Both store D and drive only QN,
# so the polarity stays. Until the chains are stitched, each flop's scan input reads its own output.
set swapped 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set old_master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> edge size flavour]} continue
    set new_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$new_master eq "NULL"} { error "no scan twin for [$old_master getName]" }
    set scan [swap_to_scan $inst $new_master $scan_enable]
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

# CHECK
# No flop left without scan
set left [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![regexp $scan_flop_pattern [$master getName]] && ![string match ICG* [$master getName]]
          ? "[$inst getName] ([$master getName])" : [continue]}
}]
if {[llength $left]} { error "registers without a scan twin: [lrange $left 0 9]" }
puts "scan swap: $swapped flops"

report_figures scan_swap
save_stage scan_swap

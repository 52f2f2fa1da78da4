source flow/settings.tcl
source flow/common.tcl

# NETLIST FOR THE EQUIVALENCE CHECK
# The scan outputs exist in the RTL only as constants, so they leave the compared netlist; physical cells
# without logic leave it too.
read_libraries
read_db $::build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(EQUIV_NETLIST)

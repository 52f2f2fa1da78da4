source flow/settings.tcl
source flow/common.tcl
open_stage scan_stitch

# REPAIR
# Setup is repaired on ideal clocks, so that the tree stage starts from paths that meet the period.
estimate_parasitics -placement
buffer_ports

# A level can hold the nets between its functional ports and their buffers, so that no repair removes a port's
# buffer. In run D5 the setup repair below took the buffer of m_axis_rec_tready out and left the port on logic.
# Scan ports stay free, since the tree stage builds the scan enable's tree from its port net.
if {[info exists hold_port_nets] && $hold_port_nets} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {![string match scan_* [get_name $port]]} { set_dont_touch [get_nets [get_name $port]] }
    }
}
repair_design
repair_tie_fanout
detailed_placement
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement -random_seed $placement_seed
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
estimate_parasitics -placement
report_figures detail_place
report_wns
report_tns
report_checks -group_path_count 10 -format end
save_stage detail_place

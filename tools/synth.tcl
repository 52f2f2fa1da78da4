set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit (ps), so the memories' (ns) come last. gatesyn weighs leakage
# against speed across the three flavours; the share of each is reported at the end.
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}
foreach memory {fakeram7_128x64 fakeram7_256x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$memory.lib
}

# CELL CHOICE
# Flops with a Q pin, an asynchronous set or reset, or a scan mux have no place before the scan swap,
# which turns each DFFHQN or DFFLQN into its scan twin. The fractional sizes crowd the pins.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates that the RTL instantiates stay as written, an always enabled one too. The filter warns
# (SDC-002) that registers have no cell yet, which does not touch the gates.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
synthesize
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Share of each threshold flavour among the standard cells; SLVT may hold at most 28% of them.
set counts [dict create L 0 R 0 SL 0]
set report [open $reports/synth_cells.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
        dict incr counts $flavour $count
    }
}
close $report
set cells 0
dict for {flavour count} $counts { incr cells $count }
set share [open $reports/synth_flavours.txt w]
dict for {flavour count} $counts {
    puts $share [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $share
if {[dict get $counts SL] > 0.28 * $cells} { error "SLVT cells exceed 28% of the standard cells" }

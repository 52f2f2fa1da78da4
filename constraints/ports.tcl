# BOUNDARY
# Driver and load are the specification's values, on every input (the clocks too) and every output.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# PIXEL STREAM
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set_input_delay {*}$core_clock -max 337 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs

# RECORDS
set record_outputs [get_ports {m_axis_rec_tdata[*] m_axis_rec_tvalid m_axis_rec_tlast}]
set_output_delay {*}$core_clock -max 463 $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs
set_input_delay {*}$core_clock -max 463 [get_ports m_axis_rec_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_rec_tready]

# AXI4-LITE
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg_clock -max 842 $axil_inputs
set_input_delay {*}$cfg_clock -min 0 $axil_inputs
set_output_delay {*}$cfg_clock -max 842 $axil_outputs
set_output_delay {*}$cfg_clock -min 0 $axil_outputs

# RESETS
# Both resets are synchronous inputs on their own clock, so each takes the budget of the interface on that clock.
set_input_delay {*}$core_clock -max 337 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock -max 842 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0 [get_ports rst_cfg_n]

# SCAN
# The tester drives and samples the scan ports with 30% of the period each way, which at 10 ns leaves
# 7 ns for the scan enable's buffer tree and the wires between a chain's end flops and the south edge.
# Chain 7 holds the clk_cfg flops and is timed on that clock. In functional mode scan_out still carries
# its last flop, so it keeps the same share of the period instead of an exception, and scan_en keeps
# its delay for the layout flow, which leaves it free to repair hold on the shift paths.
set core_scan_budget [expr {0.3 * $core_period}]
set cfg_scan_budget [expr {0.3 * $cfg_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max $cfg_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max $cfg_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[7]}]

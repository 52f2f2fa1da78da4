# MODES
[[mode]]
name = "func"
sdc = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# PORTS
# Driver and load are the specification's boundary conditions for every port.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The resets are synchronous inputs on their own clocks and take the budget of the interface on that clock.
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.337]

[[timing.port]]
name = ["rst_cfg_n"]
modes = ["func"]
input_ns = [0.0, 0.842]

# The tester drives and samples the scan ports with 30% of the period each way.
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = ["s_axis_pix_*", "rst_core_n"]
modes = ["shift"]
input_ns = [0.0, 0.337]

[[timing.port]]
name = ["m_axis_rec_*"]
modes = ["shift"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.463]

[[timing.port]]
name = ["s_axil_*", "rst_cfg_n"]
modes = ["shift"]
input_ns = [0.0, 0.842]
output_ns = [0.0, 0.842]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axis_pix_tdata[10]", "s_axis_pix_tdata[11]", "s_axis_pix_tdata[12]", "s_axis_pix_tdata[13]", "s_axis_pix_tdata[14]", "s_axis_pix_tdata[15]"]
reason = "luma is 10 bits in the low bits of the 16-bit TDATA; the interface specification says bits 15:10 are ignored"

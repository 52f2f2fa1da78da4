kind = "block"
kit = "asap7"
# The 128-lane derivative: about 58,600 placed cells estimated from the 64-lane units (strips 40 to 56 pixels,
# lanes, adder trees and running minimum doubled); the ceiling is twice that.
cells = 117200
related_clocks = [["clk_core", "clk_cfg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram_256x64 = 0.8
macro_mw.fakeram7_128x64 = 0.5
macro_mw.fakeregfile_128x64 = 0.5

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.6834
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# PORT BUDGETS
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.337]

[[timing.port]]
name = ["m_axis_rec_*"]
modes = ["func"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.463]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.842]
output_ns = [0.0, 0.842]

# THROUGHPUT
[[goal]]
figure = "bench_analysis_cycles"
max = 396000

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_candidates_per_cycle"
min = 0.95

# OUTLINE
# The die that the specification's 56% utilization gives to the derivative at its RTL freeze (221.78 x 172.80 um).
[[goal]]
figure = "die_area_um2"
max = 38330

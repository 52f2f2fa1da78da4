# Written by make l128-outline from the synthesis of scd_l128: the core that its netlist needs at 56%
# utilization, inside a margin of 2.16 um. The floorplan takes it as the frozen outline.
# 49798 cells, 8183 um2 synthesized; allowances: scan 1063, hold 502, clock tree 116, spares 164 um2;
# taps 200 um2, macros 10285 um2.
set frozen_die {221.778 172.800}
set frozen_core {2.160 2.160 219.618 170.640}

=================
R1: first route
=================

The first run through clock trees, routing and GDS met setup and hold at every corner, but the decks and the
clocks check found three faults on the way.

Clock port skew
===============

Sign-off's clocks check first failed with a port skew of 59.5 ps, 38 of 1,133 port registers beyond the limit.
The clock buffers of all eight memories hung on one tree net, which made about 370 registers 50 to 60 ps late.
Each memory now has its own branch from the trunk, matched in delay. Port skew then read 11.7 ps at SS against a
limit of 42.1 ps.

Parasitics
==========

557 nets were named like the buffers that drive them, and sign-off's timer annotated none of them, which hid a
35 ps error on clk_cfg. The nets were renamed. The clock stage also balances clk_cfg against clk_core on
global-route estimates now: 20 ps apart on placement estimates, within 7 ps at sign-off.

Power grid DRC
==============

The decks failed on the stacked vias of the power grid::

    drc fail: rule/M6.W.2 (112), rule/M7.W.2 (125), rule/V6.S.1-2-3 (1,384)

The grid generator had widened the cuts of the M6 to M9 stacks itself. The stacks now use at most five rows or
columns of cuts and no wide V6 cuts. In R2 drc passes on the checked windows (72 of 360) and lvs passes.

=====================  ============  ============
figure                 R1            R2
=====================  ============  ============
setup slack, SS        +30.3 ps      +36.5 ps
hold slack, FF         +7.4 ps       +7.3 ps
port skew, SS          11.7 ps       15.3 ps
DRC markers            1,621         0
cell area              7,706.9 um2   7,619.2 um2
utilization            56.4%         56.1%
=====================  ============  ============

The grid change cuts each stack from 14 cuts to 5. Its effect on the static drop is not yet measured; see
s1_signoff.rst.

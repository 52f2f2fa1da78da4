=====================================
P1: first synthesis and placement
=====================================

The whole RTL was synthesized at SS with LANES = 64 and placed at the required clock of 841.7 ps, with scan
flip-flops, clock gates, 5% OCV and the specification's uncertainty.

Cell count
==========

The flow's synthesis gives 38,156 cells (38,143 logic cells) and 11,221 registers. The units, synthesized alone
with the same libraries:

=================  ======  =========
unit               cells   registers
=================  ======  =========
search_engine      24,238  7,569
frame_ctrl         3,550   1,038
downscaler         2,378   865
hist_engine        2,289   438
gop_restructurer   1,877   458
classifier         1,197   327
cfg_regs           1,157   246
pix_in             847     272
=================  ======  =========

Within the search engine the strips take 12,405 cells, the window loader 4,331, the lanes and adder tree 3,749,
the weight unit 2,719 and the running minimum 722.

Choice of LANES
===============

Placed and routed (R2), the block has 45,117 cells, 9.8% under the planned 50,000. At 128 lanes (R = 24, two
candidates a cycle) the strips widen from 40 to 56 pixels and the lanes, adder tree and running minimum double,
which adds about 11,400 cells at synthesis. With the 1.18 growth from synthesis to routing that is about 58,600
routed cells, 17% over. 32 lanes would take the design further under. LANES therefore stays at 64, with R = 16.
The 128-lane figure is an estimate from the unit breakdown above; no 128-lane RTL was built.

Placed timing
=============

At global placement the worst setup slack was -65.0 ps with ideal clocks; after repair at detailed placement it
was 0 (met). The first routed run (R1) then met setup by 30.3 ps at sign-off. The one-cycle loops, timed on R2
with the sign-off parasitics at SS:

=====================================  =========================================  ========
loop                                   worst path                                 slack
=====================================  =========================================  ========
histogram bypass (new count fed back)  u_hist.wr_word[0] to u_hist.wr_word[21]    +243.3 ps
running minimum (key compare, select)  u_search.u_best.best_dist[3] to best_sad[10]  +69.5 ps
record TREADY to the output register   m_axis_rec_tready to m_axis_rec_tdata[31]  +82.5 ps
=====================================  =========================================  ========

The worst paths at sign-off (S1) are the SAD lanes, strip to pair sum (+36.5 ps), the weight unit's comparison
(+42.0 ps) and the histogram difference's accumulator (+44.4 ps). SLVT is 4.3% of the synthesized cells and 6.0%
of the routed ones.

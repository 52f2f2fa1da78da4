=====================================================
E2: spare-cell groups in the routed layout of 1.1
=====================================================

Release 1.2 is release 1.1 with 55 spare-cell groups laid into its free rows, for metal-only fixes later. The
plan is in the specification (Floorplan, Spare cells), and rows 32 to 38 of the design review hold the review of
a first layout with 41 groups, which changed the tie levels, the lattice and the fix plan before this run.
``make spares`` runs three stages on build/spares, each with a content stamp:

===================  ========================================================================================
step                 what it does
===================  ========================================================================================
estimate             the groups placed on a scratch copy of the 1.1 final database, nothing routed or saved
spares               the groups on the 1.1 final database, tie nets routed, refilled
final, GDS           the final stage and the GDS merge of release 1.0, unchanged
===================  ========================================================================================

Estimate
========

build/spares/estimate.txt::

    spare groups: 55 (29 control, 26 data path), 16 cells each
    cells to add: 880, 113.1 um2, 1.93% of 45612 placed cells
    utilization: 56.33% before, 56.68% after
    SLVT share: 5.98% before, 5.87% after

The first layout, with the majority rule for control points and points on memories dropped, had 41 groups (656
cells, 1.44%). Moving points off the memories to the nearest row within half a pitch and counting a point as
control at a quarter of control registers brought 14 groups more. A snap radius of one pitch would have given 64
groups, 2.25%, over the budget, and was not taken.

The procedures that place the groups read only rows, keep-outs, cells and registers, so they serve a placed
database too: the same estimate on release 1.0's detailed placement (build/flow/detail_place.odb, before the
clock trees) gave 55 groups, 880 cells, 2.16% of its 40,709 cells.

Stage
=====

The stage starts from build/splice/final.odb. It locks the 45,612 cells of release 1.1, places each cell of a
group on the free site nearest its lattice point (fillers under it go), ties every input at the group table's
level, routes the 110 tie nets incrementally, refills the rows and checks them. It took about 10 s at eight
threads, and the final stage about a minute.

::

    placed and routed the spares: overflow 0.0 edges 0 violations 0 setup 10.88671875 hold 8.333328247070312 tns 0.0
    router violations: 0, wiring faults: 0
    cells: 880 added, 0 removed, 0 resized, 0 moved

``make spares-report`` compares the final DEFs of releases 1.1 and 1.2::

    cells: 880 added, 0 removed, 0 resized, 0 moved, of 45620 in the start layout
    nets: 143 rerouted (110 new, 33 with other wiring), 0 gone, of 48392 in the start layout

The 33 nets with other wiring are neighbours whose wires the router moved to make room for the tie nets: 29
signal nets, two scan-enable nets, the output s_axil_rdata[13] and one leaf of a gated clock
(clknet_leaf_10__12310_). The flow's timer reads the same setup and hold as for release 1.1 after the change.

==================================  =============  =============
figure                              release 1.1    release 1.2
==================================  =============  =============
placed cells                        45,612         46,492
cells added / removed               -              880 / 0
cells resized / moved               -              0 / 0
utilization                         56.3%          56.7%
SLVT share (estimate)               5.98%          5.87%
setup at SS, the flow's timer       +10.9 ps       +10.9 ps
hold at FF, the flow's timer        +8.3 ps        +8.3 ps
clk_core insertion at SS, mean      303.0 ps       303.0 ps
clk_cfg insertion at SS, mean       309.3 ps       309.3 ps
==================================  =============  =============

Reach
=====

build/spares/reports/spare_reach.txt, the largest distance in um from a register of each unit to the nearest
spare of each kind (origin to origin, Manhattan)::

    unit      registers    sdf   inv   buf nand2  nor2 aoi21 oai21  ao22  ao32 oa332  xor2
    u_cfg           264   14.1  13.2  14.1  14.5  13.2  14.1  14.3  14.1  14.2  14.3  14.4
    u_class         329   13.8  14.1  13.6  14.2  14.3  14.5  15.0  14.1  14.6  14.0  14.0
    u_ctrl         1101   35.3  35.3  36.1  36.3  35.3  36.4  36.6  34.9  35.5  36.6  35.5
    u_ds            867   37.6  38.3  38.2  38.1  38.9  39.0  37.9  38.3  38.3  39.7  39.5
    u_gop           459   14.1  14.2  14.2  14.1  14.5  13.8  14.1  14.1  13.9  15.7  13.7
    u_hist          440   36.7  37.2  38.1  37.8  37.3  38.4  38.0  36.9  38.0  38.6  37.9
    u_pix           274   26.1  26.0  26.6  26.7  26.4  26.6  26.3  26.1  26.6  25.4  25.8
    u_search       7574   34.6  34.1  34.7  34.8  34.7  34.7  34.8  34.5  33.6  35.4  35.3

The largest distances of u_ctrl, u_ds, u_hist and u_search fall on registers at x = 74 to 78 um, y = 108 to 142 um,
at the east edge of the thumbnail memories (u_ctrl.q_p[16] at (74.5, 141.2), u_ds.t2_addr[0] at (74.5, 108.8)).

build/spares/reports/spare_clocks.txt lists for each of the 110 spare flops the nearest register on every clock and
gate. By the clock of their nearest register: 21 ungated clk_core, 16 clk_cfg, 28 the search engine's gate, 24 the
record store's gate, 11 the box sums' gate and 10 the histogram gate.

First metal-only fix
====================

``make spares-fix-plan`` (build/spares/reports/fix_plan.txt) finds where the core reset enters the start match,
makes the planned edit in memory and times it. The reset enters at one pin (remap3434/B, on net889), the AO22
nearest the self-clear is spare_c09_ao22_0, 4.3 um away, and the edit is eight cuts and joins and two new nets,
listed in the specification. Setup at SS with placement parasitics, before and after:

====================================  ==========  ==========
endpoint                              before      after
====================================  ==========  ==========
u_ctrl.queue_forced[1] (worst mark)   -36.2 ps    +108.0 ps
u_ctrl.open_forced                    -24.3 ps    +54.9 ps
u_ctrl.key_clear_count                -17.5 ps    +62.5 ps
u_ctrl.clear_first                    +20.5 ps    +101.0 ps
====================================  ==========  ==========

Placement parasitics read these paths 47 ps worse than the routed ones. With the routed parasitics and the
match's reset arc disabled, the core clock's worst path is u_search.u_best.mv_sum_y[15] at +31.1 ps (+10.9 ps
with it). Hold at FF on the same registers is +47.3 ps or more, before and after. Not done: the edit is not laid
out, routed or proved equal to the fixed RTL here.

Picture
=======

runs/scd_spares.png (``make spares-picture``) shows the 55 groups in their frames over the 1.1 layout: the 15 um
lattice in the north-east and east, where the control units are, and the 30 um lattice elsewhere, with the groups
moved off the memories beside the histogram register files and on both sides of thumbnail 2.

=====================================
E3: the first metal-only change (1.3)
=====================================

``make meco`` made release 1.3 on the final database of release 1.2 (E2): the core reset out of the start match,
with spare_c09_ao22_0 and spare_c09_inv_0 (specification, Floorplan, First metal-only change). The stage found the
cuts and joins by query, cut the old wiring back on the plan's layers, routed the changed nets in a scratch layout
with every other net held, and laid their new wiring into the 1.2 database. It took three minutes at eight threads.

Estimate
========

``make meco-estimate``, before any routing::

    cut eco8396/A from net3312; join it to net2081 (nearest pin _64662_/B1, 3.6 um)
    cut spare_c09_ao22_0/A1 from spare_c09_high; join it to eco_net7956 (nearest pin eco8171/Y, 13.0 um)
    cut spare_c09_ao22_0/A2 from spare_c09_high; join it to net831 (nearest pin _43151_/B2, 5.4 um)
    joins: 8, 52.5 um of reach in all
    plan's layers: M1 V1 M2 V2 M3 V3 M4; route on M2-M4
    cut away by layer: M2 0.3 um, M3 1.3 um, V1 7, V2 6, V3 3

Nine nets change: the two new ones (fix_hit_live, fix_hit_live_n), three that gain a pin (net2081, net831 and
eco_net7956, which also loses three) and four that only lose pins (net3312, eco_net7955 and the group's two tie
nets). The cut leaves stubs of 13, 14 and 22 pieces on eco_net7955, net3312 and eco_net7956, above M4.

Result
======

The scratch route held 48,372 nets and ended with 0 violations in 5 seconds. What the splice laid in
(build/meco/splice.txt)::

    fix_hit_live: 36 pieces added (M2 1.3 um, M3 17.1 um, M4 6.0 um, V1 4, V2 6, V3 8)
    net831: 6 pieces added (M3 0.4 um, M4 4.4 um, V1 1, V2 1, V3 1)
    added by layer: M2 2.2 um, M3 28.4 um, M4 10.5 um, V1 9, V2 11, V3 11

On the 1.3 database the router's checker found 31 markers, all dead ends and one overlap on the three stubs, and no
other. ``make meco-report``::

    cells: 0 added, 0 removed, 0 resized, 0 moved, of 46500 in the start layout
    nets: 9 rerouted (2 new, 7 with other wiring), 0 gone, of 48502 in the start layout

The GDS against release 1.2's, layer by layer (``make check-meco-layers``)::

    20/0    M2 drawing         changed    added 7 polygons 0.041 um2, removed 7 polygons 0.006 um2
    21/0    V1 drawing         changed    added 5 polygons 0.002 um2, removed 3 polygons 0.001 um2
    25/0    V2 drawing         changed    added 10 polygons 0.003 um2, removed 5 polygons 0.002 um2
    30/0    M3 drawing         changed    added 11 polygons 0.441 um2, removed 4 polygons 0.023 um2
    35/0    V3 drawing         changed    added 11 polygons 0.005 um2, removed 3 polygons 0.001 um2
    40/0    M4 drawing         changed    added 6 polygons 0.258 um2, removed 2 polygons 0.000 um2
    gds layers   pass  6 of 42 layers changed, 0 outside the allowed layers

M1 keeps its shapes: each new V1's enclosure lies inside a pin.

Timing
======

The flow's timer on the routed and extracted databases of 1.2 and 1.3 (``make meco-timing``):

======================  ===============  ===============  ===============  ===============
register                setup at SS 1.2  setup at SS 1.3  hold at FF 1.2   hold at FF 1.3
======================  ===============  ===============  ===============  ===============
queue_forced[1]         +10.9 ps         +145.9 ps        +50.3 ps         +50.3 ps
open_forced             +23.0 ps         +89.6 ps         +55.6 ps         +55.6 ps
key_clear_count         +31.6 ps         +98.7 ps         +47.0 ps         +47.0 ps
clear_first             +68.7 ps         +136.3 ps        +60.7 ps         +86.6 ps
======================  ===============  ===============  ===============  ===============

The worst setup path of clk_core is now u_search.u_best.mv_sum_y[15] at +31.1 ps by this timer, the plan's +31.1 ps.
Sign-off's timer puts u_search.u_sad.pair_sum[232] first at +36.5 ps (S16), release 1.0's worst path and figure,
and reads mv_sum_y[15] with more slack than the flow's timer does. Hold at FF is +8.3 ps by this timer, as in 1.2.

How the stage came to be
========================

- Cutting each moved pin's branch back to the junction changed M1 to M7 and V1 to V6, since the branches of
  net3312 and eco_net7956 climb to M7 and M6. The cut now stops at the plan's layers and leaves the rest as a stub.
- With the cut stopped below V3, a stub ended in the bare M3 enclosure of its VIA34, and the scratch route found two
  min-area markers there. A piece that a held via stands on now stays.
- Routed on M2 and M3 alone, the join to net831 still tapped that net's M4 trunk through a new V3 via. Routing the
  join to net831's nearest pin instead, with the net's wires held, left 151 markers in the scratch layout, most of
  them the holding method's own. The plan took M4 and V3 instead.
- A first version read the spliced DEF into a new database. Its objects came in another order, so the LEF listed
  the supply pins first and the constraints named another reference register. The stage now lays the new wiring
  into release 1.2's database, and the LEF is that of release 1.0 byte for byte.

The picture runs/scd_meco.png (``make meco-picture``) shows the region: cells of release 1.2 in grey, the two spares
framed, the cut wiring red, the stubs orange and the new wiring by layer.

================================================
S15 and S16: the whole sign-off of release 1.3
================================================

S15: the first run
==================

``signoff run signoff/scd_meco.toml -j 8`` on the layout of run E3, with its bench, took 53 minutes while the
project's own checks ran beside it. 29 checks passed. Two failed:

- frozen: the table named the plan's layers, M1 to M4 and V1 to V3, under ``layers``, which sign-off holds
  unchanged, so it reported the new and removed vias of the change on each of them::

      fail layer/M1: 7 changes: eco_net7956 (VIA12 new at 158.409 138.357), fix_hit_live (VIA12 new at ...
      fail layer/V3: 6 changes: eco_net7955 (VIA34 gone from 157.725 135.948), eco_net7956 (VIA34 gone ...

  The table now names the layers above the plan's, M5 to M9 and V4 to V8, which must stay as release 1.2 drew
  them. The other seven items (ports, pins, pin order, outline, placement, base layers, clock tree) passed.
- record: runs/signoff.csv had no row for scd_meco yet.

Sign-off's timer put the worst setup path of clk_core on release 1.0's path, from u_search.u_strips.working[1945]
into u_search.u_sad.pair_sum[232], at +36.5 ps::

    Startpoint: u_search.u_strips.working[1945]$_DFF_P_
    Endpoint: u_search.u_sad.pair_sum[232]$_DFF_P_
                                            0.0365   slack (MET)

S16: recorded
=============

``signoff run signoff/scd_meco.toml -j 8 --record`` on the same layout, rebuilt from the stage after the review's
change to the join measure (the DEF's wiring is the same, only the order of two nets' pins in their statements
differs), with the corrected table.

It took 41 minutes and ended in SIGNOFF PASS::

    PASS  rebuilt, lock, size, structure, placement, design, parasitics, electrical, equiv, slack, corners,
          frozen (17 of 17), grid, crossings, coverage, lvs, exceptions, constrained, clocks, sdc, routing, rtl,
          bench, power, macros, drc, ir, gatesim, mutants, goals (9 of 9)
    N/A   antenna (the kit has no antenna rules), levels, faults, record (17 figures written, not compared)
    SIGNOFF PASS scd_meco: 30 passed; not applicable: antenna, levels, faults, record

The stubs that the cut leaves passed routing (no open, no short, no marker of the router's checker as sign-off runs
it) and the DRC deck. The equivalence check proved the edited netlist against the fixed RTL's synthesis. The rtl
check left 52 of 35,471 compare points, the window loader's products, to random simulation, as in every release.

Figures
=======

=========================  ===================  ===================
figure                     release 1.3 (S16)    release 1.2 (S13)
=========================  ===================  ===================
setup slack at SS          +36.5 ps             +11.7 ps
worst setup path           pair_sum[232]        queue_forced[1]
                           (search engine)      (from rst_core_n)
hold slack at FF           +8.1 ps              +8.1 ps
placed cells               46,492               46,492
utilization                56.7%                56.7%
SLVT share (own check)     5.87%                5.87%
power at SS, workload      55.0 mW              55.0 mW
leakage at SS              1.334 mW             1.334 mW
static IR drop             1.89%                1.89%
coverage, lines/branches   99.9% / 98.8%        99.9% / 98.8%
cells added, removed       0, 0                 880, 0
cells moved, resized       0, 0                 0, 0
nets rerouted              9                    143
GDS layers changed         6 of 42: V1, M2,     22 of 42: base layers,
                           V2, M3, V3, M4       M1 to M5, V0 to V4
=========================  ===================  ===================

The margins by class on S16 (``make checks-meco``) put the record port's setup at +82.5 ps and the AXI4-Lite hold
at +8.1 ps (+81.0 and +8.1 ps in release 1.2, S13). The core reset's worst path now ends at
u_ctrl.cnt_candidates[30], +56.3 ps at SS, in the class of other paths. The layer counts compare each release's
GDS with its predecessor's (flow/gds_layers.py: for release 1.3 in ``make check-meco-layers``, for release 1.2 by
hand on the builds of E1 and E2).

Power and drop are estimates, as the release notes say.

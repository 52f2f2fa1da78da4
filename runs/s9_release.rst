======================================================
S9 and S10: releases 1.0 and 1.1 from a clean checkout
======================================================

A fresh clone of commit 6cf7823, with an empty build folder behind its build/ link, ran ``make signoff
SIGNOFF_JOBS=8`` (S9): release 1.0 from synthesis to its views, its sign-off and its own checks, then release 1.1
from the patched sources through the ECO on the new 1.0 database to its views, its sign-off, its bench and its own
checks. ``signoff run signoff/scd_splice.toml --release -j 8`` then ran on that build (S10). There is no pending
list: the locked one allows any row for the change, and none was needed.

S9: make signoff
================

The final DEFs and GDS of both releases are byte for byte those of the development builds (R2 for 1.0, E1 for
1.1), and the estimate before the ECO again gave 391 cells to add and 69 to remove.

Release 1.0::

    PASS  lock, rebuilt, size, structure, design, placement, equiv, parasitics, electrical, slack, corners, grid,
          crossings, lvs, exceptions, constrained, clocks, sdc, routing, rtl, macros, coverage, bench, power,
          drc, gatesim, mutants, ir, goals, record
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults

Its own checks passed 21 of 21 with their bad inputs, the floorplan check passed on the final database, and its
bad inputs and the outline's failed as they should.

Release 1.1::

    PASS  rebuilt, lock, size, structure, placement, design, equiv, bench, parasitics, electrical, slack, corners,
          grid, frozen, coverage, crossings, lvs, exceptions, constrained, clocks, sdc, rtl, routing, power,
          macros, drc, ir, gatesim, mutants, goals, record
    N/A   antenna, levels, faults
    SIGNOFF PASS scd_splice: 31 passed; not applicable: antenna, levels, faults

The record check held release 1.1's figures to those of S8 in runs/signoff.csv, and release 1.0's to those of S5.
The bench of release 1.1 passed its 24 runs (the twelve of the sign-off list and each splice case alone), and
``make checks-splice`` passed 12 of 12 on the ECO layout: SLVT share, four-state reset on the patched RTL,
scan shift through all eight chains, the abstract, the GDS, the timing models, the constraint views, margins by
class, the clock report, the floorplan check, and the 25 mutants of the splice logic with the bad case of that
check.

S10: the release bars
=====================

``signoff run signoff/scd_splice.toml --release -j 8`` took 31 minutes, and its report says release true::

    PASS  rebuilt, lock, size, structure, placement, design, equiv, bench, parasitics, electrical, slack,
          corners, grid, frozen, coverage, crossings, lvs, exceptions, constrained, clocks, sdc, rtl, routing,
          power, macros, drc, ir, gatesim, mutants, goals, record
    N/A   antenna, levels, faults
    SIGNOFF PASS scd_splice: 31 passed; not applicable: antenna, levels, faults

Its figures are those of S9.

Figures
=======

=========================  ==========================  ===================================
figure                     release 1.0                 release 1.1
=========================  ==========================  ===================================
setup slack at SS          +36.5 ps                    +12.3 ps
hold slack at FF           +7.3 ps                     +8.1 ps
placed cells               45,117                      45,612
SLVT share, own check      6.05%                       5.98%
static IR drop             1.89%                       1.89%
power at SS, workload      54.8 mW                     55.0 mW
coverage                   99.9% lines, 98.6% branch   99.9% lines, 98.8% branches
mutants                    30 of 30, 18 of 20          30 of 30, 18 of 20
ECO                        -                           574 added, 79 removed, 0 resized, 0 moved
nets rerouted              -                           1,369
=========================  ==========================  ===================================

Notes of both runs, as they stand: DRC on 72 of 360 windows; the rtl check's compare points of the window
loader's weight products (51 of 35,471 in release 1.1) on random cycles; equivalence with scan_en at 0 and the scan
outputs left out; the memories as black boxes and no LVS deck; power and drop on typical-only memory views; and
the mutant survivors 95 and 98 (94 and 97 in release 1.0), which run M2 proves equal to the RTL.

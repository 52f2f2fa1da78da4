===============================================================
S13 and S14: releases 1.0, 1.1 and 1.2 from a clean checkout
===============================================================

A fresh clone of commit d6eec14, with an empty build folder behind its build/ link, ran ``make signoff
SIGNOFF_JOBS=8`` (S13): release 1.0 from synthesis to its views, its sign-off and its own checks; release 1.1 from
the patched sources through the ECO to its views, its sign-off, its bench and its own checks; and release 1.2
through the spare stage on the new 1.1 database to its views, its sign-off and its own checks. It took 125 minutes
and exited 0. ``signoff run signoff/scd_spares.toml --release -j 8`` then ran on that build (S14). There is no
pending list.

S13: make signoff
=================

The final DEFs and GDS of all three releases are byte for byte those of the development builds (R2 for 1.0, E1 for
1.1, E2 for 1.2), and the spare estimate again gave 55 groups and 880 cells.

::

    SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS scd_splice: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scd_spares: 31 passed; not applicable: antenna, levels, faults

The record check held each release's figures to runs/signoff.csv: S5 for 1.0, S8 for 1.1 and S12 for 1.2. The
project's own checks passed on every layout:

- release 1.0: 21 of 21 with their bad inputs, the floorplan check on the final database, and the failing cases
  of the floorplan and the outline;
- release 1.1: the 24 bench runs of the patched sources, and 12 of 12 on the ECO layout, with the 26 mutants of
  the splice logic all caught;
- release 1.2: 14 of 14 on the spare layout: SLVT share, four-state reset on the patched RTL and on the laid-out
  netlist with its bad case, scan shift through all eight chains, the abstract, the GDS, the timing models, the
  constraint views, margins by class, the clock report, the floorplan check, and the spare ties with their bad
  layout.

S14: the release bars
=====================

``signoff run signoff/scd_spares.toml --release -j 8`` took 32 minutes, and its report says release true::

    PASS  rebuilt, lock, size, structure, placement, design, grid, equiv, parasitics, electrical, slack, corners,
          crossings, frozen, coverage, lvs, bench, exceptions, constrained, clocks, sdc, rtl, routing, power,
          macros, drc, ir, gatesim, mutants, goals, record
    N/A   antenna, levels, faults
    SIGNOFF PASS scd_spares: 31 passed; not applicable: antenna, levels, faults

Its figures are those of S12 and S13: setup +11.7 ps, hold +8.1 ps, 55.011 mW, 880 cells added.

Figures
=======

=========================  ===================  ===================  ===================
figure                     release 1.0          release 1.1          release 1.2
=========================  ===================  ===================  ===================
setup slack at SS          +36.5 ps             +12.3 ps             +11.7 ps
hold slack at FF           +7.3 ps              +8.1 ps              +8.1 ps
placed cells               45,117               45,612               46,492
utilization                56.1%                56.3%                56.7%
power at SS, workload      54.8 mW              55.0 mW              55.0 mW
leakage at SS              1.325 mW             1.325 mW             1.334 mW
static IR drop             1.89%                1.89%                1.89%
coverage, lines/branches   99.9% / 98.6%        99.9% / 98.8%        99.9% / 98.8%
=========================  ===================  ===================  ===================

Power and drop are estimates, as the release notes say.

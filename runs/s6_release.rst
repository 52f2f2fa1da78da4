============================================
S6 and S7: release 1.0 from a clean checkout
============================================

A fresh clone of commit ef61bde, with an empty build folder behind its build/ link, ran ``make signoff`` (S6) and
then ``signoff run signoff/scd.toml --release`` (S7), the release bars, under which nothing may be open. The pending list
was empty: its one row of the project's own, on the locked plan of 100,000 cells, named no open item and moved to
the README's notes.

S6: make signoff
================

Synthesis through the GDS and the views took 4 minutes at 8 threads. The final DEF and GDS are again byte
for byte those of R2. The sign-off command, at 4 jobs, took 70 minutes::

    PASS  lock, rebuilt, size, structure, design, lvs, crossings, grid, equiv, placement, electrical, parasitics,
          slack, corners, rtl, exceptions, constrained, clocks, sdc, power, routing, coverage, macros, bench,
          ir, gatesim, drc, mutants, goals, record
    N/A   frozen, antenna (the kit has no antenna rules), levels, faults
    SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held the main figures to runs/signoff.csv (S5) and the rebuilt check the five committed views to
the ones just built. The project's own checks of that commit then passed, 19 of 19 with their bad inputs (the
survivor proofs came in a later commit, and M2 records them), the floorplan check passed on the final database,
and its two bad inputs and the outline's failed as they should.

S7: the release bars
====================

``signoff run signoff/scd.toml --release -j 8`` took 37 minutes, and its report says release true::

    PASS  lock, rebuilt, size, structure, design, placement, electrical, parasitics, corners, slack, grid, lvs,
          equiv, coverage, crossings, rtl, exceptions, constrained, clocks, sdc, routing, bench, macros, power,
          drc, gatesim, mutants, ir, goals, record
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults

Its notes say what it left out or estimated, and we list them here as they stand:

- DRC ran on 72 of the die's 360 windows, drawn by a seed.
- Equivalence is not a full proof: 52 of 35,222 compare points (products of the window loader's weight multiply)
  rest on 20,000 random cycles, and only with scan_en at 0, with the scan outputs not compared.
- The memories have no layout and no LVS deck exists for ASAP7: LVS traced the GDS's metal and vias to the cells'
  pins and took the memories as their LEF pins.
- Paths through the memories, their power and the static drop rest on typical-only views, so they are estimates.
- The mutant check lists survivors 94 and 97, which M2 proves equal to the RTL.
- Mode shift was not searched for crossings, since it only shifts the chains.

Figures
=======

==========================  ==========================
figure                      S6
==========================  ==========================
setup slack, func, SS       +36.5 ps
hold slack, func, FF        +7.3 ps
hold slack, func, SS        +19.9 ps
setup slack, shift, SS      +6.53 ns
die area                    33,704.3 um2 (goal at most 33,710)
utilization                 56.1%
placed cells                45,117
power at SS                 54.8 mW (estimate)
static IR drop              1.89% (11.9 mV)
coverage                    99.9% lines, 98.6% branches
mutants                     30 of 30, 18 of 20
==========================  ==========================

Both runs used the same clone and build. The release run, with an output folder of its own, was started while the
sign-off run of ``make signoff`` was in its last checks, so both took longer than alone.

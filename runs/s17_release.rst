===============================================================
S17 to S20: releases 1.0 to 1.3 from a clean checkout
===============================================================

Each of these runs started from a fresh clone with an empty build folder behind its build/ link. S17 and S18 ran
on commit b195e13; the machine they ran on was shut down before S17 had ended, and its build went with it. S19 and
S20 ran on commit 56fa149, which differs from b195e13 only in two lines of runs/ and the README, on a new machine.
There is no pending list.

S17: make signoff, cut off
==========================

``make signoff SIGNOFF_JOBS=8`` on a clone of b195e13. Release 1.0 (scd, SIGNOFF PASS, 21 of 21 own checks),
release 1.1 (scd_splice, SIGNOFF PASS, 24 bench runs, 12 of 12 own checks) and release 1.2 (scd_spares, SIGNOFF
PASS, 15 of 15 own checks) ended. The machine was shut down while release 1.3's part ran, so S17 has no verdict on
scd_meco and does not count as the clean run of the four releases; S19 is that run.

S18: the release bars on S17's build
====================================

``signoff run signoff/scd_meco.toml --release -j 6 --out build/signoff/scd_meco-release`` on S17's build, beside
S17's later sign-offs, once ``make meco-src meco-synth`` had put the fixed RTL's synthesis into the build. It took
55 minutes and its report says release true::

    PASS  rebuilt, lock, size, structure, design, frozen, placement, electrical, parasitics, corners, slack, lvs,
          grid, crossings, bench, equiv, exceptions, constrained, clocks, sdc, routing, rtl, coverage, power,
          macros, ir, drc, gatesim, mutants, goals, record (19 of 19 figures within 2% of S16's)
    N/A   antenna, levels, faults
    SIGNOFF PASS scd_meco: 31 passed; not applicable: antenna, levels, faults

Its figures are those of S16: setup +36.5 ps, hold +8.1 ps, 55.011 mW, no cell changed, 9 nets rerouted.

S19: make signoff
=================

``make signoff SIGNOFF_JOBS=8`` on a clone of 56fa149, started 07:17:54 UTC. ``make views`` builds the four
releases' layouts and views first: release 1.0 from synthesis to its GDS by 07:25:55 and its views by 07:27:10,
then the stages and views of releases 1.1, 1.2 and 1.3 by 07:38:55. Each release then had its sign-off and its
project checks in turn:

=========  ==================  ===================  ==============================================  ==========
release    stage rerun         sign-off             own checks                                      verdict
=========  ==================  ===================  ==============================================  ==========
1.0        (built first)       07:39 to 08:28       21 of 21, floorplan on the final layout and      PASS
                                                    its failing cases, to 08:47
1.1        08:47 to 08:51      08:51 to 09:44       24 bench runs, 12 of 12 with 26 of 26           PASS
                                                    mutants, to 10:03
1.2        10:03 to 10:08      10:08 to 11:02       15 of 15, to 11:17                              PASS
1.3        11:17 to 11:20      11:20 to 12:23       56 bench verdicts, 17 mutants, 21 of 21, to      PASS
                                                    12:47
=========  ==================  ===================  ==============================================  ==========

::

    SIGNOFF PASS scd: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS scd_splice: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scd_spares: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scd_meco: 31 passed; not applicable: antenna, levels, faults

``make signoff`` exited 0 at 12:46:59 UTC, 329 minutes in all. S20 ran beside it from 07:44 to 09:15 UTC.

Why each stage ran twice: release 1.0's ECO stage reads the parasitics of the last sign-off of scd. In a clean
build they do not exist when the stage first runs; once scd's sign-off has written them, the next make runs the ECO
stage again, and, since each stage's stamp holds the one before it, every stage of releases 1.1, 1.2 and 1.3 after
it, each when its own sign-off target comes up. Each rerun gave byte for byte the first pass's final DEF and GDS
(sha256 of all four releases' final.def and final.gds, taken when scd's sign-off started and again after each
rerun), so the reruns cost about 12 minutes and change nothing. The build does not yet avoid them.

Figures of S19, from each release's sign-off report:

=========================  ===============  ===============  ===============  ===============
figure                     release 1.0      release 1.1      release 1.2      release 1.3
=========================  ===============  ===============  ===============  ===============
setup slack at SS          +36.5 ps         +12.3 ps         +11.7 ps         +36.5 ps
hold slack at FF           +7.3 ps          +8.1 ps          +8.1 ps          +8.1 ps
hold slack at SS           +19.9 ps         +24.5 ps         +24.5 ps         +24.5 ps
placed cells               45,117           45,612           46,492           46,492
utilization                56.1%            56.3%            56.7%            56.7%
power at SS, workload      54.841 mW        55.002 mW        55.011 mW        55.011 mW
leakage at SS              1.325 mW         1.325 mW         1.334 mW         1.334 mW
static IR drop             1.89%            1.89%            1.89%            1.89%
cells added, removed       -                574, 79          880, 0           0, 0
nets rerouted              -                1,369            143              9
=========================  ===============  ===============  ===============  ===============

Power and drop are estimates, as the release notes say. The record check held each release to runs/signoff.csv:
S5 for 1.0, S8 for 1.1, S12 for 1.2 and S16 for 1.3.

S20: the release bars from a second clean checkout
==================================================

A second clone of 56fa149 with its own empty build ran ``make meco-views meco-synth`` (07:44 to 07:59 UTC): release
1.0 from synthesis to its final database, the stages of releases 1.1, 1.2 and 1.3, release 1.3's views and the fixed
RTL's synthesis. Its final DEFs of all four releases and release 1.3's GDS are byte for byte those of S19's first
pass. ``signoff run signoff/scd_meco.toml --release -j 6 --out build/signoff/scd_meco-release`` then took 76 minutes
(07:59 to 09:15 UTC) beside S19, and its report says release true::

    PASS  rebuilt, lock, size, design, structure, frozen (17 of 17), equiv, placement, lvs, parasitics, electrical,
          slack, corners, coverage, crossings, bench, routing, rtl, grid, exceptions, constrained, clocks, sdc,
          power, macros, ir, drc, gatesim, mutants, goals (9 of 9), record (19 of 19)
    N/A   antenna (the kit has no antenna rules), levels, faults
    SIGNOFF PASS scd_meco: 31 passed; not applicable: antenna, levels, faults

Its figures are those of S16: setup +36.5 ps at SS on u_search.u_strips.working[1945] to
u_search.u_sad.pair_sum[232], hold +8.1 ps at FF and +24.5 ps at SS, 55.011 mW, leakage 1.334 mW, drop 1.89%,
46,492 placed cells, 56.7%, no cell added, removed, moved or resized, 9 nets rerouted.

==================================================
S5: whole sign-off on the final layout, with views
==================================================

The whole sign-off command ran on the final layout of F1 (byte for byte that of R2) with the hand-off views of
``make views`` in place, at 8 jobs, in 36 minutes, and was recorded into runs/signoff.csv, whose figures did not
change::

    PASS  lock, rebuilt, size, structure, design, crossings, placement, grid, equiv, bench, lvs, coverage,
          electrical, parasitics, slack, corners, rtl, routing, exceptions, clocks, constrained, sdc, macros,
          power, drc, ir, gatesim, mutants, goals
    N/A   frozen, antenna (the kit has no antenna rules), levels, faults, record (17 figures written, not compared)
    SIGNOFF PASS scd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check compared the five committed views (abstract, both timing models, both constraint files) with
the ones just built, and the goals include the new die-area goal of at most 33,710 um2 (33,704.3 um2).

==========================  ==========================
figure                      S5
==========================  ==========================
setup slack, func, SS       +36.5 ps
hold slack, func, FF        +7.3 ps
hold slack, func, SS        +19.9 ps
setup slack, shift, SS      +6.53 ns
die area                    33,704.3 um2
utilization                 56.1%
power at SS                 54.8 mW (estimate)
static IR drop              1.89% (11.9 mV) VDD, 1.32% VSS
coverage                    99.9% lines, 98.6% branches
mutants                     30 of 30, 18 of 20
==========================  ==========================

After the run, ``make checks`` passed all 21 of the project's own checks and failing cases on this run's reports
and the views (11 checks, 10 bad inputs, in 10 minutes), and ``make check-floorplan CHECK_STAGE=final`` passed on
the final database while its two bad inputs failed as they should. CI from a clean clone of commit 9d65c95
(``.ci/run`` with an empty HOME) passed in 8.2 minutes.

Power basis
===========

The power check timed the workload run of the bench (test=workload, 1,461,863 ns of simulated time, activity
from a run without cell delays, so glitch power is left out) at SS in func mode, on sign-off's own extraction.
Its 54.8 mW are:

=============================  ========  ==========================================================
part                           mW        basis
=============================  ========  ==========================================================
memories, Liberty              36.2      the kit's typical-only views of the four masters, at the
                                         workload's activity on their pins
memories, fixed figures        8.8       the specification's figures, which the limits carry as
                                         power.macro_mw: 2.0 for each 256 x 256, 0.8 for the 256 x 64,
                                         0.5 for the 128 x 64 and each register file
standard cells                 9.8       the kit's SS Liberty at the workload's activity (internal
                                         power, switching and leakage)
=============================  ========  ==========================================================

The sign-off command adds the two memory parts, so each memory counts twice over: the three histogram register
files, for instance, come to 6.5 mW each from Liberty and 0.5 mW from the figures. The memories' 45.0 mW is that
sum. The static drop used the same power for each instance (u_thumb_0 at 5.33 mW, 3.33 plus 2.0), so its 1.89%
at a histogram register file also rests on both. Counted at the specification's figures alone, the memories would
draw 8.8 mW and the block about 18.6 mW. We leave this open as an estimate above the specification's basis: the
specification fixes the memories' power, but the command also reads their views, and we have no better view of
these memories to give it.

What was not checked
====================

- Power is at SS only, as the limits ask; glitch power is not counted.
- The sign-off command's own notes: DRC ran on a seeded sample of the die's windows, and equivalence left 52
  of 35,222 compare points (the window loader's weight products) to random simulation.
- The drop is static, with ideal supplies at the block's M9 pins.

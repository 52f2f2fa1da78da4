======================================
S3: whole sign-off run, SIGNOFF PASS
======================================

The second whole run of the sign-off command, on the routed design of R2 with the bench of S2, in both modes at
SS, TT and FF, took 39 minutes at 8 cores and was recorded into runs/signoff.csv::

    PASS  lock, size, structure, design, crossings, placement, grid, equiv, parasitics, electrical, slack,
          corners, coverage, lvs, rtl, bench, exceptions, constrained, clocks, sdc, macros, routing, drc,
          gatesim, power, mutants, ir, goals
    N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels, faults, record (written, not compared)
    SIGNOFF PASS scd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================
figure                      S3
==========================  ==========================
setup slack, func, SS       +36.5 ps
hold slack, func, FF        +7.3 ps
hold slack, func, SS        +19.9 ps
setup slack, shift, SS      +6.53 ns
clock skew, port skew       22.5 ps, 15.3 ps
clock slew at TT            26.6 ps
placed cells                45,117
utilization                 56.1%
power at SS                 54.8 mW (estimate)
static IR drop              1.89% (11.9 mV)
coverage                    99.9% lines, 98.6% branches
mutants                     30 of 30, 18 of 20
==========================  ==========================

The pending list holds one row of the project's own, on the planned cell count of the locked limits; it names
no sign-off item.

S4: the same from a clean checkout
==================================

``make signoff`` was then run in a fresh clone with an empty build folder: synthesis through GDS and the views,
the sign-off command, the project's own checks and the floorplan check. The rebuilt final DEF is byte for byte the
one of R2. The sign-off command ended in SIGNOFF PASS with 29 checks passed, the record check included against
runs/signoff.csv. Of the project's own checks, seven passed and check-search-cycles failed to start: its rule for
the bench binary was read before the bench's build folder was set. With the include moved, that check builds the
bench and passes in the same clone (296,101 of 396,000); the other seven were not run again.

=============================================
S11, S12: whole sign-off of release 1.2
=============================================

S11: the first layout
=====================

``signoff run signoff/scd_spares.toml -j 8`` on the first layout (41 groups, before the review of rows 32 to 38)
took 30 minutes and failed three checks, all of them in the configuration:

- frozen: logic and clock_tree counted each of the 82 spare flip-flops as an added register. The spare gates passed
  both items. The configuration now excepts the spare flops (``spare_*_sdf_*``) with its reason.
- goals: 111 nets rerouted against a bound of 82, the tie nets alone. The router had moved the wires of 29
  neighbours. The bound now counts them, with its reason.
- record: runs/signoff.csv had no row for scd_spares yet.

Everything else passed on that layout, equivalence with release 1.1's netlist and the rtl check included.

S12: recorded
=============

``signoff run signoff/scd_spares.toml -j 8 --record`` on the layout of run E2 (55 groups), with the bench of
release 1.1 as strengthened for the splice_full case, took 33 minutes::

    PASS  rebuilt, lock, size, structure, placement, design, grid, equiv, parasitics, electrical, slack, corners,
          crossings, frozen, bench, coverage, lvs, exceptions, clocks, constrained, sdc, routing, rtl, macros,
          drc, gatesim, power, mutants, ir, goals
    N/A   antenna (the kit has no antenna rules), levels, faults, record (written, not compared)
    SIGNOFF PASS scd_spares: 30 passed; not applicable: antenna, levels, faults, record

frozen started from release 1.1's final DEF and kept ports, pins, pin order, outline, placement, logic and the
clock tree::

    PASS  frozen       8 of 8 items passed
            note: logic: frozen.except allows 110 changes
            note: clock_tree: frozen.except allows 110 changes

The 110 are the spare flip-flops. No [[allow]] was needed for the spares: structure passed with the spares' open
outputs and tied inputs, and equiv and rtl passed with the spare flops unmatched, since nothing reads them.

Figures
=======

=========================  ==========================  ===================================
figure                     release 1.1 (S8)            release 1.2 (S12)
=========================  ==========================  ===================================
setup slack at SS          +12.3 ps                    +11.7 ps
hold slack at FF           +8.1 ps (+24.5 ps at SS)    +8.1 ps (+24.5 ps at SS)
placed cells               45,612                      46,492
cell area                  7,686.6 um2                 7,799.7 um2
utilization                56.3%                       56.7%
SLVT share (own check)     5.98%                       5.87%
power at SS, workload      55.00 mW, estimate          55.01 mW, estimate
leakage at SS              1.325 mW                    1.334 mW
clock power at SS          2.992 mW                    2.992 mW
static IR drop             1.89% (11.9 mV)             1.89% (11.9 mV)
clock skew                 25.0 ps                     25.0 ps
cells added / removed      574 / 79 (on 1.0)           880 / 0 (on 1.1)
cells moved / resized      0 / 0                       0 / 0
nets rerouted              1,369                       143
coverage                   99.9% and 98.8%             the same
mutants                    30 of 30, 18 of 20          the same
=========================  ==========================  ===================================

The setup path is the same as in 1.1, from rst_core_n through the start match into u_ctrl.queue_forced[1], with
the same cell and wire delays. Sign-off counts the input budget from the register whose clock arrives nearest the
mean. The router moved one leaf wire of a gated clock, the mean shifted by a fraction of a picosecond, and the
reference moved from a register at 330.0 ps to one at 330.6 ps, so the budget starts 0.6 ps later.

The spares add 8.8 uW of leakage at SS (0.7%), and no clock power, since their clocks are tied. The 0.3 uW of
clock power comes from the moved leaf wire.

=====================
Release notes for 1.0
=====================

Release 1.0 of ``scd`` is the scene-cut and fade detector with GOP restructurer at 64 SAD lanes, hardened as one
flat ASAP7 block at 1.188 GHz, as built from commit ef61bde. Run S6 built it from a clean checkout with
``make signoff``, and run S7 held that build to the release bars with ``signoff run --release``. Both ended in
SIGNOFF PASS, with nothing pending.

Hand-off set
============

All views come from the final layout by ``make views``. The committed ones are compared with each rebuild by the
sign-off command.

================  ====================================  ==========================================================
view              where it comes from                   where it is
================  ====================================  ==========================================================
scd.gds           KLayout merge of the final DEF with   build/flow/views, 90 MB
                  the kit's cell layouts
scd.lef           abstract of the final database        views/ and build/flow/views
scd_slow.lib      timing model at SS, one corner a      views/ and build/flow/views
                  session
scd_fast.lib      timing model at FF, one corner a      views/ and build/flow/views
                  session
scd_func.sdc      functional constraints, written flat  views/ and build/flow/views
scd_shift.sdc     scan-shift constraints, written flat  views/ and build/flow/views
scd.v             final netlist with scan               build/flow/views, 6.0 MB
scd_slow.spef,    extraction of the final DEF with the  build/flow/views, 81 MB each
scd_fast.spef     kit's rules, sign-off's own reading
================  ====================================  ==========================================================

The integration notes describe how the top level uses each view, and the checks that read each view as the top
does.

Figures
=======

==============================  ===========================================  ======
figure                          value                                        run
==============================  ===========================================  ======
setup slack, clk_core at SS     +36.5 ps                                     S6
hold slack at FF                +7.3 ps (+19.9 ps at SS)                     S6
die                             195.048 x 172.800 um, 33,704 um2             S6
utilization, aspect ratio       56.1%, 1.13                                  S6
placed cells                    45,117 (38,156 synthesized)                  S6
SLVT share                      6.05% routed                                 S6
static IR drop                  1.89% (11.9 mV), estimate                    S6
power at SS on the workload     54.8 mW, estimate                            S6
analysis cycles                 296,101 (at most 396,000)                    S6
coverage                        99.9% lines, 98.6% branches                  S6
mutants                         30 of 30, 18 of 20 in control logic          S6
tolerated clock skew at pins    clk_cfg 40.8 ps late or 24.6 ps early at FF  S5
==============================  ===========================================  ======

Known limitations
=================

- Only LANES = 64 is implemented. Other values stop elaboration.
- Power and static drop are estimates. The memories have typical-only Liberty, and the sign-off command adds that
  view's power at the workload's activity (36.2 mW) to the specification's fixed macro figures (8.8 mW). At the
  specification's figures alone the block would draw about 18.6 mW at SS.
- The kit has no layout for the four memory masters. The GDS references them as black boxes, and sign-off took
  them as their LEF pins.
- The timing models leave the 5% on-chip variation out of their clock-to-output arcs; the top must derate them.
- Sign-off's DRC runs its deck on a seeded sample of the die's windows (72 of 360 in S6), and its equivalence check
  leaves 52 of 35,222 compare points, products of the window loader's weight multiply, to 20,000 random cycles.
- The locked limits plan 100,000 cells where the requirements plan about 50,000. The design has 45,117 placed
  cells, so the size bar binds nothing.
- Two control mutants survive the bench (the window loader's blk_y reset value and the weight unit's sum_q). They
  are proved equal to the RTL by k-induction (run M2), but sign-off's own mutant check did not decide them and
  counts them as survivors, within its bars.

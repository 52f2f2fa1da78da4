===========================================
S8: whole sign-off of release 1.1, recorded
===========================================

``signoff run signoff/scd_splice.toml -j 8 --record`` on the ECO layout of run E1, with the patched bench and its
twelve runs, took 41 minutes::

    PASS  rebuilt, lock, size, structure, design, placement, equiv, parasitics, electrical, slack, corners,
          frozen, crossings, grid, lvs, rtl, exceptions, clocks, constrained, sdc, routing, bench, coverage,
          power, macros, ir, drc, gatesim, mutants, goals
    N/A   antenna (the kit has no antenna rules), levels, faults, record (written, not compared)
    SIGNOFF PASS scd_splice: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed with the locked RTL, bench, models and constraints of release 1.0 in rtl/, tb/, models/ and
constraints/, as the patches leave them. equiv compared the final netlist with the resynthesized patched RTL, and
rtl with the patched RTL itself. frozen took the final 1.0 DEF as its start::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 79 changes

Figures
=======

=========================  ==========================  ===================================
figure                     release 1.0 (S6)            release 1.1 (S8)
=========================  ==========================  ===================================
setup slack at SS          +36.5 ps                    +12.3 ps
hold slack at FF           +7.3 ps (+19.9 ps at SS)    +8.1 ps (+24.5 ps at SS)
placed cells               45,117                      45,612
synthesized cells          38,156                      39,067
registers                  11,221                      11,304
SLVT share, own check      6.05%                       5.98%
static IR drop             1.89% (11.9 mV)             1.89% (11.9 mV)
power at SS, workload      54.8 mW                     55.0 mW
analysis cycles            296,101                     296,101
coverage                   99.9% lines, 98.6% branch   99.9% lines, 98.8% branches
mutants                    30 of 30, 18 of 20          30 of 30, 18 of 20
cells added / removed      -                           574 / 79
cells resized / moved      -                           0 / 0
nets rerouted              -                           1,369
=========================  ==========================  ===================================

The coverage report lists seven points that no run reaches, the same as in release 1.0 but for one branch of the
record fetch that the splice cases now reach: five arms of the downscaler's queue shift, the saturation of d at
65,535 frames and a default state. None lies in the splice logic, every line and branch of which is reached.

Power and drop are estimates on the same basis as release 1.0 (the memories' typical Liberty plus the
specification's macro figures, as the sign-off command adds them).

The setup slack fell from +36.5 ps to +12.3 ps. The worst path is new: from rst_core_n, whose input budget is
337 ps, through the start match of frame control into a forced mark of the frame queue. The match takes rst_n
because a start that meets the core reset at its edge must force nothing. The 1.0 paths keep their slack, since no
cell of 1.0 moved or changed size.

Notes of the run, as they stand:

- DRC ran on 72 of the die's 360 windows, drawn by a seed.
- rtl is not a full proof: 51 of 35,471 compare points (the window loader's weight products) rest on 20,000
  random cycles. Both equivalence checks hold scan_en at 0 and leave the scan outputs out.
- The mutant check drew over the whole patched RTL and lists the same two survivors as release 1.0, now numbered
  95 and 98 (window loader blk_y reset value, weight unit sum_q). Their modules are unchanged, so the proofs of
  run M2 hold for them. One drawn mutant landed in the splice logic (control mutant 91, the first stretch flop of
  ARM's self-clear inverted) and was caught. ``make check-splice-mutants`` puts 25 more there, one line each, and
  all 25 are caught.
- The memories have no layout and ASAP7 has no LVS deck.

The run wrote 17 figures under the name scd_splice into runs/signoff.csv.

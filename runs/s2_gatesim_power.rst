===================================
S2: gate-level runs, power and drop
===================================

After the bench's inputs moved to nonblocking copies and the constant responses and ignored pixel bits were
listed, sign-off's structure, gatesim, power and ir checks ran again on the design of R2::

    PASS  structure    7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_128x64, fakeregfile_128x64, fakeram_256x64, fakeram7_256x256 is only
                  what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 27 pin shapes on M9

Every bench run passes on the synthesized and on the final netlist, from three random starts and from all ones.
The workload gives the activity for power at SS:

==================  =========
figure              S2
==================  =========
total power         54.8 mW
memories            45.0 mW
clock               2.9 mW
sequential          6.0 mW
leakage             1.3 mW
static IR drop      1.89% (11.9 mV), limit 3%
==================  =========

The memories' share rests on their typical-only Liberty and on the specification's macro figures, so power and
drop are estimates. The drop is the block's own, fed at its 27 M9 supply pins; the top's grid adds to it. The
five-cut via stacks of R2 therefore hold the limit with 1.1 points to spare.

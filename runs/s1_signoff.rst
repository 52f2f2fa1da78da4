=========================
S1: whole sign-off run
=========================

The first whole run of the sign-off command, on the routed design of R2 in both modes (func and shift) at SS, TT
and FF, took 20 minutes at 8 cores. 24 checks passed; structure, gatesim, power, ir and record failed. Excerpt of
its report::

    PASS  size         2 of 2 items passed        note: the design has 38143 of the 100000 cells planned
    FAIL  structure    4 of 6 items passed
            fail constant_output: ... s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: ... s_axis_pix_tdata[10] ... and 1 more
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       19 of 19 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=registers: ... ERROR register 1 reads 53434401 after reset
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for scd

Main figures: setup slack +36.5 ps (func, SS), hold slack +7.3 ps (func, FF) and +19.9 ps at SS, shift-mode setup
+6.53 ns, clock skew 22.5 ps, port skew 15.3 ps, clock slew 26.6 ps at TT, 45,117 placed cells, 7,619.2 um2 of
cell area, utilization 56.1%, core 190.7 x 168.5 um, 0 router violations, 0 DRC markers beyond a stock block's,
coverage 99.9% of lines and 98.6% of branches, mutants 30 of 30 and 18 of 20.

Structure
=========

The four response bits are constant because every AXI4-Lite response is OKAY, and TDATA bits 15:10 of the pixel
port are ignored; both are what the interface specification states. They are now listed under the sign-off
configuration's allowed constant outputs and unread inputs with that reason.

Gate-level runs and power
=========================

Every bench run failed on both netlists in the same way: each AXI4-Lite read returned the ID word, so the
counters, STATUS and MV_SUM were wrong and the power check's workload failed with them. The same netlist files
that sign-off simulates (its flattened netlist and its cell models) pass the registers run in the four-state
simulator, and the equivalence and rtl checks prove the netlist equal to the RTL. A trace in the sign-off's
simulator showed the address at the port, but the register select evaluated before it arrived: the bench wrote
its inputs with blocking assignments from a class, straight into the ports. The bench now drives the DUT through
nonblocking copies, made at time zero and on every change; the RTL runs pass unchanged, and the registers, gop,
resets and workload runs pass on the synthesized netlist in the sign-off's simulator.

What was not run
================

Power and static IR drop were not computed in S1, since the workload failed before them. The grid change of R2 is
therefore not yet judged against the 3% drop limit.

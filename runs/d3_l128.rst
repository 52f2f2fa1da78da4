==============================================================
D3, DS2: the derivative without the idle clamp, signed off
==============================================================

The first-pass review found that the window loader's bottom clamp of a prefill's upper row served no output. Only a
prefill hands on upper rows (chunk_hi_valid needs the pair flag, which only a prefill sets), and a prefill's rows
are the first eight of the next block's window, rows 8 by - 24 to 8 by - 17. With 8 by at most Ht - 1 they lie at
least 17 rows above the thumbnail's last row, so the comparison with last_y never held where the result was used.
The clamp at the top edge stays. The change is in the derivative's patch (commit d9e168a) and does not touch the
64-lane build.

==============================  ==========  ==========
figure                          with clamp  without
==============================  ==========  ==========
synthesized cells at 128 lanes  49,806      49,520
64-lane netlist = release 1.3   yes         yes
proof of the 64-lane netlist    equal       equal
==============================  ==========  ==========

The clamp held 286 cells by synthesis's count. ``make l128-equal-64`` still synthesizes the patched sources at 64
lanes into release 1.3's netlist byte for byte and proves it equal to release 1.3's RTL.

D3
==

The layout on the frozen outline and pins (``make l128-final l128-views``, 5 minutes on 8 threads). The floorplan
took the new netlist without complaint, so it fits the outline recorded at RTL freeze.

===============  ======  =====  =====  =========================================  ============
stage            cells   util   SLVT   setup, clk_core at SS (flow's timer)       hold at FF
===============  ======  =====  =====  =========================================  ============
global_place     52,670  54.3%  4.1%
detail_place     53,129  54.4%  5.8%
spares           54,201  54.7%  5.7%   67 groups, 1,072 cells
cts              55,034  55.3%  5.6%
post_cts_repair  59,528  56.2%  6.4%   +5.8 ps                                    +5.6 ps
global_route     60,538  56.4%  5.8%   +14.3 ps                                   +7.8 ps
detail_route     60,538  56.4%  5.8%   +20.0 ps, 0 router violations              +7.2 ps
final            60,538  56.4%  5.8%   +20.0 ps (nothing to repair)               +7.2 ps
===============  ======  =====  =====  =========================================  ============

D3 has 1,617 more placed cells than D2 although synthesis gave 286 fewer. The difference is hold buffers: 5,449
against 3,731 in D2, with every other class within 90 cells. In D3 the tree clocks the memories later than the
registers (at SS the memory pins get 313 to 344 ps against a register mean of 315 ps, in D2 284 to 312 ps against
294 ps), so the data inputs of the memories needed more delay. The layout is 3.3% over the estimate of about 58,600
placed cells. Utilization rose from 56.1% to 56.4% and the outline did not move, so no fix was attempted.

The GDS merge was changed after DS2 so that the derivative's via cells carry its name (commit 69a4684). The merge
was run again on D3's DEF, the LEF, models and constraints were built again and equal the committed ones, and only
the cell names of the GDS changed.

DS2
===

``signoff run signoff/scd_l128.toml -j 8 --record`` on D3, alone on the machine, 20:45 to 21:40 UTC (55 minutes,
11 GB at most in the main process)::

    SIGNOFF PASS scd_l128: 29 passed; not applicable: frozen, antenna, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

==========================  ============================================  ===============================
figure                      DS2                                           DS1 (D2)
==========================  ============================================  ===============================
setup at SS, func           +24.3 ps                                      +24.9 ps
hold at FF, func            +6.9 ps (+24.8 ps at SS, +15.7 ps at TT)      +5.9 ps
shift mode, setup at SS     +6.58 ns                                      +6.65 ns
placed cells, utilization   60,538, 56.4%                                 58,921, 56.1%
die area                    38,323 um2 (goal at most 38,330)              38,323 um2
routing                     438,616 um, 583,280 vias, 0 violations        423,893 um
DRC                         0 judged; 38,842 markers of rules stock       0 judged
                            blocks break
power at SS, workload       58.4 mW (leakage 1.415 mW), estimate          58.4 mW
static IR drop              1.89% (11.9 mV), estimate                     1.89%
clock arrival, SS           clk_core 315.1 ps, clk_cfg 334.5 ps           293.6 ps, 285.8 ps
clock arrival, FF           clk_core 183.2 ps, clk_cfg 180.0 ps           162.3 ps, 153.6 ps
clock skew, port skew       25.4 ps, 15.6 ps                              21.3 ps, 13.9 ps
coverage                    99.87% lines, 99.69% branches                 99.87%, 98.91%
mutants                     30 of 30, control 18 of 20                    29 of 30, 17 of 20
==========================  ============================================  ===============================

The cases that the derivative's bench gained after DS1 were in this run's bench. The queue_col mutant (downscaler
line 169) is now caught by lanes_narrow_column, and the group_count mutant (GOP restructurer line 129) by
lanes_store_group. The two that survive are the downscaler's head_port mutant (line 194) and the histogram engine's
extra read (line 310), which the project's proofs settle (``make prove-l128-survivors``).

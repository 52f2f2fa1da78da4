==============================================
D1, D2, DS1: first full pass of scd_l128
==============================================

The derivative ``scd_l128`` (specification, Derivative scd_l128) was synthesized, floorplanned on an outline of its
own, placed with its spare groups, given scan chains and clock trees, routed, taken through the ECO stage, filled,
written to GDS and views, and signed off once in both modes at SS, TT and FF. All layout runs used ``make l128-*``
at 8 threads in build/l128.

Trial synthesis (L1)
====================

Synthesis of ``scd_l128`` alone (``make l128-trial-synth``) counted 49,806 cells, 14,582 registers and
18,296 um2 with the memories, SLVT 5.3%, against 38,968 cells for release 1.3 in the same run. The first version of
the RTL missed by -54.2 ps in the lanes stage and by -173.8 ps in the loader's multipliers before repair. Two
changes went into the RTL patch before the layout: the odd tree reads its own copy of the block register, and
the upper row of a row pair has its own weight factor and offset registers. The stages then stood at -41.8 ps and
-112.9 ps before repair (-45.1 ps and -78.0 ps at 64 lanes), and synthesis's own layout estimate met every path.

Cells against the estimate
==========================

=====================================  ==========
cells of the routed layout (D2)        count
=====================================  ==========
synthesized logic                      49,775
hold buffers                           3,731
repair buffers                         2,442
scan enable buffers                    1,093
clock buffers                          510
port buffers                           264
spares                                 1,056
others                                 50
total                                  58,921
=====================================  ==========

The estimate was about 58,600 placed cells. The layout is 0.5% over it, within a tenth, so no cause was sought.
D1, on the first version of the RTL, gave 58,504.

D1
==

The first RTL version went to GDS with 58,504 cells, 56.3% and +25.0 ps setup by the flow's timer. The second
version (16:12) no longer fitted the outline recorded from the first, and the floorplan stopped as it must::

    the netlist no longer fits the frozen outline ... needs 217.458 x 168.480 um

The outline was recorded again from the second version's synthesis, and D2 replaced D1.

D2
==

Outline from the synthesis at 56% with scan (1,063 um2), hold buffers (502), clock tree (116) and spares (164):
core 217.458 x 168.480 um, die 221.778 x 172.800 um, 38,323 um2, aspect 1.29. The search channel widens from
54.3 um to 79.7 um, since the search engine holds 74% of the registers. The north pins move east with the edge by
26.736 um and the south pins by 13.344 um, whole M5 tracks; every pin keeps its edge and order.

===============  ======  =====  =====  ===============================  ==================
stage            cells   util   SLVT   setup, clk_core at SS            hold (worst)
===============  ======  =====  =====  ===============================  ==================
global_place     52,808  54.3%  3.6%   -123.9 ps, ideal, before repair
detail_place     53,323  54.4%  6.5%   +25.1 ps, ideal clocks
spares           54,379  54.8%  6.4%   66 groups, 1,056 cells
cts              55,107  55.3%  6.3%   skew 7.2 ps clk_core
post_cts_repair  57,939  55.8%  7.2%   +9.9 ps                          +5.0 ps FF
global_route     58,921  56.1%  7.3%   +15.3 ps                         +5.5 ps FF
detail_route     58,921  56.1%  7.3%   +20.2 ps                         +7.2 ps FF
final            58,921  56.1%  7.3%   +20.2 ps (nothing to repair)     +7.2 ps FF
===============  ======  =====  =====  ===============================  ==================

Global routing overflowed on 39 gcell edges (3 horizontal, 2 vertical at most); detailed routing ended with 0
violations. The placed worst paths were all in the loader's multipliers (u_loader.b5_factor[2] to
u_loader.product[28], +25.1 ps). Seven clk_core chains hold 2,045 or 2,046 flops and the clk_cfg chain 264.
Every register lies within 16.8 um of a spare of each kind (``make check-spare-reach``), against the 20 um
limit; release 1.2 left frame control's at 34.9 to 36.6 um. The project's own checks on the layout
(``make checks-l128``) passed 9 of 9: floorplan check, pin order, spare reach, spare ties, scan shift through all
eight chains and SLVT share (5.29% synthesized, 7.29% routed), with the failing cases of the first three.

DS1
===

``signoff run signoff/scd_l128.toml -j 4`` on D2 took 2 h 3 min beside the sign-offs of the four releases::

    SIGNOFF FAIL scd_l128 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
    levels, faults
    error run: runs/signoff.csv has no row for scd_l128: run once with --record, and commit it

Only the record check failed, because this level has no row yet. Main figures:

==========================  ===============================================================================
figure                      DS1
==========================  ===============================================================================
setup at SS, func           +24.9 ps, u_scd.u_search.u_strips.block[384] -> u_scd.u_search.u_sad.pair_sum[223]
hold at FF, func            +5.9 ps, s_axil_wdata[23] -> u_scd.u_cfg.w_data[23]; +28.1 ps at SS, +12.9 ps at TT
shift mode                  setup +6.65 ns at SS, hold as func
placed cells, utilization   58,921, 56.1%
routing                     423,893 um, 574,265 vias, M2 to M7, 0 router violations
DRC                         0 judged; 83 of 414 windows; 38,751 markers in 13 rules that stock blocks break
power at SS                 58.4 mW on the workload (leakage 1.457 mW), estimate
static IR drop              1.89% (11.9 mV) on VDD, 1.32% on VSS, estimate
equivalence                 14,582 of 14,582 registers
bench                       analysis_cycles 332,004, pixels_per_cycle 1, candidates_per_cycle 0.98
coverage                    99.87% lines, 98.91% branches
mutants                     29 of 30, control 17 of 20
==========================  ===============================================================================

Four mutants survived within the bars, none in the search engine: downscaler.sv:169 (a bit of queue_col),
downscaler.sv:194 (queue_first stuck at 0), gop_restructurer.sv:129 (group_count[2] stuck at 0) and
hist_engine.sv:310 (diff_read[1] stuck at 1). Hold at FF is 1.4 ps below release 1.3's +7.3 ps. Power and drop
rest on the memories' typical-only Liberty plus the specification's fixed figures, as for ``scd``.

After DS1 the survivors got better tests (make l128-survivors-bench-bad, make prove-l128-survivors): the
queue_col mutant fails the new case lanes_narrow_column (10 errors) and the group_count mutant fails
lanes_store_group (14 records never emitted), while the real RTL passes both; the diff_read mutant is proved equal
by k-induction under an argued assumption on frame control. The head_port mutant passes all 19 runs and has no
proof.

Not run: a recorded sign-off (``--record``), so the level is not signed off.

The layout picture is runs/scd_l128_layout.png (``make l128-picture``).

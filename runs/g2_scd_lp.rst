======================================================
G1, G2, GS1: the respin scd_lp laid out and signed off
======================================================

The respin is release 1.3's RTL with lp/rtl.patch: each memory's clock behind a gate of its own, enabled by a
register that holds the memory's access cycles (specification, Power, Plan). Its flow (``make lp-final lp-views``)
runs the stage scripts of ``scd`` from synthesis with the respin's settings: the frozen die and pins, the memory
places of release 1.3's layout, the fit rule of 57.5%, the spare groups laid after detailed placement and the memory
gates at the head of their branches beside the root. A pass from the floorplan to the views takes 3.5 to 4 minutes
on 8 threads.

G1
==

The first pass ran on a first patch with the enables taken from the accesses of the same cycle, to try the flow.
It reached the views with setup +25.2 ps at SS and hold +7.8 ps at FF by the flow's timer, and failed the arrival
rule: u_thumb_1's clock pin came 6.0 ps after release 1.3's at SS and 2.9 ps after it at FF. The tree stage had aimed
at release 1.3's arrivals as the tree stage estimates them, and that estimate's error did not carry over to the
respin's branches (release 1.3's final pins came 7 to 23 ps earlier than its estimate, the respin's -12 to +2 ps).
The stage now aims at release 1.3's final arrivals (flow/lp_memory_arrivals.tsv, from release 1.3's sign-off
parasitics) less 5 ps. Two earlier tries stopped in the tree stage: the RTL's ICGx1 driving the wire to the column-sum
memory alone put its pin 13.3 ps past the aim at SS, so the stage sizes the gates up to ICGx5, and the gates were kept
from repair before the scan-enable tree had rewired their test pins (ODB-0370), so that now follows the tree.

G2
==

The patch with register-driven enables, which started a new synthesis by the stamps. A second run after comment
changes gave the same DEFs and GDS byte for byte, and so did a rerun from the tree stage after the arrival table's
header changed (S25's inputs).

===============  ======  =====  =====  ==============================  ==========
stage            cells   util   SLVT   setup at SS (flow's timer)      hold at FF
===============  ======  =====  =====  ==============================  ==========
global_place     41,001  54.8%  3.6%   -73.7 ps (ideal clocks)
detail_place     41,302  54.9%  5.1%   0 (ideal clocks)
spares           42,214  55.2%  4.9%   57 groups, 912 cells
cts              42,515  55.6%  4.9%   -24.1 ps before repair          -43.5 ps
post_cts_repair  44,181  56.1%  5.4%   +21.6 ps                        +6.4 ps
global_route     45,067  56.3%  5.7%   +31.8 ps, no overflow           +7.9 ps
detail_route     45,067  56.3%  5.7%   +38.1 ps, 0 router violations   +7.7 ps
final            45,067  56.3%  5.7%   +38.1 ps (nothing to repair)    +7.7 ps
===============  ======  =====  =====  ==============================  ==========

The fit rule gave 56.6% of the frozen core at the floorplan, against at most 57.5%. The die, the pins and the eight
memory places equal release 1.3's, and the abstract equals release 1.3's but for its first comment line
(make check-abstract-release-lp). The farthest register lies 17.1 um from a spare (u_ds.t2_word[26]).

Against release 1.3 the tree has fewer cells, and the memory pins arrive earlier at both corners, so the memories'
data inputs needed far fewer hold buffers (make tree-cells-lp):

=========================  ===========  ======  ======
class                      release 1.3  respin  added
=========================  ===========  ======  ======
register tree, clk_core    503          407     -96
register tree, clk_cfg     24           25      +1
memory branches            41           24      -17
memory clock gates         0            8       +8
other clock gates          4            4       0
hold buffers               4,133        2,488   -1,645
scan-enable tree           549          551     +2
=========================  ===========  ======  ======

Each gate stands right behind clk_core's root buffer and drives its memory through 1 to 3 delay buffers and a
BUFx12f or BUFx16f at the memory. Every memory clock pin arrives before its release 1.3 time (make
check-arrivals-lp on GS1's parasitics): 28.7 to 66.9 ps earlier at SS and 12.0 to 27.5 ps earlier at FF. FF binds the
delay buffers, and the gate branches lose less from SS to FF than release 1.3's buffer branches, so the SS pins end
well early. Against the respin's own register mean the pins sit -50.2 to -14.3 ps at SS and -31.8 to -14.4 ps at
FF, where release 1.3 had -26.7 to +7.7 ps and -29.8 to -17.1 ps. Four pins at FF sit later against the mean than in
release 1.3 (u_records by 6.9 ps, u_thumb_1 4.1, u_hist_1 3.5, u_thumb_2 2.6), which sign-off's hold figures take
in. The register tree itself is about 21 ps earlier than release 1.3's (mean 284.0 against 305.0 ps at SS, 158.8
against 177.7 ps at FF).

GS1
===

``signoff run signoff/scd_lp.toml -j 8 --record`` on G2, 03:26 to 04:07 UTC (41 minutes)::

    SIGNOFF PASS scd_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    power_mw | 20.356 (at most 25)

==========================  =================================  ===========================
figure                      GS1                                release 1.3 (S23, as S16)
==========================  =================================  ===========================
setup at SS                 +43.3 ps, u_search.u_strips        +36.5 ps
                            block[9] to u_sad.pair_sum[7]
hold at FF, TT, SS          +7.8, +14.0, +21.4 ps              +8.1, +15.2, +24.5 ps
shift setup at SS           +6.67 ns                           +6.50 ns
port skew at SS             13.6 ps (at most 42.1)             15.1 ps
clock slew                  26.5 ps                            44.9 ps
power on the workload, SS   20.36 mW                           55.0 mW
static drop                 0.62% (3.9 mV) VDD, 0.54% VSS      1.89% (11.9 mV)
placed cells, utilization   45,067, 56.3%                      46,492, 56.7%
synthesized cells           38,718                             39,067
wire                        329,548 um, M2 to M7               330,343 um
DRC, LVS                    pass, 0 violations                 pass
coverage                    99.87% lines, 98.58% branches      99.87%, 98.84%
mutants                     30 of 30, 17 of 20                 30 of 30, 18 of 20
==========================  =================================  ===========================

Power by class (make power-breakdown on GS1): the memories' Liberty part fell from 36.21 to 1.88 mW and the memory
branches from 0.32 to 0.005 mW, while the rest of the block is within 0.1 mW of release 1.3's. Each memory's Liberty
power stands within 0.01 mW of the figure its access duty gives (duty x 3.2 mW a pin, with its leakage):

=========  ================  ==========  ==============  ==========
memory     gate open cycles  duty        GS1 (Liberty)   from duty
=========  ================  ==========  ==============  ==========
u_colsum   65,280            0.0367      0.247 mW        0.247 mW
u_hist_0   34,324            0.0193      0.253 mW        0.249 mW
u_hist_1   67,110            0.0378      0.371 mW        0.367 mW
u_hist_2   34,324            0.0193      0.253 mW        0.249 mW
u_records  88                0.00005     0.129 mW        0.129 mW
u_thumb_0  31,153            0.0175      0.189 mW        0.185 mW
u_thumb_1  32,966            0.0186      0.198 mW        0.188 mW
u_thumb_2  57,457            0.0323      0.242 mW        0.232 mW
=========  ================  ==========  ==============  ==========

The register files' figures from duty count each pin's own duty, while their one gate opens on a read or a write,
which is 1.6 to 2.8% more cycles. The open cycles are the bench's count on the RTL (make lp-gate-counts), equal to
each memory's accesses.

Sign-off's three surviving control mutants are the two of release 1.0, settled by proofs (run M2), and one new one in
the column-sum gate's next state: the downscaler's issue inverted in ``head_load = issue | ~queue_valid[0]``. It
survives the respin's gate assertions as well. By reading it changes no predicted access: a blocked queue head needs
a write-back, which only the middle lines of a box row make, and the line before a one-line bottom box row is the
last line of a full box row, which only reads; at scale 0 every box row has one line. A proof on the downscaler
alone with free geometry gives a counterexample at step 9, and a proof behind the pixel port passes its base case
at depth 8 but does not close by induction, so the argument is not proved. Frames with a one-pixel right box
column and a one-line bottom box row, lines back to back, were added to the respin's own case after GS1; the
column queue never held two entries in them, and they pass the gate assertions without reaching the mutant. Run M3 later proved the mutant's enable equal to the access behind
the pixel port (runs/m3_lp_survivor.rst).

The project's own checks on G2 and GS1 (``make checks-lp``): 37 of 37 targets, each check with its failing case.

=========================================================
T1, W1, W2: power basis, operating point and area budget
=========================================================

W1: release 1.3
===============

The breakdown reads the instance report of release 1.3's sign-off on its final layout (``make power-breakdown``).
The sign-off run used is S23's of ``scd_meco``, whose layout and views are byte for byte those of S16. The table
and the fixed figures add up to the run's power::

    power breakdown pass  506,003 instances, 55.011 mW as the run's 55.011 mW; build/power/breakdown.rst

The classes, the duties and the operating point are in the specification (Power, Power basis and Operating
point). The windows come from a probe bound into release 1.3's bench on the sign-off workload
(``make power-windows``), and each window is one ``signoff run ... --only power`` of a configuration of its own
(``make power-point-runs``, one job each, 878 to 1,189 s; a second run gave the same figures)::

    Frame 3 of the workload: first pixel at edge 868,207 (730769.4110 ns), last pixel at edge 906,246, search from
    edge 906,262 to 1,202,346 ... Pixel window 730769.2006 to 762821.1366 ns (38,080 cycles), blanking window
    762821.1366 to 1096134.3366 ns (396,000 cycles)

====================  ==========  ===========  ==============
window                cycles      release 1.3  cycles a frame
====================  ==========  ===========  ==============
whole workload        1,776,693   55.011 mW
pixel phase           38,080      52.343 mW    9,504,000
blanking, analysis    396,000     60.712 mW    396,000
4Kp120 frame                      52.678 mW    9,900,000
====================  ==========  ===========  ==============

T1: trial synthesis
===================

``make power-trial`` synthesizes release 1.3's RTL and the respin's at one thread in a folder of its own (release
1.3's netlist comes out byte for byte that of build/meco) and counts each as the floorplan stage does, with 2% of
the cells reserved for spares:

===================  ======  =========  ===========  =============  ===========  =================
netlist              cells   registers  clock gates  cell area um2  with spares  left to 57.5% um2
===================  ======  =========  ===========  =============  ===========  =================
release 1.0 netlist  38,156  11,221     4            6,116.8        56.30%       385.7
release 1.3 RTL      38,960  11,304     4            6,193.6        56.57%       300.1
respin RTL           38,718  11,312     12           6,170.4        56.49%       323.3
===================  ======  =========  ===========  =============  ===========  =================

The respin's netlist has 242 fewer cells than release 1.3's. The patch adds 8 registers and 8 clock gates; where
synthesis chose differently elsewhere was not traced.

W2: the respin
==============

The same two windows on the respin's final layout G2 (signoff/scd_lp_pixel.toml and scd_lp_analysis.toml, one
job each, 22 minutes)::

    power point  scd_lp: 23.930 mW at 4Kp120 (23.857 mW pixels, 25.681 mW analysis), 199.4 uJ a frame;
    54.6% below release-1.3's 52.678 mW

=====================  ===========  ==========  ======
window                 release 1.3  respin      cut
=====================  ===========  ==========  ======
pixel phase            52.343 mW    23.857 mW   54.4%
blanking, analysis     60.712 mW    25.681 mW   57.7%
4Kp120 frame           52.678 mW    23.930 mW   54.6%
=====================  ===========  ==========  ======

The goal at the operating point, at least 45% below release 1.3, is met. The windows are those of scale 2; at scale
32 the column sums and thumbnail n are accessed far less often (specification, Power, Operating point), so the
respin's figure is pessimistic by about 1.2 mW in the pixel phase. That projection is arithmetic, not a run.

========================================
S5: margins by path class after sign-off
========================================

We sorted the timing of the S5 sign-off of the final layout into path classes and read the worst path of each
class in full, to see where the margin of the final layout sits and what limits it. The sign-off's own timing
facts give one worst path per endpoint in func and shift mode at SS and FF, and they decide the classes and their
worst endpoints. OpenSTA was then run again on S5's layout, parasitics, views and constraints, one corner per
session at three threads, for the full reports of those endpoints and for every path between clk_core and clk_cfg.
All 24 rerun paths that the sign-off also lists have its slack to within 0.01 ps. The same script on S3, the
sign-off of the same layout before the views, gave the same table.

``make margins`` repeats this in about five and a half minutes and fails if a class has no path or an input cannot
be read. ``make margins-bad`` passes only when a sign-off without the running-minimum paths fails on that class
alone and a timing file cut short fails as unreadable.

Classes
=======

A path goes to the first class that takes it, by the instance names of its start and end points:

- Scan shift takes the paths into scan inputs (SI) and those from or to the scan ports.
- A clock crossing launches on one clock and captures on the other. The register clocks come from the sign-off,
  and those of the memories and clock gates are traced through the clock tree in the netlist.
- The record port takes the m_axis_rec_* ports, TREADY and u_gop's output register.
- AXI4-Lite takes the s_axil_* ports and u_cfg.
- Each unit takes the paths that end in it, and then those that start in it and end in no unit. The units are the
  SAD lanes (u_search.u_sad), the weight unit (u_search.u_weight), the histogram (u_hist and its three register
  files), the running minimum (u_search.u_best, the best_candidate module), the window loader (u_search.u_loader)
  and the window strips (u_search.u_strips).
- Other holds the rest, which is the pixel port, the downscaler, frame control, the classifier, the rest of u_gop
  and the search sequencer.

The window strips hold 5,632 of the 11,221 registers and feed the lanes, so they are a class of their own. Register
names below leave out the cell suffix that synthesis adds.

Func mode
=========

.. list-table::
   :header-rows: 1
   :widths: 14 9 40 9 40

   * - class
     - setup SS
     - worst setup path
     - hold FF
     - worst hold path
   * - record port
     - +82.8 ps
     - m_axis_rec_tready to u_gop.m_axis_rec_tdata[31]
     - +24.0 ps
     - m_axis_rec_tready to u_gop.rec_sent
   * - AXI4-Lite
     - +172.7 ps
     - s_axil_araddr[7] to u_cfg.s_axil_rdata[5]
     - +9.6 ps
     - s_axil_wstrb[0] to u_cfg.w_strb[0]
   * - SAD lanes
     - +36.5 ps
     - u_search.u_strips.working[1945] to u_search.u_sad.pair_sum[232]
     - +26.9 ps
     - u_search.u_sad.pair_sum[135] to u_search.u_sad.group_sum[33]
   * - weight unit
     - +42.0 ps
     - u_search.u_weight.acc[5] to u_search.u_weight.below
     - +30.1 ps
     - u_ctrl.s_p[8] to u_search.u_weight.mplier[8]
   * - histogram
     - +44.4 ps
     - u_hist.even_diff[1] to u_hist.hd_value[20]
     - +24.8 ps
     - u_pix.px_x[12] to u_hist.s0_x[12]
   * - running minimum
     - +47.4 ps
     - u_search.u_best.sad1[0] to u_search.u_best.sad1[21]
     - +21.8 ps
     - u_search.u_best.mv_sum_y[0] to u_ctrl.mv_sum[16]
   * - window loader
     - +45.8 ps
     - u_search.u_loader.b5_factor[1] to u_search.u_loader.product[13]
     - +24.9 ps
     - u_search.u_loader.blk_tile[2] to u_search.u_loader.a1_tile_col[2]
   * - window strips
     - +90.2 ps
     - u_search.u_loader.b6_bias[0] to u_search.u_strips.shadow[2508]
     - +16.2 ps
     - u_search.u_strips.working[1953] to u_search.u_strips.working[1945]
   * - scan shift
     - +293.0 ps
     - scan_in[4] to u_search.u_strips.working[2093] (SI)
     - +7.3 ps
     - u_search.u_strips.block[144] to u_search.u_strips.block[129] (SI)
   * - other
     - +55.3 ps
     - rst_core_n to u_ctrl.cnt_candidates[30]
     - +15.3 ps
     - s_axis_pix_tdata[4] to u_pix.in_luma[4]

Every unit's setup path is limited by logic depth. The worst paths hold 15 to 22 cells and 594 to 672 ps of cell
delay against 2 to 12 ps of wire, so placement costs almost nothing. The SAD lane computes the absolute
difference and the pair sum as a chain of 13 full adders. The weight unit's path is the compare that sets
``below``, the histogram's is the three-operand add of the difference sum, the loader's is the 8 x 7 weight
multiply, and the strips' path is the offset add and clamp in front of the shadow strip. The running minimum's worst path
is the 22-bit frame sum of SAD1, not the loop. The loop itself (the key compare into best_sad) has +84.2 ps, and the
histogram bypass (the word select and increment into wr_word) has +114.6 ps, where the register file's read data
starts the path. Clock skew, with the 5% derates and the reconvergence credit counted, takes 6.5 to 38.2 ps of
each setup path. The loader and strip paths lose the most (38.2 ps).

The port classes are limited by their budgets. TREADY has 463 ps outside and reaches the load enable of the
130-bit output register through six cells (174 ps) with 82.8 ps to spare. The AXI4-Lite read multiplexer takes 528 ps behind
842 ps at the 1683.4 ps period. In other, rst_core_n to the core counters is the worst path with its 337 ps budget,
14 cells and 27 ps of wire across the die.

The +7.3 ps of hold at FF is set by scan links, which func mode still times. Five of the six endpoints under
10 ps are scan links, four of them inside the window strips with no cell between QN and SI. The worst reads::

    Startpoint: u_search.u_strips.block[144]$_DFFE_PP_
    Endpoint: u_search.u_strips.block[129]$_DFFE_PP_
         29.0836  196.7760 v u_search.u_strips.block[144]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
          0.0388  196.8148 v u_search.u_strips.block[129]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
          8.0000  204.4904   clock uncertainty
        -22.9294  181.5610   clock reconvergence pessimism
          7.9393  189.5003   library hold time
                    7.3145   slack (MET)

The 29.1 ps clock-to-output covers the 7.9 ps library hold, the 8 ps uncertainty and 5.9 ps of skew after the
reconvergence credit. The hold repair aims at 5 ps, so a bare link that ends a little above that gets no buffer.
The ports' hold paths are among the worst. The first functional path is the AXI4-Lite input s_axil_wstrb[0] at
+9.6 ps, fourth of all endpoints, and AXI4-Lite inputs take eight of the fifty worst. Their input delay is 0 ps
from the clock's mean arrival, and the capturing register is clocked 21.1 ps after the register that the port
delay refers to, so one hold buffer carries the path. TREADY has +24.0 ps, the pixel inputs +15.3 ps and the outputs at least +42.1 ps. Inside the
units the worst hold is +16.2 ps on the working strip's shift path.

Memory paths are estimates, since the memories have typical views only. They are not limiting: at SS the worst is
+101.1 ps into a register file's read enable, and at FF every memory input has at least +50.9 ps of hold.

Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 12

   * - launch to capture
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - clk_core to clk_cfg (38 endpoints)
     - +377.7 ps
     - +591.9 ps
     - +99.3 ps
     - +40.8 ps
   * - clk_cfg to clk_core (153 endpoints)
     - +523.9 ps
     - +678.1 ps
     - +62.8 ps
     - +24.6 ps

The core-to-cfg paths are counter reads into u_cfg.s_axil_rdata and core events into the six status bits of
u_cfg. The cfg-to-core paths are settings sampled by u_ctrl.set_sample and by the geometry registers of u_pix. A clk_cfg that arrives later than clk_core at the block's pins comes out of
the core-to-cfg hold and the cfg-to-core setup slack, and an earlier one out of the other two. The block therefore
tolerates clk_cfg up to 40.8 ps later or 24.6 ps earlier than clk_core at its pins (99.3 ps and 62.8 ps at SS).
Both limits are hold paths at FF with one to three cells::

    Startpoint: u_cfg.set_key_interval[15]$_SDFFE_PP0P_
    Endpoint: u_ctrl.set_sample[26]$_DFF_P_
          0.5208  159.5538 ^ u_cfg.set_key_interval[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
          0.3380  216.4031 v u_ctrl.set_sample[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
          0.6814  182.4026 ^ u_ctrl.set_sample[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   24.5753   slack (MET)

The clk_cfg register that holds the setting is clocked 22.8 ps before the clk_core register that samples it,
with the derates counted. In the other direction u_ctrl.cnt_candidates[26] reaches u_cfg.s_axil_rdata[26] through two cells and a
hold buffer, and the capturing clk_cfg register is 28.8 ps later. The 8 ps hold uncertainty is already taken out of
both figures.

Shift mode
==========

Shift setup has +6,530.8 ps at SS, on u_cfg.set_flash_sad_thr[11] to scan_out[7], which is the tester's 3 ns output
budget behind five cells and 19.5 ps of wire to the south edge. Shift hold at FF is the same scan link as in func
mode, +7.3 ps.

What was not checked
====================

- The sign-off keeps one path per endpoint, so a class is seen only where its path is the worst at an endpoint.
  The crossings are the exception, because the rerun reads every crossing path.
- Hold at SS and the TT corner are not tabled. The worst hold at SS is +19.9 ps, again a scan link.
- The rerun takes its views from the sign-off's own script. With the kit's views of the sequential cells the timer
  found no path to a gated register's scan input in shift mode.
- The tolerated skew is the block's own share. It holds no uncertainty of the top level's.

====================================================
V1: the hand-off views, checked as the top uses them
====================================================

``make views`` built the views of the final layout of F1, and the project's view checks ran on them against the
sign-off reports of S5 (and, before it, of S3 on the same layout). Each check also ran on its bad input.

Views
=====

The constraints of both modes are written flat, one mode a session, with both corners loaded, so that each port
delay takes as reference the register nearest the mean clock arrival at both corners; the written driving cell
loses its library name and each memory derate is kept once. The parasitics are extracted from the final DEF with
the kit's rules after the platform's via resistances are set on the cut layers, which is sign-off's own
extraction: the file equals sign-off's SS.spef but for its date line. The first extraction, taken from the
router's database, was up to 6.8 ps away from sign-off in setup at SS (0.39 against 0.44 million resistors), and
the timing models now read the new file too. The tools' header lines give way to one line naming
``make views``, so two builds give the same bytes and the committed views name no tool.

Abstract and GDS
================

``make check-abstract`` (12 s) compares the LEF with the final DEF: SIZE 195.048 x 172.8 at the origin, all 277
signal pins with the DEF's direction, layer and rectangle (19 west and 131 east on M4, 106 north and 21 south on
M5), an obstruction over every layer that the block uses (M1 to M9 and the implant layers; a via layer counts as
covered when both its metals are), and VDD and VSS with 27 shapes each on M9 over the DEF's nine straps a net.
Moving s_axis_pix_tvalid to the east edge fails on that pin alone::

    shapes       FAIL  276 of 277 with the DEF's layer and rectangle: s_axis_pix_tvalid LEF M4 194.856 164.544 195.048 164.568, DEF M4 0 164.544 0.192 164.568
    sides        FAIL  18 west M4, 131 east M4, 106 north M5, 21 south M5; off the plan: s_axis_pix_tvalid on the east side, not west

``make check-gds`` (5 s) reads the GDS in KLayout: one top cell ``scd``, 228 cells below it, four of them empty,
all memory masters, which the kit ships without layout; all 279 pins labelled on their layer inside the pin. A
removed label and an empty cell placed in the top each fail on their own item.

Timing models
=============

``make check-liberty`` (3 s) builds a top that instantiates ``scd`` from each model, drives every input with a
BUFx4_ASAP7_75t_R, loads every output with 4 fF, applies the clocks, uncertainties and port budgets of the limits
and the 5% derate, and times it in OpenSTA, one corner a session. Every timed port has its arcs on its own clock;
the ports without arcs are the constant AXI4-Lite responses, the unread TDATA bits and scan_en, which func mode
holds at 0.

The model folds the insertion delay into its arcs, so its slack at the top differs from the block's by the
reference register's arrival L (304.8 and 311.0 ps at SS, 177.6 and 170.4 ps at FF, with the 5% derate): input
setup at the top is sign-off's plus L, input hold sign-off's minus L, outputs the other way round. What remains is
the part of the reference register's early-to-late spread that the derate does not explain, at most half the
spread of the model's own clock-path arcs (26.4 ps on clk_core and 5.7 ps on clk_cfg at SS, 21.2 and 4.0 ps at
FF), plus 5 ps at SS and 3 ps at FF for the difference between the flow's extraction and timer and sign-off's,
which its final report puts within 4.0 ps of setup and 1.9 ps of hold at SS. Sign-off names an input only where it
starts an endpoint's worst path, so input figures are judged on the upper side only. Worst differences against
the expected value, in ps:

===============  =========  =========  =========  =========
interface        SS setup   SS hold    FF setup   FF hold
===============  =========  =========  =========  =========
AXI4-Lite in     -17.0      +9.8       -8.7       +5.3
AXI4-Lite out    -4.0       -5.1       -1.1       -3.9
pixels in        -6.1       +10.2      -6.5       +6.8
records in       +5.7       +13.0      +2.8       +8.0
records out      -9.7       -10.1      -4.0       -6.4
===============  =========  =========  =========  =========

The AXI4-Lite setup figure is pessimistic by the extraction difference on the read path (155.3 ps in the flow's
timing against 172.7 ps in sign-off's). A copy of the SS model without the setup arc of s_axil_wvalid fails on
that port alone.

Constraint views
================

``make check-sdc`` (2.5 minutes) reads each mode's view with the netlist and parasitics views at SS and FF, one
session each, and compares the worst slack with sign-off's:

==========  =======================  =======================
mode        setup (view, sign-off)   hold (view, sign-off)
==========  =======================  =======================
func SS     +36.496, +36.496 ps      +19.916, +19.916 ps
func FF     +197.492, +197.430 ps    +7.315, +7.315 ps
shift SS    +6530.932, +6530.835 ps  +19.916, +19.916 ps
shift FF    +6757.146, +6757.113 ps  +7.315, +7.315 ps
==========  =======================  =======================

These figures are against the S3 report of the same layout. The tolerance is 1 ps: paths between registers agree
to 1 fs, and port paths differ only by the gap between the views' reference register and sign-off's, at most
0.6 ps here. Cutting both periods by 5 ps a clk_core cycle fails
func setup at both corners and nothing else.

What was not checked
====================

- The models hold func mode only; shift-mode timing and scan_en rest on the block's own sign-off.
- The abstract's obstructions cover the pins' layers over the whole block; no top-level router was run on it.
- The views' clock-to-output arcs carry no on-chip variation, which the integration notes ask the top to add.
- The gated registers of shift mode are timed only with the clock gate's clock arc made unconditional, as
  sign-off reads the kit's sequential Liberty; with the kit's files as shipped OpenSTA leaves them untimed.

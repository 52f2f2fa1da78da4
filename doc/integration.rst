=================
Integration notes
=================

These notes are for the owner of the transcoder's top level, who places ``scd`` as a hard macro. The block is
195.048 x 172.800 um, with its signal pins on M4 (west and east edges) and M5 (north and south edges) and its
supply pins on M9. Unless a figure names another run, it comes from the whole sign-off run S5 on the final layout
(runs/README.rst).

Release 2.0 adds the derivative ``scd_l128``, a separate hard macro with 128 SAD lanes and a search range of 24.
The last chapter (Derivative scd_l128) gives what its top needs. A chip may hold both blocks.

Release 3.0 replaces ``scd`` release 1.3 with ``scd`` 2.0, the power respin, which drops into the same place in the
top. Release 3.1 replaces ``scd`` 2.0 with ``scd`` 2.1 and ``scd_l128`` 1.0 with ``scd_l128`` 1.1, and release 3.2
replaces those with ``scd`` 2.2 and ``scd_l128`` 1.2, each in the same place. The next three chapters give what
changes for the top and what does not.

Release 3.2
===========

``scd`` 2.2 and ``scd_l128`` 1.2 close the open mini-GOP at every stream end (specification, Stream end). Both were
laid out anew from synthesis on their frozen dies, pins and memory places (runs G4 and D5). The figures are those
of the recorded sign-offs of run S31 and of the project's own checks on them (runs/r32_release_3_2.rst).

What does not change for the top:

- The abstracts: views/release-3.2/scd.lef and views/release-3.2/scd_l128/scd_l128.lef equal release 3.1's byte
  for byte. Outlines, pins, pin places, supply pins and keep-outs are unchanged.
- The port budgets, clocks, modes and constraints, the register map, the record format and ID.

What changes:

- Function at the ports: after backpressure, the records that the ring holds at a stream end leave once TREADY is
  high, closing the open mini-GOP at its last recorded frame, without waiting for another frame.
- Timing models (views/release-3.2): every arc is new. Worst setup inside the block at SS is +32.2 ps (``scd``) and
  +23.6 ps (``scd_l128``), worst hold at FF +7.3 ps and +6.9 ps. The AXI4-Lite inputs have +10.9 ps and +10.4 ps
  of hold at FF, the record port +41.8 ps and +84.7 ps of setup at SS (margins on S31), so the 10 ps of hold margin
  that the top leaves on its paths into the block still holds.
- Clock insertion from the clock pin to the sinks (``make check-arrivals-lp`` and ``make clock-report-l128`` on
  S31):

  ==========  =========  ===================  ====================  ====================
  block       clock      sinks                SS (ps)               FF (ps)
  ==========  =========  ===================  ====================  ====================
  scd 2.2     clk_core   11,074 registers     284 to 311, mean 296  157 to 184, mean 169
  scd 2.2     clk_core   memory clock pins    239 to 280            133 to 155
  scd 2.2     clk_cfg    264 registers        309 to 311, mean 310  168 to 171, mean 170
  scd_l128    clk_core   14,344 registers     319 to 340, mean 329  170 to 194, mean 185
  scd_l128    clk_core   memory clock pins    323 to 352            166 to 184
  scd_l128    clk_cfg    264 registers        312 to 314, mean 313  171 to 173, mean 172
  ==========  =========  ===================  ====================  ====================

  A top that balances by insertion delay must use these means in place of release 3.1's; the derivative's clock
  now arrives about 27 ps later at SS and 17 ps later at FF than in release 3.1. Every memory clock pin of ``scd``
  2.2 still arrives before its release 1.3 time (``make check-arrivals-lp``).
- clk_cfg skew that the block tolerates at its pins, at FF: 31.0 ps late or 37.8 ps early (``scd``), 36.3 ps late
  or 22.9 ps early (``scd_l128``).
- Scan: the chains are stitched anew by location. ``scd`` 2.2 has seven clk_core chains of 1,582 flip-flops and
  one clk_cfg chain of 264 (11,338 in all); ``scd_l128`` 1.2 six of 2,049, one of 2,050 and one of 264 (14,608)
  (``make checks-lp`` and ``make checks-l128`` on S32). The tester's patterns must be generated again from the new
  netlists. Scan ports and the shift mode are unchanged.
- Spares: the flow lays 59 groups (826 cells) in ``scd`` 2.2 and 72 groups (1,008 cells) in ``scd_l128`` 1.2, and
  every register lies within 17.3 and 17.0 um of a spare (``make check-spare-reach-lp`` and ``make
  check-spare-reach`` on S32).
- The pin and spare-group tables of the derivative in the chapter Derivative scd_l128 are written from D5 and hold
  for ``scd_l128`` 1.2; a metal-only fix on it picks its group from them.

Release 3.1
===========

``scd`` 2.1 and ``scd_l128`` 1.1 mend two faults of the frame-type path (specification, Classifier, Frame types and
Stream end). Both were laid out anew from synthesis on their frozen dies, pins and memory places (runs G3 and D4).
The figures are those of the recorded sign-offs of run S29 and of the project's own checks on them
(runs/r31_release_3_1.rst).

What does not change for the top:

- The abstracts: views/release-3.1/scd.lef equals release 3.0's and views/release-3.1/scd_l128/scd_l128.lef equals
  scd_l128 1.0's, byte for byte. Outlines, pins, pin places, supply pins and keep-outs are unchanged.
- The port budgets, clocks, modes and constraints; the SDC of each mode is written from the same constraints, and
  only the reference registers of the port delays are other registers of the new layouts.
- The register map, the record format and ID.

What changes:

- Function at the ports. A frame that follows a flash is no longer marked a flash, so records of strobing content
  differ from release 3.0's. After 2^21 clk_core cycles (1.77 ms) without a pixel beat the stream has ended: an open
  frame is cut short (STATUS SHORT, a flagged record), and the records of every started frame leave within
  2^21 + 100 cycles of the last beat. A source that pauses longer than that between frames gets its open mini-GOP
  closed at each pause; an uninterrupted stream at 4Kp120 or 8Kp30 never pauses that long.
- Timing models (views/release-3.1): every arc is new. Worst setup inside the block at SS is +50.3 ps (``scd``) and
  +22.4 ps (``scd_l128``), worst hold at FF +8.0 ps and +7.6 ps. The AXI4-Lite inputs have +10.3 ps and +8.7 ps of
  hold at FF, the record port +89.3 ps and +73.3 ps of setup at SS (margins on S29), so the 10 ps of hold margin
  that the top leaves on its paths into the block still holds.
- Clock insertion from the clock pin to the sinks (``make check-arrivals-lp`` and ``make clock-report-l128`` on
  S29):

  ==========  =========  ===================  ====================  ====================
  block       clock      sinks                SS (ps)               FF (ps)
  ==========  =========  ===================  ====================  ====================
  scd 2.1     clk_core   11,071 registers     295 to 310, mean 301  157 to 177, mean 168
  scd 2.1     clk_core   memory clock pins    229 to 278            129 to 152
  scd 2.1     clk_cfg    264 registers        318 to 321, mean 320  173 to 176, mean 175
  scd_l128    clk_core   14,341 registers     291 to 308, mean 302  153 to 175, mean 168
  scd_l128    clk_core   memory clock pins    286 to 321            148 to 164
  scd_l128    clk_cfg    264 registers        320 to 322, mean 321  174 to 176, mean 175
  ==========  =========  ===================  ====================  ====================

  The timing models fold these delays into their arcs. A top that balances by insertion delay must use these means
  in place of release 3.0's. Every memory clock pin of ``scd`` 2.1 still arrives before its release 1.3 time, by
  20.7 to 57.9 ps at SS and 2.3 to 24.2 ps at FF.
- The skew between clk_core and clk_cfg at the pins that the block tolerates, from the hold slack of the worst
  crossing paths at FF: 27.9 ps with clk_cfg late and 31.9 ps early on ``scd`` 2.1, 35.3 ps late and 27.8 ps early on
  ``scd_l128`` 1.1 (margins on S29). The 20 ps each way that we ask of the top still holds.
- Power: an estimated 20.38 mW (``scd``) and 58.41 mW (``scd_l128``) on the sign-off workload at SS, on the basis
  of release 3.0. The blocks' own static drop is 0.53% (3.3 mV) and 1.89% (11.9 mV).
- Scan: the chains are stitched anew by location. ``scd`` 2.1 has seven clk_core chains of 1,581 or 1,582
  flip-flops and one clk_cfg chain of 264 (11,335 in all); ``scd_l128`` 1.1 seven of 2,048 or 2,049 and one of 264
  (14,605). The tester's patterns must be generated again from the new netlists. Scan ports and the shift mode are
  unchanged.
- Spares: the flow lays 60 groups (840 cells) in ``scd`` 2.1 and 70 groups (980 cells) in ``scd_l128`` 1.1, and
  every register lies within 17.4 and 16.8 um of a spare.
- GDS: all masks are new; the memories stay black boxes for the top to fill.

Release 3.0
===========

``scd`` 2.0 has release 1.3's function at the ports, its die, pins, pin places, supply pins and memory places, and
its register map. Each memory's clock now runs behind a clock gate of its own that opens only on the cycles in
which the memory is read or written, and the block is laid out anew from synthesis (specification, Power). The
figures are those of the recorded sign-off GS1 and of the project's own checks on it (runs/g2_scd_lp.rst).

What does not change for the top:

- The abstract: views/release-3.0/scd.lef equals release 1.3's but for its first comment line (make
  check-abstract-release-lp). The outline, the pins and their layers and places, the supply pins and the keep-out
  are release 1.3's.
- The port budgets, the clocks and their periods, the modes and the constraints. The SDC of each mode is written
  from the same constraints as release 1.3's.
- The function at the ports. Release 1.3's bench runs give the same records and register reads on the respin's
  RTL (make lp-bench).

What changes:

- Timing models (views/release-3.0): every arc is new, since the layout is. The worst setup path inside the block
  has +43.3 ps at SS (release 1.3: +36.5 ps) and the worst hold +7.8 ps at FF (+8.1 ps). The record port has
  +76.8 ps of setup at SS and the AXI4-Lite inputs +10.6 ps of hold at FF (margins on GS1).
- Clock insertion: the register tree is about 21 ps earlier than release 1.3's, and the memory clock pins arrive
  before release 1.3's at both corners (make clock-report-lp on GS1):

  =========  ===================  ====================  ====================
  clock      sinks                SS (ps)               FF (ps)
  =========  ===================  ====================  ====================
  clk_core   11,048 registers     276 to 301, mean 284  148 to 175, mean 159
  clk_core   memory clock pins    234 to 270            127 to 144
  clk_cfg    264 registers        281 to 283, mean 282  152 to 155, mean 153
  =========  ===================  ====================  ====================

  The timing models fold these delays into their arcs. A top that balances by insertion delay must use the means
  above in place of release 1.3's (305 and 311 ps at SS, 178 and 171 ps at FF).
- The skew between clk_core and clk_cfg at the pins that the block tolerates, from the hold slack of the worst
  crossing paths at FF, is 32.1 ps with clk_cfg late and 30.4 ps with clk_cfg early (85.4 and 66.4 ps at SS). The
  20 ps each way that we ask of the top still holds.
- Power: an estimated 20.36 mW on the sign-off workload at SS against 55.0 mW, and 23.93 mW at the 4Kp120
  operating point against 52.68 mW (runs W1 and W2). The memories' Liberty part falls from 36.2 mW to 1.9 mW; the
  specification's fixed figures (8.8 mW) stay, and the basis is that of release 1.3 (Power below). The block's own
  static drop is 0.62% (3.9 mV) on VDD and 0.54% on VSS, against 1.89%, so the top's grid may take up to 2.38% down
  to the block's pins.
- Scan: the eight chains are stitched anew by location. Seven clk_core chains of 1,578 or 1,579 flip-flops and one
  clk_cfg chain of 264 hold the respin's 11,312 flip-flops, so the tester's patterns must be generated again from
  the respin's netlist. Scan ports and the shift mode are unchanged, and every memory gate is open in shift.
- Spares: the flow lays 57 groups of release 1.2's mix (912 cells), and every register lies within 17.1 um of a
  spare. Release 1.3's used-spare table does not apply, since the layout is new and none is used.
- GDS: all masks are new; the memories stay black boxes for the top to fill, as before.

Release 1.3
===========

Release 1.3 was the hand-off until release 3.0. It is release 1.2 with the first metal-only fix: the core reset leaves the
start match of frame control, and two spares of group c09 gate the self-clear, the key count capture and
open_forced with it instead (specification, Floorplan, First metal-only change). No output can see the fix, so the
function at the ports is that of release 1.1. For the top:

- Pins: none change. The outline, the pins and their places, the supply pins and the abstract are unchanged, and
  the LEF of release 1.3 is byte for byte that of 1.0, 1.1 and 1.2.
- Timing models (views/release-1.3): rst_core_n's setup arc to clk_core, which ran through the start match, is up
  to 43.3 ps shorter at SS and 13.2 ps at FF. Every other arc moves by 0.3 ps or less. The constraints name
  another reference register for the port budgets, one whose clock arrives as near the mean.
- Masks: the GDS differs from release 1.2's on V1, M2, V2, M3, V3 and M4 and on no other layer (make
  checks-meco), so a mask order takes those six. The base layers, M1 and M5 to M9 are those of release 1.2.
- The clock trees and the scan chains are unchanged. Neither spare used is a flip-flop.
- Setup slack at SS is +36.5 ps, on release 1.0's worst path, from u_search.u_strips.working[1945] into the SAD
  tree's pair_sum[232], and hold slack at FF +8.1 ps (run S16). Power on the workload is 55.0 mW and the static
  drop 1.89%, estimates as before.

Spares left
-----------

Group c09 (at 158.4, 138.2 um) has used its AO22 and one inverter, spare_c09_ao22_0 and spare_c09_inv_0, which the
used-spare table (flow/spare_used.tsv) lists. Its other twelve spares, its ties and the 54 other groups stay as
release 1.2 laid them, so 768 of the 770 spares are free.

Release 1.2
===========

Release 1.2 was the hand-off before 1.3. It is release 1.1 with 55 groups of spare cells in its base layers, so
that a later functional fix needs new metal and via masks only. Its function, ports and registers are those of
release 1.1. For the top:

- The outline, the pins and their places, the supply pins and the abstract are unchanged. The LEF of release 1.2
  is byte for byte that of 1.0 and 1.1.
- The timing models and the written constraints are new files (views/release-1.2), written from the 1.2 layout.
  The constraints name another reference register for the port budgets, one whose clock arrives as near the mean
  as 1.1's. The project's own checks held the models and the constraints against sign-off's timing (S13).
- The clock trees are unchanged: the spare flops' clocks are tied low, so they add no clock load, and the insertion
  delays are those of release 1.1 (tables below). The router moved one leaf wire of a gated clock.
- The scan chains are unchanged. The spare flops are in no chain.
- Setup slack at SS is +11.7 ps and hold slack at FF +8.1 ps (run S13). The block tolerates the same skew between
  its clocks as release 1.1 (34.0 ps late, 25.0 ps early at FF, margins by class on S13).
- Leakage at SS rises from 1.325 to 1.334 mW. Power on the workload is 55.0 mW and the static drop 1.89%, estimates
  as before.

Spare cells
-----------

Every group holds the same cells, named spare_GROUP_ROLE. GROUP is c (a control region) or d (the data path) and two
digits; build/spares/reports/spare_groups.tsv lists every group's point. Every input is tied, the flops' clock,
scan enable and scan input too, and every output is open.

=====================  ======  ===============================================================================
cell                   count   a fix uses it as
=====================  ======  ===============================================================================
SDFHx1, RVT            2       a register: CLK joined to a leaf of its clock, D and the output rewired
INVx2, LVT             3       an inverter, or the second half of an AND, OR or multiplexer
BUFx2, LVT             1       a buffer for a new load or a hold fix
NAND2x1, NOR2x1, LVT   1 each  an inverter, NAND or NOR; inputs wait at the passing level (high, low)
AOI21x1, OAI21x1, LVT  1 each  NAND or NOR with a set or clear term
AO22x1, LVT            1       an AND2 as it stands (B inputs low), or a multiplexer with an inverter
AO32x1, OA332x1, LVT   1 each  wide AND-OR and OR-AND terms
XOR2x1, LVT            1       a comparator bit or an inverter under control
TIELOx1, TIEHIx1, RVT  1 each  the group's constants
=====================  ======  ===============================================================================

A lattice point is a control point where at least a quarter of the registers around it belong to frame control,
the register file, the classifier or the GOP restructurer:

===========  =====  ======  ==========================================================================
points       pitch  groups  farthest register from a spare of each kind (run E2)
===========  =====  ======  ==========================================================================
control      15 um  29      15.7 um for the register file, the classifier and the GOP restructurer
data path    30 um  26      26.7 um (pixel input) to 39.7 um (downscaler); 36.6 um for frame control's
                            search result registers beside the search engine
===========  =====  ======  ==========================================================================

A fix is a metal change: it cuts a tie net at a spare's input and joins the input to the logic it serves, and joins
the spare's output to the loads that move. The specification (Floorplan, First metal-only change) maps the first
planned fix, which takes the core reset out of frame control's start match, onto one group.

Release 1.1
===========

Release 1.1 was the hand-off before 1.2. It adds the KEY_AT register (0x028), with which the host names a frame that
must be a key frame (a splice point), and the FORCED bit (23) of the record, which marks that frame. The interface
specification gives both, with the rules for requests that meet. The change was laid into the routed database of
release 1.0 by one ECO stage, so for the top:

- The outline, the pins and their places, the supply pins and the abstract are unchanged. The LEF of release 1.1
  is byte for byte that of 1.0.
- The ports and the port budgets are unchanged. The timing models and the written constraints are new files
  (views/release-1.1): the models' arcs follow the new paths, and the constraints name another register as the
  reference of the port budgets, the one whose clock arrives nearest the mean.
- The clock insertion delays moved by at most 2.5 ps at SS (tables below); the 83 new flip-flops hang on existing
  leaves of the trees.
- Scan chains 5, 6 and 7 are longer, and chain 5 now inverts (Scan).
- Setup slack at SS is +12.3 ps (+36.5 ps in 1.0), on a new path from rst_core_n into frame control, and hold
  slack at FF +8.1 ps (run S8). The worst AXI4-Lite hold path at FF has +8.1 ps (+9.6 ps in 1.0).
- Power at SS on the workload is 55.0 mW and the static drop 1.89%, both estimates on the basis of release 1.0
  (run S8).

Release 1.0 still builds from the same checkout (``make final views``), and its views stay in views/.

Views
=====

``make views`` writes the hand-off sets of the three releases: release 1.2 into build/spares/views (``make
spares-views`` alone), release 1.1 into build/splice/views and release 1.0 into build/flow/views. The abstract, the
timing models and the constraints are also committed, in views/release-1.2, views/release-1.1 and views/, and each
whole sign-off run holds them equal to a new build. The files are named alike in all three releases.

================  ================  ===========================================================================
file              committed         contents
================  ================  ===========================================================================
scd.gds           no (90 MB)        the merged layout: standard cells from the kit's GDS, top cell ``scd``
scd.lef           views/            outline, one pin per port, obstructions on M1 to M9, supply pins on M9
scd_slow.lib      views/            timing model at SS (0.63 V, 100 C), written in a session with that corner alone
scd_fast.lib      views/            timing model at FF, written in a session of its own
scd_func.sdc      views/            the functional constraints as the block was signed off, written flat
scd_shift.sdc     views/            the scan-shift constraints, written flat
scd.v             no (6.0 MB)       the final netlist, with scan, without taps and fillers
scd_slow.spef,    no (81 MB each)   parasitics extracted from the final DEF with the kit's rules; the rules hold one
scd_fast.spef                       model, so both files carry the same extraction
================  ================  ===========================================================================

Each view has been checked as the top uses it (``make checks`` after a whole sign-off run):

- The abstract against the final DEF: outline, every pin with the DEF's layer, rectangle and planned side,
  obstructions over every layer that the block uses, supply pins on M9 along the M9 straps.
- The GDS in KLayout: one top cell ``scd``, every pin labelled on its pin layer at the abstract's position, no
  empty cell but the memories.
- The timing models in OpenSTA, in a small top that drives every input with a BUFx4_ASAP7_75t_R, loads every
  output with 4 fF and applies the port budgets below. Every timed port has setup and hold arcs, or a
  clock-to-output arc, on its own clock, and each interface's slack agrees with the block's sign-off once the
  insertion delay that the model folds in is taken out (the check states its tolerance).
- The constraints with the netlist and parasitics views: the worst setup and hold slack of each mode at SS and FF
  are sign-off's within 1 ps.

The kit has no layout for the four memory masters (fakeram7_256x256, fakeram_256x64, fakeram7_128x64,
fakeregfile_128x64). They are black boxes in scd.gds, referenced but not defined, and sign-off's DRC and LVS take
them as their LEF pins. The top must merge the memories' own layout when one exists.

The timing models carry the block's 5% on-chip variation in their setup and hold arcs but not in their
clock-to-output arcs, so the top must derate the model's delays as it derates its own cells. The shift-mode
constraints time the registers behind the four clock gates only where the gate's clock arc is unconditional;
with the kit's Liberty as shipped, OpenSTA leaves them untimed in shift mode, as the sign-off's own reading does
not.

Outline and pins
================

The outline and the pin places were frozen at RTL freeze and are the contract with the top level. The
floorplan takes them from fixed figures, so later netlists cannot move them.

.. include:: pin_table.rst

Pixel pins are on the west edge, record pins on the east edge, AXI4-Lite on the north edge, and clocks, resets and
scan on the south edge. The encoders sit across the die from the pixel source, which is why the records leave
from the east edge with the larger output budget.

Keep-out and routing over the block
-----------------------------------

The abstract obstructs M1 to M9 over the whole outline, so the top routes no signal across the block. Pins are
reached from outside the edge on their own layer, so we ask for a placement halo of 5 um around the outline, in
which the top may route but not place. The block's rows stop 2.16 um inside its outline. The top's M9 supply
straps may run over the block only on the block's own M9 straps, which are its supply pins.

Clocks
======

clk_core is the 1.188 GHz pixel clock. clk_cfg must be clk_core divided by two outside the block, with rising
edges aligned at the block's pins. Every crossing between the two is a synchronous path timed inside the block.

Insertion delay from the clock pin to the sinks (``make clock-report``, each corner in a session of its own on the
final database and the parasitics view):

=========  =======================  ====================  ====================
clock      sinks                    SS (ps)               FF (ps)
=========  =======================  ====================  ====================
clk_core   10,975 registers         295 to 317, mean 305  162 to 185, mean 178
clk_core   memory clock pins        278 to 312            147 to 161
clk_cfg    246 registers            310 to 312, mean 311  169 to 172, mean 171
=========  =======================  ====================  ====================

In releases 1.1 and 1.2 (the same report on their layouts, runs S9 and S13) the memory pins are unchanged, and:

=========  =======================  ====================  ====================
clock      sinks                    SS (ps)               FF (ps)
=========  =======================  ====================  ====================
clk_core   11,040 registers         295 to 320, mean 305  163 to 185, mean 178
clk_cfg    264 registers            310 to 315, mean 312  169 to 174, mean 171
=========  =======================  ====================  ====================

Sign-off counts the port budgets from the mean arrival at the registers, which it reads as 304.8 ps (clk_core)
and 311.0 ps (clk_cfg) at SS and 177.6 ps and 170.4 ps at FF, the figures of the report above. The memories are
clocked up to 27 ps ahead of the registers, inside the block's own timing. The timing models fold these delays into
their arcs, so a top that balances its own registers against the models needs no further figure. A top that
balances by insertion delay must balance its registers that talk to the block against the means above, and must
give the block's two clocks the same arrival at its pins.

The block tolerates a skew between the two clocks at its pins of at most 40.8 ps with clk_cfg late and 24.6 ps
with clk_cfg early, the hold slack of the worst crossing paths at FF after the 8 ps hold uncertainty (run S5,
margins by class). At SS the same paths allow 99.3 ps and 62.8 ps. Setup leaves far more. In release 1.1 the
read multiplexer of the register file changed, and the worst core-to-cfg hold path at FF (a counter into the read
data) has +34.0 ps, the worst cfg-to-core one +25.0 ps (run S8, margins by class), so the block tolerates 34.0 ps
with clk_cfg late and 25.0 ps with clk_cfg early. We ask the top to keep the skew between clk_core and clk_cfg at
the block's pins within 20 ps each way, to leave room for its own variation.

Port timing
===========

Every input, the clocks included, is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF. Budgets are
external delays counted from the mean clock arrival at the block's registers, so the top's budgets and the block's
insertion delay add.

=======================  ==========  ===========================================================
ports                    clock       external delay
=======================  ==========  ===========================================================
s_axis_pix_*             clk_core    337 ps input
m_axis_rec_*             clk_core    463 ps output, 463 ps on TREADY
s_axil_*                 clk_cfg     842 ps each way
rst_core_n, rst_cfg_n    own clock   337 ps and 842 ps
scan_*                   own clock   30% of the 10 ns shift period each way
=======================  ==========  ===========================================================

m_axis_rec_tready drives the load enable of the record output register directly. A registered TREADY at the top
would repeat or drop records.

Hold margin
-----------

The worst hold slack inside the block is +7.3 ps at FF, on scan links that func mode still times; the worst port
hold path is the AXI4-Lite input s_axil_wstrb[0] at +9.6 ps, and outputs have at least +42.1 ps (run S5, margins
by class). Flat timing of a block inside a top has read hold 4 to 6 ps worse than the block alone, so the top
should leave at least 10 ps of hold margin on the paths into the block's inputs and keep its clock skew to the
block within the figures above.

Resets
======

rst_core_n and rst_cfg_n are synchronous and active low, each driven from a register on its own clock. Either may
be asserted alone:

- rst_core_n alone resets every clk_core register: no frame is open, the history and the record store are empty,
  the counters are zero and m_axis_rec_tvalid is low. Records not yet emitted are lost. The register file keeps
  its settings, and the first frame after the release is a key frame.
- rst_cfg_n alone resets the register file: the settings return to their reset values, the sticky bits clear and
  the AXI4-Lite ready and valid outputs are low, so a transfer in progress is dropped. The core keeps running and
  reads the settings at the next start of frame.

The interface specification gives the full rules, in its section on resets.

Scan
====

There are eight chains, stitched by location. Chains 0 to 6 are on clk_core and chain 7 on clk_cfg; scan_in[i]
feeds chain i and scan_out[i] ends it. scan_en is active high and reaches every scan flip-flop through its own
buffer tree. In shift mode both clocks run at 100 MHz and scan_en is 1.

=======  ========  ===========  ==================  =============  ==================
chain    clock     flops, 1.0   flops, 1.1 and 1.2  polarity, 1.0  polarity, 1.1, 1.2
=======  ========  ===========  ==================  =============  ==================
0        clk_core  1,567        1,567               inverting      inverting
1 to 4   clk_core  1,568        1,568               not inverting  not inverting
5        clk_core  1,568        1,585               not inverting  inverting
6        clk_core  1,568        1,616               not inverting  not inverting
7        clk_cfg   246          264                 not inverting  not inverting
=======  ========  ===========  ==================  =============  ==================

The 110 spare flops of release 1.2 are on no chain.

ASAP7 scan flip-flops have only an inverted output, so a chain inverts its data when it holds an odd number of
inversions along its links. The scan shift check shifts a pattern through each chain with the kit's cell models
and reports its length and polarity.

Power
=====

The supply pins VDD and VSS are the block's vertical M9 straps, 1.6 um wide at a 21.6 um pitch, nine for each net.
Inside, the grid has M1 and M2 rails, M5 and M6 straps and M8 straps joined to the M9 ones.

At SS the block draws an estimated 54.8 mW on the bench's workload, 45.0 mW of it in the memories. The memories'
share is the sum of two parts, as the sign-off command computes it: the kit's typical-only Liberty at the
workload's activity (36.2 mW), and the specification's fixed figures on top (2.0 mW for each 256 x 256 thumbnail,
0.8 mW for the 256 x 64 record store, 0.5 mW for the 128 x 64 column-sum memory and each register file, 8.8 mW in
all). The static drop used the same power for each instance. Counted at the specification's figures alone, the
block would draw about 18.6 mW. The figure is therefore an estimate above the specification's basis.

The static drop limit of 3% per rail is the whole chip's. The block's own drop, with ideal supplies at its M9
pins, is 1.89% (11.9 mV) on VDD and 1.32% on VSS, at the histogram register files. The top must keep its own grid
down to the block's pins within the remaining 1.1%.

Derivative scd_l128
===================

``scd_l128`` is release 1.3's design with 128 SAD lanes and a search range of 24, hardened on an outline of its own
(specification, Derivative scd_l128). Its ports, port budgets, modes, resets, memories and register map are those of
``scd``, and it is handed over as a separate macro. Unless a figure names another run, it is that of ``scd_l128``
1.0 and comes from the recorded sign-off DS2 on layout D3, or from the project's own checks on that layout and run
(runs/d3_l128.rst). The chapters Release 3.1 and Release 3.2 give the figures of 1.1 and 1.2, and the pin and
spare-group tables below are written from the layout of 1.2, D5.

What differs from scd
---------------------

==========================  =================================  =================================
item                        ``scd`` (release 1.3)              ``scd_l128``
==========================  =================================  =================================
ID (0x000)                  0x53434401                         0x53434402
search range                16 pixels each way                 24 pixels each way
candidates a cycle          1                                  2 (a pair of dx)
CANDIDATES (0x050)          candidates evaluated               half the candidates, rounded down
SEARCH_CYCLES a frame       294,030 at 120 x 68                330,750 at 120 x 68
outline                     195.048 x 172.800 um, 33,704 um2   221.778 x 172.800 um, 38,323 um2
placed cells                46,492                             60,538
flip-flops (scan)           11,304 and 110 spares              14,582 and 134 spares
spare groups                55 groups, 880 cells               67 groups, 1,072 cells
power at SS, workload       55.0 mW                            58.4 mW
==========================  =================================  =================================

The interface specification gives ID and CANDIDATES for each size. Software tells the two blocks apart by ID
bits 7:0 and must scale CANDIDATES by two on ``scd_l128``.

Outline and pins
----------------

The die is 26.730 um wider than that of ``scd`` and as high. Every pin keeps the edge, layer and order it has on
``scd``. The west and east pins keep their y positions, the north pins move east by 26.736 um and the south pins by
13.344 um, in whole M5 tracks. The outline and pins were frozen at the derivative's RTL freeze.

.. include:: pin_table_l128.rst

The keep-out is that of ``scd``. The abstract obstructs M1 to M9 over the whole outline, so the top routes no
signal across the block, and we ask for a placement halo of 5 um around it. The top's M9 supply straps may run
over the block only on its own M9 straps.

Clocks
------

clk_core and clk_cfg are as for ``scd``: clk_cfg is clk_core divided by two outside the block, with rising edges
aligned at the block's pins. Insertion delay from the clock pin to the sinks (``make clock-report-l128`` on D3,
each corner in a session of its own on the final database and the parasitics view):

=========  =======================  ====================  ====================
clock      sinks                    SS (ps)               FF (ps)
=========  =======================  ====================  ====================
clk_core   14,318 registers         305 to 331, mean 315  167 to 190, mean 183
clk_core   memory clock pins        313 to 344            163 to 180
clk_cfg    264 registers            334 to 335, mean 334  178 to 181, mean 180
=========  =======================  ====================  ====================

Sign-off counts the port budgets from the mean arrival at the registers, 315.1 ps (clk_core) and 334.5 ps
(clk_cfg) at SS and 183.2 ps and 180.0 ps at FF (DS2). These are 6 to 24 ps more than on ``scd``, so a top that
balances by insertion delay must balance its registers that talk to ``scd_l128`` against these means, not those of
``scd``. The memories are clocked up to 29 ps after the register mean at SS, inside the block's own timing. The
timing models fold all of this into their arcs.

The block tolerates a skew between the two clocks at its pins of at most 33.0 ps with clk_cfg late and 30.2 ps
with clk_cfg early, the hold slack of the worst crossing paths at FF after the 8 ps hold uncertainty (DS2, ``make
margins-l128``). At SS the same paths allow 77.3 ps and 84.2 ps. We ask the top to keep the skew between clk_core
and clk_cfg at the block's pins within 20 ps each way, as for ``scd``.

Port timing and hold margins
----------------------------

The port budgets, drivers and loads are those of ``scd`` (Port timing above), and the same constraints apply. The
worst hold slack of each interface at FF in func mode (DS2):

=====================  ========  ============================================================
interface              hold      worst path
=====================  ========  ============================================================
s_axis_pix_*           +17.7 ps  s_axis_pix_tdata[0] into the pixel input register
m_axis_rec_*           +25.9 ps  m_axis_rec_tready into the record output register
s_axil_*               +8.4 ps   s_axil_wstrb[2] into the write strobe register
rst_core_n             +43.5 ps  into the GOP restructurer's memory enable
rst_cfg_n              +80.4 ps  into the register file
scan_in[*]             +16.6 ps  into the first flop of chain 5
=====================  ========  ============================================================

Inside the block the worst hold slack is +6.9 ps at FF, on a scan link that func mode still times; at SS it is
+24.8 ps and at TT +15.7 ps. Flat timing of a block inside a top has read hold 4 to 6 ps worse than the block
alone, so the AXI4-Lite inputs keep only a few picoseconds. The top must leave at least 10 ps of hold margin on its
paths into the block's inputs, as for ``scd``, and keep its clock skew to the block within the figures above.

Resets and scan
---------------

The resets behave as on ``scd`` (Resets above). There are eight chains, stitched by location, with scan_in[i]
feeding chain i and scan_out[i] ending it. scan_en is active high and reaches every scan flip-flop through its own
buffer tree. In shift mode both clocks run at 100 MHz and scan_en is 1. The scan shift check on D3 (``make
check-scan-shift-l128``) gave:

=======  ========  =====  =============
chain    clock     flops  polarity
=======  ========  =====  =============
0, 1     clk_core  2,045  inverting
2        clk_core  2,046  not inverting
3        clk_core  2,045  inverting
4        clk_core  2,046  not inverting
5        clk_core  2,045  inverting
6        clk_core  2,046  not inverting
7        clk_cfg   264    not inverting
=======  ========  =====  =============

The 134 spare flops are on no chain.

Power
-----

The supply pins VDD and VSS are ten vertical M9 straps each, 1.6 um wide at a 21.6 um pitch (pin table above). At
SS the block draws an estimated 58.4 mW on the bench's workload, 45.0 mW of it in the memories on the same two-part
basis as ``scd`` (the kit's typical-only Liberty plus the specification's fixed figures). Counted at the
specification's figures alone it would draw about 22.2 mW. Leakage at SS is 1.415 mW. The block's own static drop,
with ideal supplies at its M9 pins, is 1.89% (11.9 mV) on VDD and 1.32% on VSS, at the histogram register files,
so the top must keep its own grid down to the block's pins within the remaining 1.1% of the chip's 3%.

Spare cells
-----------

Every group holds the cells of a ``scd`` group (Spare cells above), named spare_GROUP_ROLE and tied the same way.
The groups lie on a lattice of control and data-path points, and on D5, whose 72 groups the table lists, every
register of each unit lies within 17.0 um of a group (``make check-spare-reach`` on S32; 16.8 um on D3 and D4). A
metal-only fix on ``scd_l128`` 1.2 picks its group from this table:

.. include:: spare_groups_l128.rst

Views
-----

``make l128-views`` writes the hand-off set into build/l128/views, named after the block: scd_l128.gds (top cell
``scd_l128``, standard cells merged from the kit's GDS, the memories black boxes as in scd.gds, via cells prefixed
with the block's name), scd_l128.lef, scd_l128_slow.lib and scd_l128_fast.lib (each written in a session with its
corner alone), scd_l128.v (the final netlist with scan), scd_l128_slow.spef and scd_l128_fast.spef, and
scd_l128_func.sdc and scd_l128_shift.sdc. The abstract, models and constraints are committed in views/scd_l128, and
each whole sign-off run holds them equal to a new build. The view checks of ``scd`` run on them (``make
checks-l128``): the abstract against the final DEF, the GDS's top cell and labels, the models in a small top
against DS2's slack, and the constraints against DS2's slack in each mode.

``make check-side-by-side`` holds the views of ``scd`` release 1.3 and ``scd_l128`` together: no LEF macro, library,
Liberty cell or GDS cell of one is named as one of the other, except the kit's standard cells and the four memory
masters.

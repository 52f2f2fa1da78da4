=============
Release notes
=============

Release 3.2
===========

Release 3.2 holds ``scd`` 2.2, signed off as the level ``scd_lp``, and ``scd_l128`` 1.2. Both mend a fault of the
stream end that ``scd`` 2.1 and ``scd_l128`` 1.1 shared, and that the shared sources held at every LANES. Both
blocks keep their die, pins, pin places, supply pins, memory places and abstracts byte for byte, so each drops into
the top in place of its release 3.1 version; timing models, constraints' reference pins, scan chains and masks are
new, since both were laid out anew from synthesis (runs G4 and D5).

Run S31 recorded the sign-offs of both blocks with ``make signoff``: SIGNOFF PASS on ``scd_lp``, ``scd_l128`` and
``scd_meco``, and runs/signoff.csv rows of both blocks written anew. Run S32 ran both blocks' sign-offs with
``--release`` on the final commit: SIGNOFF PASS, release true, 30 checks passed on each, and every own check passed. Release 3.1 still builds from
commit 9e095fc.

What changed
------------

- Function: at a stream end the open mini-GOP closes with its last recorded frame as the P anchor, whatever becomes
  of the records of the end, and every record that the ring holds leaves once TREADY is high without waiting for
  another frame (specification, Stream end). Before, a full ring at the end, or an end that brought no record, left
  those frames held until the next start of frame. A stream with room in the ring at its end is unchanged.
- RTL: release 3.2's patch (r32/rtl.patch) after release 3.1's: the classifier's close request and the
  restructurer's close at the last written slot.
- Verification: the mends' bench (``make r31-bench``) runs nine new cases on twelve RTLs, 528 verdicts as written
  down before the runs (run N3); ten mutants of the new lines, 8 caught (``make r32-mutants``, run N4).
- Layout: both blocks anew from synthesis; the derivative holds the nets between its functional ports and their
  buffers from detailed placement on, since setup repair removed one port buffer in its first try.
- Documents: the specification states the close at a stream end; the design review gains rows 61 to 64.

Hand-off set of release 3.2
---------------------------

The views come from the final layouts of G4 (``make lp-views``, named ``scd``) and D5 (``make l128-views``) and are
committed in views/release-3.2 and views/release-3.2/scd_l128, where each rebuild is compared with them by the
sign-off command. GDS, netlist and parasitics are written to build/lp/views and build/l128/views, as for release
3.1.

Known limitations
-----------------

Those of release 3.1 hold, but for the records held at a stream end with a full ring and the constraint views'
check, which passes on G4. And:

- The constraint views' check passes on G4 because the worst hold at SS there is a path between registers. Each
  port delay of the views still takes the register nearest the mean clock arrival at both corners as its reference,
  so the input hold at SS that they give may be pessimistic by about the 1.07 ps seen on G3. A view written with
  the slow corner alone, tried on an earlier layout of the mend, was 1.6 ps off sign-off's fast-corner setup in
  the same check, against its 1 ps tolerance, so the view written with both corners stays (README, Open).
- Two mutants of the close request survive its cases: its wait for the held frame, which by reading never holds
  it, and its arming on every idle cycle, which changes no output but keeps the restructurer's clock running through
  the pause (README, Open).
- The scan chains and the timing models are new, so the tester's patterns must be generated again and the top's
  timing redone with the release 3.2 views.

Release 3.1
===========

Release 3.1 holds ``scd`` 2.1, signed off as the level ``scd_lp``, and ``scd_l128`` 1.1. Both mend two faults of
the frame-type path that ``scd`` 2.0 and ``scd_l128`` 1.0 shared, and that the shared sources held at every LANES.
Both blocks keep their die, pins, pin places, supply pins, memory places and abstracts byte for byte, so each drops
into the top in place of its release 3.0 version; timing models, constraints' reference pins, scan chains and masks
are new, since both were laid out anew from synthesis.

Run S29 built the hand-off (``scd_meco``, ``scd_l128``, ``scd_lp``) from an empty build folder with ``make
signoff`` and wrote both blocks' rows of runs/signoff.csv: SIGNOFF PASS on all three, 29 checks passed on each block.
Every own check of ``scd_meco`` and ``scd_l128`` passed, and 35 of 37 of ``scd_lp``'s: the check of the constraint
views misses its tolerance by 0.068 ps (Known limitations below). Run S30 built the same from a clean checkout of commit 9e095fc and ran both
blocks' sign-offs with ``--release``: SIGNOFF PASS, release true, 30 checks passed on each, with S29's figures and
final layouts byte for byte. Release 3.1 is commit 9e095fc; commit 931b119 after it only orders two steps of CI. Release 3.0 (``scd`` 2.0) still builds from commit dcbde3e and
``scd_l128`` 1.0 from commit b04acd0.

What changed
------------

- Function: a frame that follows a flash is not a flash, so a due key frame moves by at most one frame and, with
  KEY_INTERVAL unchanged, key frames are at most max(K, 1) + 1 frames apart (specification, Classifier and Frame
  types). Before, a picture lit on every other frame was a flash on every frame and held the key frame back for as
  long as it lasted.
- Function: after 2^21 clk_core cycles without a pixel beat (1.77 ms at 1.188 GHz) the stream has ended. An open
  frame is cut short as by an early TUSER (SHORT, a flagged record), the frame held for the classifier's
  look-ahead leaves with its marks as they stand and closes the open mini-GOP as its anchor, and with TREADY high
  the records of every started frame leave within 2^21 + 100 cycles of the last beat (specification, Stream end).
  Before, they waited for the next start of frame. An uninterrupted stream at 4Kp120 or 8Kp30 never pauses that
  long, so its records are unchanged.
- RTL: release 3.1's patch (r31/rtl.patch) after those of each block: a 21-bit pause counter in the pixel input,
  the flash rule and the stream-end release in the classifier, and the group close in the GOP restructurer.
- Verification: the mend's bench (``make r31-bench``) runs seven new cases and the earlier runs on four RTLs
  without the mend and four with it, 280 verdicts as written down before the runs (run N1); the respin's bench with
  its gate assertions and the derivative's benches run the new cases too. Sign-off's bench of ``scd_lp`` takes the
  three strobe cases.
- Layout: both blocks anew from synthesis with the flow of release 3.0 (runs G3 and D4). The derivative now takes
  the respin's fit rule (at most 57.5% of its frozen core), since the mend grows its netlist 16 um2 past the
  56% derivation of its frozen outline.
- Documents: the specification and the interface specification state both rules and close ten places where the
  outcome was left open; the design review gains rows 58 to 60.

Hand-off set of release 3.1
---------------------------

The views of ``scd`` 2.1 come from the final layout of G3 by ``make lp-views`` and are named ``scd``, as release
3.0's are; those of ``scd_l128`` 1.1 come from D4 by ``make l128-views``. The committed ones are compared with each
rebuild by the sign-off command.

===================  ====================================  ==================================================
view                 where it comes from                   where it is
===================  ====================================  ==================================================
scd.gds              KLayout merge of the final DEF with   build/lp/views
                     the kit's cell layouts
scd.lef              abstract of the final database,       views/release-3.1 and build/lp/views
                     equal to release 3.0's
scd_slow.lib,        timing models at SS and FF, one       views/release-3.1 and build/lp/views
scd_fast.lib         corner a session
scd_func.sdc,        constraints of both modes, written    views/release-3.1 and build/lp/views
scd_shift.sdc        flat
scd.v                final netlist with scan               build/lp/views
scd_slow.spef,       extraction of the final DEF with the  build/lp/views
scd_fast.spef        kit's rules
scd_l128.*           the same set of ``scd_l128`` 1.1,     views/release-3.1/scd_l128 (LEF, models,
                     its LEF equal to 1.0's                constraints) and build/l128/views
===================  ====================================  ==================================================

The integration notes (Release 3.1) say what changes for the top.

Figures of release 3.1
----------------------

==============================  ==========================  ==========================  ======
figure                          scd 2.1                     scd_l128 1.1                run
==============================  ==========================  ==========================  ======
setup slack, clk_core at SS     +50.3 ps                    +22.4 ps                    S29
hold slack at FF, TT, SS        +8.0, +16.6, +27.1 ps       +7.6, +15.7, +26.8 ps       S29
AXI4-Lite hold at FF            +10.3 ps                    +8.7 ps                     S29
tolerated clk_cfg skew at FF    27.9 ps late, 31.9 early    35.3 ps late, 27.8 early    S29
power at SS on the workload     20.38 mW, estimate          58.41 mW, estimate          S29
static IR drop                  0.53% (3.3 mV), estimate    1.89% (11.9 mV), estimate   S29
die                             33,704 um2, unchanged       38,323 um2, unchanged       S29
utilization                     56.6%                       56.1%                       S29
placed cells                    46,086 (39,155              59,015 (49,944              S29
                                synthesized)                synthesized)
hold buffers                    3,152                       3,477                       G3, D4
SLVT share, routed              6.18%                       6.83%                       S29
coverage, lines and branches    99.74%, 98.27%              99.75%, 99.38%              S29
mutants                         30 of 30, 17 of 20          30 of 30, 17 of 20          S29
last record after a stream      2^21 + 45 cycles measured   the same                    N1
end (at most 2^21 + 100)
==============================  ==========================  ==========================  ======

Known limitations of release 3.1
--------------------------------

Those of release 3.0 and of ``scd_l128`` 1.0 hold, but for the key frame under a strobe and the records at a stream
end. And:

- The respin's own check of the constraint views (``make check-sdc-lp``) misses its 1 ps tolerance by 0.068 ps:
  written with both corners loaded, the views take a reference register for the port delays that arrives 1.07 ps
  from sign-off's at SS, so input hold at SS reads 1.07 ps pessimistic and input setup as much optimistic (README,
  Open).
- Four of the eighteen mutants of the mend survive its cases; by reading they cannot change an output, but this is
  not proved (README, Open).
- Sign-off's benches do not run the stream-end cases (each lasts 2^21 cycles), and the derivative's holds none of
  the mend's cases; they run in the project's own benches. The bound at a stream end is checked in two cases, not
  shown to be the worst.
- A source that pauses longer than 2^21 cycles between frames ends the stream at each pause, so the open mini-GOP
  closes there.
- The scan chains and the timing models are new, so the tester's patterns must be generated again and the top's
  timing redone with the release 3.1 views.

Release 3.0
===========

Release 3.0 holds ``scd`` 2.0, the power respin of ``scd`` signed off as the level ``scd_lp``, and beside it
``scd_l128`` 1.0 of release 2.0. ``scd`` 2.0 has the function of release 1.3 on release 1.3's die, pins and memory
places, so it drops into the top in place of release 1.3, and each of its eight memories is clocked only on the
cycles in which it is read or written. It draws an estimated 20.36 mW on the sign-off workload at SS against
release 1.3's 55.0 mW, and 23.93 mW at the 4Kp120 operating point against 52.68 mW, 54.6% lower.

Run GS1 signed off the layout of run G2 with ``--record`` (SIGNOFF PASS, 29 checks passed) and wrote the respin's
row of runs/signoff.csv. Run S26 built the hand-off, ``scd_meco``, ``scd_l128`` and ``scd_lp``, from a clean
checkout of commit dcbde3e with ``make signoff`` in 1 h 57 min, exit 0, and ran the respin's sign-off there with
``--release``: all three ended in SIGNOFF PASS, the respin's with release true, and the project's own checks passed on
all three (runs/s26_handoff_signoff.rst). An earlier run of the same target on commit 06a1bee (S25) signed the three
off too but ended with an error in release 1.3's layer comparison, which found no release 1.2 GDS; the Makefile was
fixed in commit 433976e (runs/s25_release_3_0.rst). Release 3.0 is commit dcbde3e. Its final layouts and views,
built in S26, equal those that S25 built from 06a1bee byte for byte; the commits from 06a1bee to dcbde3e add the
records of runs, fixes to the documents, the power breakdown's columns for gated memories, the hold-buffer cap of the
clock-tree check, frames with one-pixel edge boxes in the respin's own case, one stage rule for the two separate
levels' flows and that Makefile fix.

Release 1.3 (``scd`` 1.3) and ``scd_l128`` 1.0 stay as released: the tree script's change for the respin is taken
only where a level names a gate script, and the final files of releases 1.0 to 1.3 and of ``scd_l128`` rebuilt with
it equal the earlier ones byte for byte.

What changed
------------

- RTL: the respin's patch after release 1.3's (lp/rtl.patch) puts a clock gate in front of each memory. Its enable
  is a register loaded with the memory's access of the next cycle, in the unit that makes the access (the
  downscaler for the column sums, the histogram engine for the register files, the GOP restructurer for the record
  store) or at the top for the thumbnails, and it resets as the valid bits it follows.
- Verification: release 1.3's twelve bench runs and the 1.1 and 1.3 cases give the same logs on the respin's RTL,
  with checkers bound into it that assert both directions of every gate in every run; the same properties are
  proved on each unit; 47 mutants of the enables are caught; each check has its failing cases.
- Layout: new from synthesis on the frozen die, with a fit rule of its own (at most 57.5% of the frozen core), spare
  groups within 20 um of every register, and each memory's gate at the head of its branch beside the clock root.
- ``make signoff`` signs the hand-off, and ``make signoff-all`` all six levels, at most four sign-offs at a time
  (S27 showed that six at once do not fit in memory; the rule has not been run since).

Hand-off set of scd 2.0
-----------------------

All views come from the final layout of G2 by ``make lp-views`` and are named ``scd``, as release 1.3's are. The
committed ones are compared with each rebuild by the sign-off command.

===================  ====================================  ==================================================
view                 where it comes from                   where it is
===================  ====================================  ==================================================
scd.gds              KLayout merge of the final DEF with   build/lp/views
                     the kit's cell layouts
scd.lef              abstract of the final database        views/release-3.0 and build/lp/views
scd_slow.lib         timing model at SS, one corner a      views/release-3.0 and build/lp/views
                     session
scd_fast.lib         timing model at FF, one corner a      views/release-3.0 and build/lp/views
                     session
scd_func.sdc         functional constraints, written flat  views/release-3.0 and build/lp/views
scd_shift.sdc        scan-shift constraints, written flat  views/release-3.0 and build/lp/views
scd.v                final netlist with scan               build/lp/views
scd_slow.spef,       extraction of the final DEF with the  build/lp/views
scd_fast.spef        kit's rules
===================  ====================================  ==================================================

The integration notes (Release 3.0) say what changes for the top.

Figures of scd 2.0
------------------

==============================  ============================================  ======
figure                          value                                         run
==============================  ============================================  ======
power at SS on the workload     20.36 mW, estimate (release 1.3: 55.0 mW)     GS1
power at the 4Kp120 point       23.93 mW, 54.6% below release 1.3             W2, W1
setup slack, clk_core at SS     +43.3 ps, into the SAD tree's pair sums       GS1
hold slack at FF                +7.8 ps (+14.0 ps at TT, +21.4 ps at SS)      GS1
AXI4-Lite hold at FF            +10.6 ps                                      GS1
die                             195.048 x 172.800 um, 33,704 um2              GS1
utilization                     56.3%                                         GS1
placed cells                    45,067 (38,718 synthesized)                   GS1
hold buffers                    2,488 (release 1.3: 4,133)                    G2
SLVT share                      5.68% routed, 4.57% synthesized (own check)   G2
static IR drop                  0.62% (3.9 mV), estimate                      GS1
coverage                        99.87% lines, 98.58% branches                 GS1
mutants                         30 of 30, 17 of 20 in control logic           GS1
tolerated clock skew at pins    clk_cfg 32.1 ps late or 30.4 ps early at FF   GS1
==============================  ============================================  ======

Known limitations of scd 2.0
----------------------------

Those of release 1.3 that concern the kit and the sign-off command hold: power and drop are estimates on the
memories' typical-only Liberty plus the specification's fixed figures, the memories are black boxes in the GDS, the
timing models carry no on-chip variation on their clock-to-output arcs, and DRC runs on a sample of windows. And:

- The scan chains are new, so the tester's patterns must be generated again from the respin's netlist.
- Sign-off's bench cannot reach inside the design, so the gate assertions run in the project's own bench build of
  the same runs, and sign-off's mutant check sees the gates only through the outputs. One control mutant in the
  column-sum gate's next state survives both; a proof behind the pixel port shows that it keeps the enable equal
  to the memory's access, so no bench can kill it (run M3), but sign-off's count still holds it.
- The operating point rests on windows of the scale-2 workload, which overstate the pixel phase at scale 32.
- The respin's own case of rejected starts (lp_reject_tb) shows that a rejected start beat within about 12 cycles
  of a frame's last pixel advances the open thumbnail index, so the frame's last tile accesses go to the
  thumbnail of the rejected frame's index. Release 1.3 does the same and the respin repeats it exactly. By reading
  the specification against release 1.3's frame control, no record or register read can show it: the rejected
  start overruns the frame's analysis or leaves a record with h < 2 as it is, and the next frame has h = 0, so
  neither thumbnail is read before it is written afresh. No bench case checks it (README, Open).

Release 2.0
===========

Release 2.0 adds ``scd_l128`` 1.0 beside ``scd`` release 1.3. ``scd_l128`` is the scene-cut and fade detector of
release 1.3 with 128 SAD lanes, two candidates a cycle and a search range of 24 thumbnail pixels each way, for
ladders whose content pans faster than ``scd`` can follow. It is built from release 1.3's sources with the
derivative's own patches (l128/rtl.patch, l128/bench.patch) and hardened as a separate flat block of
221.778 x 172.800 um. Its ports, clocks, modes, memories, register map and records are those of ``scd``. ID reads
0x53434402, CANDIDATES counts half the candidates evaluated, and SEARCH_CYCLES is 330,750 a 120 x 68 frame
(specification, Derivative scd_l128; interface specification, Registers).

Run DS2 signed off the layout of run D3 with ``--record`` (SIGNOFF PASS, 29 checks passed) and wrote the
derivative's row of runs/signoff.csv. Run S23 built all five levels from a clean checkout of commit dc06d5e with
``make signoff`` in 2 h 30 min: scd, scd_splice, scd_spares, scd_meco and scd_l128 all ended in SIGNOFF PASS, and
the project's own checks passed on all five layouts. Run S24, on a clean checkout of b04acd0, which holds the same
build inputs and the survivor proofs, ran ``signoff run signoff/scd_l128.toml --release`` and ended in SIGNOFF
PASS, release true, with 30 checks passed and nothing pending. Release 2.0 is commit b04acd0; the commits after it
add only the records of these runs and fixes to the documents.

Releases 1.0 to 1.3 are unchanged. Their final DEF and GDS and every view (44 files, the SPEFs without their date
line) built in S23 equal those of S22 byte for byte, and the derivative's patches leave release 1.3's 64-lane
netlist as it was (``make l128-equal-64``).

What changed
------------

- RTL: the derivative's patch no longer clamps the loader's upper row at the thumbnail's bottom edge. Only a
  prefill hands on upper rows, and its rows lie at least 17 rows above the last row, so the clamp served no output
  (286 synthesized cells). The 64-lane build still synthesizes to release 1.3's netlist byte for byte.
- Layout: D3 on the outline and pins frozen at the derivative's RTL freeze; the GDS merge names the derivative's
  via cells after it, so that a chip can hold both blocks.
- Checks: the margins by path class, the clock report, the four view checks and a new side-by-side check run on
  the derivative (``make checks-l128``, with their failing cases). The two mutants that survive sign-off's check
  on the derivative are proved equal to the RTL by k-induction (``make prove-l128-survivors``): the downscaler's
  head_port mutant only adds column-sum writes that are overwritten before any read, and the histogram engine's
  extra read rests on frame control's start of the difference, now proved on frame control itself. Each proof
  has a failing case.
- ``make signoff`` signs off five levels side by side, and ``make l128-views`` writes the derivative's hand-off
  set.

Hand-off set of scd_l128
------------------------

All views come from the final layout of D3 by ``make l128-views``. The committed ones are compared with each
rebuild by the sign-off command.

===================  ====================================  ==================================================
view                 where it comes from                   where it is
===================  ====================================  ==================================================
scd_l128.gds         KLayout merge of the final DEF with   build/l128/views, 112 MB
                     the kit's cell layouts
scd_l128.lef         abstract of the final database        views/scd_l128 and build/l128/views
scd_l128_slow.lib    timing model at SS, one corner a      views/scd_l128 and build/l128/views
                     session
scd_l128_fast.lib    timing model at FF, one corner a      views/scd_l128 and build/l128/views
                     session
scd_l128_func.sdc    functional constraints, written flat  views/scd_l128 and build/l128/views
scd_l128_shift.sdc   scan-shift constraints, written flat  views/scd_l128 and build/l128/views
scd_l128.v           final netlist with scan               build/l128/views, 8.3 MB
scd_l128_slow.spef,  extraction of the final DEF with the  build/l128/views, 106 MB each
scd_l128_fast.spef   kit's rules
===================  ====================================  ==================================================

The integration notes (Derivative scd_l128) describe how the top uses each view.

Figures of scd_l128 1.0
-----------------------

==============================  ============================================  ======
figure                          value                                         run
==============================  ============================================  ======
setup slack, clk_core at SS     +24.3 ps, into the SAD tree's pair sums       DS2
hold slack at FF                +6.9 ps (+24.8 ps at SS, +15.7 ps at TT)      DS2
AXI4-Lite hold at FF            +8.4 ps                                       DS2
die                             221.778 x 172.800 um, 38,323 um2              DS2
utilization, aspect ratio       56.4%, 1.29                                   DS2
placed cells                    60,538 (49,512 synthesized)                   DS2
SLVT share                      5.79% routed, 5.00% synthesized (own check)   D3
static IR drop                  1.89% (11.9 mV), estimate                     DS2
power at SS on the workload     58.4 mW, estimate; leakage 1.415 mW           DS2
analysis cycles                 332,004 (at most 396,000)                     DS2
candidates per cycle            0.980 (at least 0.95)                         DS2
coverage                        99.87% lines, 99.69% branches                 DS2
mutants                         30 of 30, 18 of 20 in control logic           DS2
tolerated clock skew at pins    clk_cfg 33.0 ps late or 30.2 ps early at FF   DS2
==============================  ============================================  ======

Known limitations of scd_l128 1.0
---------------------------------

Those of release 1.0 that concern the kit and the sign-off command hold: power and drop are estimates on the
memories' typical-only Liberty plus the specification's fixed figures (about 22.2 mW at those figures alone), the
memories are black boxes in the GDS, the timing models carry no on-chip variation on their clock-to-output arcs,
and DRC runs on a sample of windows. And:

- The layout has 60,538 placed cells against an estimate of about 58,600. The clock tree reaches the memories up
  to 29 ps after the register mean at SS, and hold repair at their data inputs added 1,718 more buffers than in
  D2.
- Hold at FF is +6.9 ps inside the block and +8.4 ps at the AXI4-Lite inputs, so the top must leave 10 ps of hold
  margin on its paths into the block.
- The two mutants that survive sign-off's check are settled by the project's proofs, not by the bench, and
  sign-off still counts them as survivors within its bars.
- The side-by-side check needs release 1.3's GDS in build/meco/views, which only ``make signoff`` or ``make
  meco-views`` builds.
- LANES = 32 elaborates and passes its short bench runs but has no layout.
- The scan-enable tree has 1,093 buffers, sized by the flow's script that ``scd`` shares.

Release 1.3
===========

Release 1.3 is the first metal-only fix. The core reset leaves the start match of frame control, where it carried
the worst setup path of releases 1.1 and 1.2, and two spares of release 1.2 (spare_c09_ao22_0 and spare_c09_inv_0)
give the self-clear, the key count capture and open_forced the match ANDed with the reset instead. No output can
see the fix, so the function at the ports and the reference model are those of release 1.1. The specification
(Floorplan, First metal-only change) gives the fix in RTL and in the netlist, its layers and its timing. Every cell
and filler of release 1.2 stays where it was, and only V1, M2, V2, M3, V3 and M4 differ in the GDS.

Run S16 signed off the layout of run E3 (scd_meco, SIGNOFF PASS) and wrote its figures into runs/signoff.csv.

The layout was built from commit 56fa149, whose build inputs are those of b195e13. Run S19 built all four releases
from a clean checkout of that commit with ``make signoff``: scd, scd_splice, scd_spares and scd_meco all ended in SIGNOFF PASS, and the project's own checks passed on all four layouts. Run S20, on a second clean checkout of the
same commit, ran ``signoff run signoff/scd_meco.toml --release`` and ended in SIGNOFF PASS, release true. An earlier
clean run on b195e13 (S17) was cut off by the machine's shutdown during release 1.3, after releases 1.0 to 1.2 had
passed; the release bars on its build (S18) had passed. Nothing is pending.

What changed
------------

- RTL: eco/meco/rtl.patch, applied after release 1.1's patches. The match loses rst_n, and the self-clear and the
  key count capture take hit AND rst_n.
- Layout: one stage on the final 1.2 database (make meco, run E3). It cuts the old wiring back from the ten moved
  pins on M1 to M4, routes the two new nets and three joins on M2 to M4 with every other net held, and lays that
  wiring into the 1.2 database. No cell is added, removed, moved or resized, and 9 nets change.
- Bench: four cases of the fix (eco/meco/bench.patch) ride on release 1.1's runs, and every run gives the same
  verdict on release 1.1's RTL and on the fixed RTL (make meco-bench). 17 mutants of the fixed logic are all caught.
- Checks: the edited netlist is proved equal to the fixed RTL's synthesis register by register, and each of the two
  partial edits that the review found (rows 32 and 33) fails that proof. The spare-tie check reads the used spares
  from their table, and the scan checks' spare-flop exception has its bad input.
- Views: the LEF equals that of 1.0, 1.1 and 1.2 byte for byte. The timing models and constraints of release 1.3
  are in views/release-1.3.

Figures
-------

==============================  ==================================  ======
figure                          value                               run
==============================  ==================================  ======
setup slack, clk_core at SS     +36.5 ps (+11.7 ps in 1.2)          S16
worst setup path                u_search.u_sad.pair_sum[232]        S16
hold slack at FF                +8.1 ps (+24.5 ps at SS)            S16
placed cells                    46,492, as in 1.2                   S16
utilization                     56.7%, as in 1.2                    S16
SLVT share                      5.87% routed                        S16
static IR drop                  1.89% (11.9 mV), estimate           S16
power at SS on the workload     55.0 mW, estimate                   S16
leakage at SS                   1.334 mW, as in 1.2                 S16
cells added, removed            0, 0; none moved or resized         S16
nets rerouted                   9                                   S16
layers changed in the GDS       V1, M2, V2, M3, V3, M4              E3
mutants of the fix              17 of 17 caught (own check)         E3
==============================  ==================================  ======

Known limitations of release 1.3
--------------------------------

Those of release 1.2 below hold, but for the worst setup path, which is closed, and for the scan checks' spare-flop
exception, which now has its bad input. And:

- The cut leaves stubs: the old branches above M4 of net3312, eco_net7955 and eco_net7956 (49 pieces of wire and
  via) stay with one open end, so that M5 to M7 keep their masks. They are neither opens nor shorts, and they load
  those nets as in release 1.2. The router's checker counts 31 dead ends on them, which the stage counts apart.
- The join to net831 taps its M4 trunk, so M4 and V3 are among the changed layers.
- The AO22's B1 and B2 stay on the group's low tie, so their stuck-at faults cannot be tested.
- No output can see the fix in functional mode, so no bench case can fail on it. What the bench can't see, the
  register-by-register proof covers: it fails on each partial edit. A scan capture with rst_core_n low can load a
  different forced mark than release 1.2 did, which matters only to stored test patterns, and the project keeps
  none.

Release 1.2
===========

Release 1.2 puts spare cells into the base layers. Its function, ports and registers are those of release 1.1.
55 groups of 14 spares and two tie cells each (880 cells, 1.93% of the placed cells) were laid
into the free rows of the routed 1.1 database by one stage, so that a later functional fix needs new metal and
via masks only. The specification (Floorplan, Spare cells) gives the group, the lattice and the tie-off, and plans
the first metal-only fix on the spares.

The layout was built from commit d6eec14. Run S13 built all three releases from a clean checkout of that commit
with ``make signoff``: scd, scd_splice and scd_spares all ended in SIGNOFF PASS, and the project's own checks passed
on all three layouts. Run S14 held release 1.2 to the release bars with ``signoff run signoff/scd_spares.toml
--release`` and ended in SIGNOFF PASS. Nothing is pending.

What changed
------------

- Layout: one stage on the final 1.1 database (run E2). It added 880 cells and removed, moved and resized none of
  the 1.1 cells. It routed the 110 tie nets, and the router moved the wires of 33 neighbouring nets to make room.
  The outline, the pins and the power grid are unchanged.
- Spare flops: 110, with clock, data and scan pins tied low, on no clock tree and in no scan chain. The chains are
  those of release 1.1.
- Bench: the splice_full case now keeps frames after a key frame before the store fills, so the records after it
  show whether a forced frame that the full store discarded restarted the key interval. Release 1.1's RTL passes
  it, so the RTL is unchanged.
- Views: the LEF equals that of 1.0 and 1.1 byte for byte. The timing models and the written constraints of release
  1.2 are in views/release-1.2. ``make spares-views`` builds the whole set into build/spares/views.

Figures
-------

==============================  ==================================  ======
figure                          value                               run
==============================  ==================================  ======
setup slack, clk_core at SS     +11.7 ps (+12.3 ps in 1.1)          S13
hold slack at FF                +8.1 ps (+24.5 ps at SS)            S13
placed cells                    46,492 (880 spares and ties)        S13
utilization                     56.7% (56.3% in 1.1)                S13
SLVT share                      5.87% routed                        S13
static IR drop                  1.89% (11.9 mV), estimate           S13
power at SS on the workload     55.0 mW, estimate                   S13
leakage at SS                   1.334 mW (1.325 mW in 1.1)          S13
coverage                        99.9% lines, 98.8% branches         S13
mutants                         30 of 30, 18 of 20 in control       S13
mutants of the splice logic     26 of 26 caught (own check)         S13
cells added, removed            880, 0; none moved or resized       S13
nets rerouted                   143                                 S13
==============================  ==================================  ======

Known limitations of release 1.2
--------------------------------

Those of releases 1.1 and 1.0 below hold, but for the splice_full case, which is closed, and:

- The worst setup path is still that of release 1.1, from rst_core_n through the start match. Setup reads 0.6 ps
  less than in 1.1 only because the register that the port budgets count from moved with the mean clock arrival.
  The first metal-only fix removes the path. It is planned on the 1.2 database, with its cuts, joins and timing,
  and is not laid out.
- Registers at the east edge of the thumbnail memories, among them 98 of frame control's, lie 20 to 40 um from the
  nearest spare. A lattice that reached them took 2.25% of the placed cells.
- A fix that uses a spare flop must join its clock to a leaf of the right clock and, to test it, stitch it into a
  chain. The spares' own faults cannot be tested while their inputs are tied.
- The scan checks count spare flops apart and require them to be on no chain; that exception has no bad input of its
  own.

Release 1.1
===========

Release 1.1 adds splice points. The host names a frame in KEY_AT (0x028) and arms it; that frame is coded as a key
frame whatever the classifier finds, its record sets FORCED (bit 23), and ARM clears by itself. The interface
specification gives the register, the bit and the outcome of every request that can meet it, and the
specification the forced key frame's place in the GOP rules and the crossing of the self-clear.

The change is an ECO on the routed database of release 1.0, built from commit 6cf7823. Run S9 built both
releases from a clean checkout of that commit with ``make signoff``: scd and scd_splice both ended in SIGNOFF PASS,
and the project's own checks passed on both layouts. Run S10 held release 1.1 to the release bars with ``signoff
run signoff/scd_splice.toml --release`` and ended in SIGNOFF PASS. Nothing is pending.

What changed
------------

- RTL, bench and model: the patches eco/rtl.patch and eco/bench.patch, which ``make splice-src`` applies to a copy
  of the 1.0 sources. rtl/, tb/, models/ and constraints/ still hold release 1.0.
- Layout: one ECO stage on the final 1.0 database (run E1). It added 574 cells (83 flip-flops, the new logic and
  183 hold buffers) and removed 79, moved and resized none of the 1.0 cells, and rerouted 1,369 nets. The outline,
  the pins and the power grid are unchanged.
- Scan: chains 5, 6 and 7 are 17, 48 and 18 flip-flops longer, and chain 5 now inverts.
- Views: the LEF equals that of 1.0 byte for byte. The timing models and the written constraints of release 1.1
  are in views/release-1.1. ``make splice-views`` builds the whole set into build/splice/views.

Figures
-------

==============================  ==================================  ======
figure                          value                               run
==============================  ==================================  ======
setup slack, clk_core at SS     +12.3 ps (+36.5 ps in 1.0)          S9
hold slack at FF                +8.1 ps (+24.5 ps at SS)            S9
placed cells                    45,612 (39,067 synthesized)         S9
SLVT share                      5.98% routed                        S9
static IR drop                  1.89% (11.9 mV), estimate           S9
power at SS on the workload     55.0 mW, estimate                   S9
analysis cycles                 296,101 (at most 396,000)           S9
coverage                        99.9% lines, 98.8% branches         S9
mutants                         30 of 30, 18 of 20 in control       S9
mutants of the splice logic     25 of 25 caught (own check)         S9
ECO: cells added, removed       574, 79; none moved or resized      S9
nets rerouted                   1,369                               S9
==============================  ==================================  ======

Known limitations of release 1.1
--------------------------------

Those of release 1.0 below hold, and:

- Setup slack fell to +12.3 ps. The new worst path runs from rst_core_n, with its 337 ps input budget, through the
  start match into the frame queue.
- A forced frame whose record is discarded for a full record store leaves no trace but its missing record; the
  bench cannot tell whether such a frame wrongly restarted the key interval, since every frame around it is
  discarded too (case splice_full).
- Verilator runs the bench in two states, so the bench's check that ARM never reads unknown after power-up only
  means something in four-state simulation; the project's four-state reset check runs on the patched RTL.
- The sign-off command's mutant draw put one mutant into the splice logic. The project's own check adds 25 there,
  one line each.

Release 1.0
===========

Release 1.0 of ``scd`` is the scene-cut and fade detector with GOP restructurer at 64 SAD lanes, hardened as one
flat ASAP7 block at 1.188 GHz, as built from commit ef61bde. Run S6 built it from a clean checkout with
``make signoff``, and run S7 held that build to the release bars with ``signoff run --release``. Both ended in
SIGNOFF PASS, with nothing pending.

Hand-off set
------------

All views come from the final layout by ``make views``. The committed ones are compared with each rebuild by the
sign-off command.

================  ====================================  ==========================================================
view              where it comes from                   where it is
================  ====================================  ==========================================================
scd.gds           KLayout merge of the final DEF with   build/flow/views, 90 MB
                  the kit's cell layouts
scd.lef           abstract of the final database        views/ and build/flow/views
scd_slow.lib      timing model at SS, one corner a      views/ and build/flow/views
                  session
scd_fast.lib      timing model at FF, one corner a      views/ and build/flow/views
                  session
scd_func.sdc      functional constraints, written flat  views/ and build/flow/views
scd_shift.sdc     scan-shift constraints, written flat  views/ and build/flow/views
scd.v             final netlist with scan               build/flow/views, 6.0 MB
scd_slow.spef,    extraction of the final DEF with the  build/flow/views, 81 MB each
scd_fast.spef     kit's rules, sign-off's own reading
================  ====================================  ==========================================================

The integration notes describe how the top level uses each view, and the checks that read each view as the top
does.

Figures of release 1.0
----------------------

==============================  ===========================================  ======
figure                          value                                        run
==============================  ===========================================  ======
setup slack, clk_core at SS     +36.5 ps                                     S6
hold slack at FF                +7.3 ps (+19.9 ps at SS)                     S6
die                             195.048 x 172.800 um, 33,704 um2             S6
utilization, aspect ratio       56.1%, 1.13                                  S6
placed cells                    45,117 (38,156 synthesized)                  S6
SLVT share                      6.05% routed                                 S6
static IR drop                  1.89% (11.9 mV), estimate                    S6
power at SS on the workload     54.8 mW, estimate                            S6
analysis cycles                 296,101 (at most 396,000)                    S6
coverage                        99.9% lines, 98.6% branches                  S6
mutants                         30 of 30, 18 of 20 in control logic          S6
tolerated clock skew at pins    clk_cfg 40.8 ps late or 24.6 ps early at FF  S5
==============================  ===========================================  ======

Known limitations
-----------------

- Only LANES = 64 is implemented. Other values stop elaboration.
- Power and static drop are estimates. The memories have typical-only Liberty, and the sign-off command adds that
  view's power at the workload's activity (36.2 mW) to the specification's fixed macro figures (8.8 mW). At the
  specification's figures alone the block would draw about 18.6 mW at SS.
- The kit has no layout for the four memory masters. The GDS references them as black boxes, and sign-off took
  them as their LEF pins.
- The timing models leave the 5% on-chip variation out of their clock-to-output arcs; the top must derate them.
- Sign-off's DRC runs its deck on a seeded sample of the die's windows (72 of 360 in S6), and its equivalence check
  leaves 52 of 35,222 compare points, products of the window loader's weight multiply, to 20,000 random cycles.
- The locked limits plan 100,000 cells where the requirements plan about 50,000. The design has 45,117 placed
  cells, so the size bar binds nothing.
- Two control mutants survive the bench (the window loader's blk_y reset value and the weight unit's sum_q). They
  are proved equal to the RTL by k-induction (run M2), but sign-off's own mutant check did not decide them and
  counts them as survivors, within its bars.

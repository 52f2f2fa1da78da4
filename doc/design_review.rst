=============
Design review
=============

The block plan was reviewed against the requirements before design work, and again later from the requirements
and the plan alone. Each finding below has a concrete failing case. The fix is in the Salamander-SCD
specification, and the last column names the bench run (``+test=NAME``) or layout run that covers it. Runs are
listed in runs/README.rst.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Frames 99 and 101 show one scene and 100 is a flash. Frame 101 against 100 repeats the jump, and SAD2 of
       102 against the flash confirms it, so every flash puts a key or I frame one frame late.
     - serious
     - The frame after a flash is never a cut candidate (Classifier).
     - bench ``flash``
   * - 2
     - 4K at scale 32 leaves box row 67 with 16 lines. It never closes, tile row 16 is never written and 45 of 135
       blocks read stale data.
     - serious
     - The box open at the last line closes there and is divided by the lines present, with the power-of-two
       rule for other remainders (Downscaler).
     - bench ``scales``; gate-level runs from random memory contents
   * - 3
     - With TREADY registered, a rise of TREADY hands out record R twice and a fall skips it. RREADY and BREADY
       fail alike.
     - serious
     - Ready inputs drive the load enables of their holding registers directly (Units).
     - bench ``ready``; port budget of m_axis_rec_tready at sign-off
   * - 4
     - A TUSER after 2,100 of 2,160 lines means the last pixel never comes, and every later record is one frame
       off. A TUSER after 50 blank lines rotates the macros in the middle of the search.
     - serious
     - A frame closes at its last pixel or an early TUSER, analysis latches its macro indices, and a cut-short or
       overtaken frame yields a flagged record and clears the history (Frames and history).
     - bench ``malformed`` and ``overrun``
   * - 5
     - The macro's 240 ps clock-to-output, 170 ps of wire, selects and replication, and an 8 x 7 multiply with
       rounding and clamp do not fit one 841.7 ps cycle.
     - serious
     - Raw tile words are registered at the read pins; replication and weighting follow in two stages (Search
       engine).
     - placed timing in runs/; ``FIGURE candidates_per_cycle`` and ``analysis_cycles`` in ``workload``
   * - 6
     - On a flat area near 447/448, bins 6 and 7 alternate in word 3; a bypass by bin misses the partner bin.
     - moderate
     - The bypass compares word addresses and forwards the whole word, two writes deep (Histogram engine).
     - bench ``bins``
   * - 7
     - The histogram gate was to close in blanking, but the difference and the clear run then.
     - moderate
     - The histogram gate is open while counting, draining, differencing or clearing (Scan and clock gating).
     - HD of every analysed frame in ``workload``; the frame after a cut counts from zero in ``flash``
   * - 8
     - Holding three thumbnail rows in flip-flops costs 2,880 flip-flops in the crowded west.
     - moderate
     - Tile rows are written by read-modify-write into thumbnail n (Downscaler).
     - cell count of the first synthesis, by unit, in runs/
   * - 9
     - A one-cycle core event between clk_cfg edges is never seen, and a write-1-to-clear held two core cycles
       clears an event set in the first.
     - moderate
     - Events last exactly two core cycles; sticky bits live in the register file, set over clear.
     - bench ``registers``
   * - 10
     - A change from scale 64 to 32 compares a 120 x 68 thumbnail with a 60 x 34 one; scale 16 at 4K gives
       240 x 135 and wraps the addresses. A register reset alone reloads the defaults with the same effect.
     - moderate
     - A change of W, H or k clears the history; a thumbnail over 120 x 68 is rejected with SIZE.
     - bench ``settings`` and ``resets``
   * - 11
     - A 42 um channel holds the search engine at 61% before growth, and 128 lanes do not fit.
     - moderate
     - The channel is about 60 um and derived from LANES (Floorplan).
     - placement runs: utilization map and global-route congestion
   * - 12
     - An outline from synthesis area alone cannot hold the 168 um macro stack and ends near 61% utilization.
     - moderate
     - Core height from the macro stack, width from the area with scan, hold and tree allowances (Floorplan).
     - floorplan script and the project's floorplan check
   * - 13
     - Counters on clk_cfg see 1,920 edges in a 3,840-pixel line, so pixels_per_cycle reads 0.5.
     - moderate
     - Counters run on clk_core and the register file reads them.
     - the three figures of ``workload``, checked against the bench's own counts

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - A one-frame flash that adds 80 to every pixel of a still scene gives w = 64 and o = 80, so SAD1 = 0 and the
       flash is marked a fade; a key frame due there lands on it.
     - serious
     - A frame whose HD was over threshold is a flash when SAD2 of the next frame is under the flash threshold,
       whatever its SAD1, and the flash removes the fade marks of both frames (Classifier).
     - bench ``flash``
   * - 15
     - Frame 4 becomes a key frame with frames 1 to 3 waiting. Read as the closing anchor, the order 4, 1, 2, 3 puts
       B frames after the key frame that refer to the old segment.
     - serious
     - The last frame before a key frame or cut is the P anchor, and all earlier frames leave before the key frame
       (GOP restructurer).
     - bench ``gop``
   * - 16
     - A cut from a detailed picture to a flat one gives V_n = 0, w = 0, SAD1 = 0, a fade mark and no cut.
     - serious
     - Below WEIGHT_FLOOR the search uses w = 64 and the offset from the means (Search engine).
     - bench ``flash`` (cut to flat)

Review of the splice-point change
=================================

Release 1.1 adds KEY_AT, a forced key frame at a splice point, as a functional ECO on the routed 1.0 database. The
plan was reviewed against the 1.0 RTL before any RTL was written. Below, E0 is the clk_core edge that takes the
forced frame's start-of-frame beat and En the n-th clk_core edge after it. Frame control sees the start at E3, so
k1 is high from E3 to E4 and k2 from E4 to E5. Rows marked "none (plan holds)" are cases that the bench must still
cover.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - E0 falls between clk_cfg edges, so the clk_cfg edges are E1, E3 and E5. The register file samples the clear
       low at E3, where k1 rises, and high at E5, so ARM clears at E5, the third clk_cfg edge after E0. The KEY_AT
       paragraph says the second, which holds only when E0 is itself a clk_cfg edge (clear at E4).
     - moderate
     - The clear is taken at the first clk_cfg edge at least four clk_core cycles after E0, which is E4 or E5
       (interface specification, Registers). The plan is unchanged.
     - bench ``splice_phase``: KEY_AT read at every clk_cfg edge from E0 to E6, with E0 on and between clk_cfg edges
   * - 18
     - TUSER beats at E0 and E1, with E0 a clk_cfg edge, and KEY_AT written at E0 from ARM = 1, FRAME = n to ARM = 0.
       The snapshot that frame n's start uses at E3 was reloaded at E2 by frame n+1's beat, from the sample taken at
       E1 after the write. Frame n is therefore not forced, and its flagged record lacks FORCED. A write of ARM = 1,
       FRAME = n at E0 forces n and clears ARM, although Where requests meet says that n is not forced and ARM stays
       set. The 1.0 RTL of pix_in and frame_ctrl shows the same reload in the simulator. With MAX_B written at E0,
       frame 0 takes the old value alone and the new one when a second beat follows at E1. No 1.0 record shows it,
       because the first of two adjacent starts is always flagged and its settings copy is never used.
     - minor
     - Plan change: frame control copies key_frame, key_arm and key_count through three stages that load every cycle
       (E0, E1, E2) and matches the last at sof_any, in place of the beat_q snapshot. This takes 54 flip-flops in
       place of 36. Two adjacent starts can then both be forced. The clear is then three cycles long and covers two
       clk_cfg edges, each with its own count (E4 with the first, E6 with the second). Stated in the KEY_AT bullet of
       Clocks, resets and modes and a new row of Where requests meet.
     - bench ``splice_back_to_back``: TUSER in adjacent cycles at both phases, the first start rejected or cut short,
       KEY_AT written at E0
   * - 19
     - E0 between clk_cfg edges, key_count = 1, and rst_core_n first low at E4. If taken_count resets with the core,
       the register file compares 0 with 1 at E5 and keeps ARM. Frame numbers restart at 0, so frame n is forced a
       second time n frames after the release, although the clear should still arrive.
     - moderate
     - Plan change: taken_count has no reset and loads only on a hit, like k1 and k2 (specification, Clocks, resets
       and modes).
     - bench ``splice_core_reset``
   * - 20
     - rst_core_n first low at E1, E2 or E3. The pixel port drops the beat, or frame control drops the start because
       hit needs rst_n high at E3, so no clear is sent and ARM stays set. From E4 on, the clear arrives. The core
       reset row speaks of a self-clear under way without saying from which edge, so the bench has no expected value
       for E1 to E4.
     - minor
     - The core reset row of Where requests meet gives the edges: ARM clears when rst_core_n is high from E0 to E3.
       The plan is unchanged.
     - bench ``splice_core_reset``: reset first low at each edge from E0 to E5, at both phases
   * - 21
     - After power-up k1, k2 and taken_count are unknown. A core reset of one clk_core cycle at edge R sets k1 to 0
       but leaves k2 unknown until R+1. If R+1 is a clk_cfg edge and ARM was written 1 before, ARM becomes unknown in
       a four-state gate-level run. In silicon ARM clears when the random k2 is 1 and the random taken_count equals
       key_count.
     - minor
     - A core reset lasts at least two clk_core cycles, which sets k1 and k2 to 0 (interface specification, Core
       reset alone). The plan is unchanged.
     - bench ``splice_power_up`` in four states: ARM written before a two-cycle core reset, and never unknown
   * - 22
     - Frame n is forced at E0, a clk_cfg edge, and the host writes KEY_AT at E2 with WSTRB = 0000 or 0100. key_count
       toggles and the clear at E4 is dropped. ARM stays 1 with FRAME = n, so n is met again 65,536 frames later (546
       s at 4Kp120) as a key frame that nobody asked for.
     - minor
     - Plan change: key_count toggles only on a KEY_AT write that sets WSTRB bit 0, 1 or 3. A write without those
       bits leaves the clear to act (interface specification, Registers).
     - bench ``splice_strobe``
   * - 23
     - Frame n is forced at E0, and the host writes FRAME = m at E2 with WSTRB = 0011. ARM keeps its old 1, the clear
       is dropped and frame m is forced. With WSTRB = 1000, FRAME keeps n. This needs KEY_AT in the byte merge of
       cfg_regs. With the 1.0 default of zero there, every FRAME-only write would clear ARM.
     - none (plan holds)
     - As the last row of Where requests meet says.
     - bench ``splice_strobe``
   * - 24
     - Two KEY_AT writes between the copy and the clear would restore the one-bit count and let the clear undo the
       second. The register file completes at most one write in three clk_cfg cycles. With AWVALID, WVALID and BREADY
       held high, the 1.0 register file writes at clk_cfg edges 4, 7, 10 and so on. Besides the clear's own edge,
       where the write wins, the window has two clk_cfg edges (E0 and E2, or E1 and E3), so at most one write lands
       in it.
     - none (plan holds)
     - None. A faster write path would need a wider count.
     - bench ``splice_write_window``: one write at each clk_cfg edge from E-2 to E6 at both phases, ARM written 0 and
       1, and writes as fast as the slave takes them
   * - 25
     - Register reset first low at a clk_cfg edge from E0 to E4. The frame keeps its copy from E0 and is forced. ARM
       reads 0 after the reset, and the clear finds ARM at 0 or the reset still low. The first write after the
       release takes effect at the third clk_cfg edge after the reset's last edge, which is past the clear.
     - none (plan holds)
     - The register reset row of Where requests meet says that a start taken at or before the reset's first edge can
       still be forced.
     - bench ``splice_cfg_reset``
   * - 26
     - K = 30, Wk = 5, MAX_B = 2, and a frame that is not a cut is forced at d = 27. It is a key frame with FORCED, d
       restarts, and the key frame that was due at d = 30 falls away. The next interval key frame comes 30 frames
       after the forced one. key_due and cut_in_window are taken in DECIDE_IDLE from the frame's own d_next and are
       used only in the type terms, so the forced term needs nothing more.
     - none (plan holds)
     - As GOP restructurer, Frame types, rule 1.
     - bench ``splice_gop``
   * - 27
     - A frame is forced on a confirmed cut at d = 10, outside the window. It is a key frame with CUT and FORCED, and
       is_intra is 0. A frame forced on a flash at d = K is a key frame with FLASH. The next frame has d = 1 and is
       not a key frame. A frame forced one frame after a key frame forms a second group of one.
     - none (plan holds)
     - As GOP restructurer, Frame types.
     - bench ``splice_gop``
   * - 28
     - MAX_B = 4, frames f1 to f4 are open (group_count 4), and f5 is forced. The low-word write of f5 sets the
       anchor bit of f4's slot, and its high-word write sets its own. The stream is f4 (P), then f1, f2 and f3 (B,
       TLAST on f3), then f5 (key, TLAST). With MAX_B = 0 every inter frame is a P frame, group_count stays 0, no
       anchor is set at the slot before the forced frame, and the forced frame leaves alone with TLAST.
     - none (plan holds)
     - As GOP restructurer, Mini-GOPs and Record store.
     - bench ``splice_order``
   * - 29
     - A forced frame is cut short, marked bad, overrun, or rejected for SIZE, and frame 0 is forced after a core
       reset (h = 0). Each is a key frame with ERROR and FORCED where flagged. The flagged fields, a constant in 1.0,
       take bit 23 from cur, and push_b takes hit for the rejected start.
     - none (plan holds)
     - As Record format and Where requests meet.
     - bench ``splice_flagged``
   * - 30
     - A forced rejected start ends a burst of flagged starts that fills the frame queue. A forced frame is decided
       while TREADY has been low for 64 records. In both cases FULL sets, ARM has cleared and no key frame is made.
       The open mini-GOP and d go on without the frame, and the next key frame comes at d >= K. Only the FRAME
       numbers of the records show the host which frame was lost.
     - none (plan holds)
     - As Where requests meet says.
     - bench ``splice_full``
   * - 31
     - The plan adds 65 flip-flops (83 with row 18) and about 300 gates. SDFHx1_ASAP7_75t_R is 1.35 x 0.27 um, 0.3645
       um2, in the kit's LEF, and the gates of the 1.0 layout average 0.105 um2, which gives 56 to 62 um2 in all. The
       1.0 record field flop rec_fields[23] already exists. In the routed 1.0 layout, the filler within 10 um of each
       unit's flip-flops is 2,697 um2 for frame_ctrl (1,073 um2 around its settings copy), 1,223 um2 for cfg_regs,
       1,060 um2 for the classifier and 1,875 um2 for the GOP restructurer (825 um2 around its type decision). Local
       use there is 36% to 57%. The core has 13,251 um2 of filler and 7,748 um2 of cells in 20,999 um2 of rows.
     - none (plan holds)
     - None for room. The ECO stitches the 18 clk_cfg flip-flops into chain 7 and the others into the clk_core
       chains, keeps new cells off SLVT, and times the new core-to-cfg path at 841.7 ps. That path runs from k1, k2
       and taken_count through the count compare to ARM.
     - runs E1 and S8: no cell of 1.0 moved (frozen placement), the scan shift check passes on all eight chains of
       the ECO layout, and the clear path meets timing (core to cfg setup +371.8 ps at SS, margins on S8)

Review of the spare-cell plan
=============================

Release 1.2 lays spare-cell groups into the routed release 1.1 database, and plans a first metal-only fix on them
(specification, Floorplan, sections Spare cells and First metal-only change). The plan and a first layout of it
(41 groups) were reviewed against the requirements, the 1.1 netlist and that layout by a reviewer with no part in
them. Each fault was fixed in the plan and the stage before the runs that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - In the gates, key_clear_count is loaded by _68871_ (AO32) from hit, so once the reset leaves the match the
       capture loses it too. KEY_AT armed for frame 0 with count c0; a counted write (FRAME = 1, ARM = 1) at the edge
       that takes start A's beat; start B's beat one cycle later; rst_core_n low from B's E3. In the second cycle of
       A's clear, 1.1 carries count 0 and the planned fix carries B's count 1, so at a clk_cfg edge in that cycle
       the register file sees a match and clears ARM, where 1.1 keeps it.
     - serious
     - The fix gates the capture as well (hit AND rst_n): _68871_/B2 moves to the AO22's output and _68871_/A1 to a
       spare inverter of the same group behind it.
     - make spares-fix-plan (E2) lists both pins. Release 1.3: the edited netlist equal to the fixed RTL's
       synthesis register by register, whose bad case leaves the capture on the ungated match and fails on
       key_clear_count alone (make check-meco-equivalence-bad), and the bench case splice_cancel_reset at both
       clk_cfg phases on both RTLs (make meco-bench). Row 39 corrects the failing case.
   * - 33
     - open_forced's data gate _69026_ (AO21) takes hit with no reset term of its own, since synthesis leaned on the
       reset in hit. After the planned edit a matching start inside a core reset sets open_forced for one cycle,
       where the fixed RTL keeps it low. The function survives (every consumer is in reset), but the register-matched
       equivalence of the edited netlist with the fixed RTL fails.
     - serious
     - _69026_/B moves to the AO22's output too.
     - make spares-fix-plan (E2). Release 1.3: the same register-by-register equivalence, whose bad case leaves
       _69026_/B on the ungated match and fails on open_forced alone (make check-meco-equivalence-bad), and the
       bench case splice_reset_open at both clk_cfg phases on both RTLs (make meco-bench)
   * - 34
     - The cut and join list missed the AO22's A1 and A2 cuts from the high tie and its new output net, gave 13 um for
       the join to net2081 where a pin lies 3.6 um away, and put clear_first's setup after the fix at about one gate
       below 68.6 ps, which is the reset path's figure. Hold at FF was not given.
     - moderate
     - The plan's table lists every cut and join with its distance, and its figures come from the edit made in
       memory and timed before and after, setup at SS and hold at FF.
     - make spares-fix-plan (E2)
   * - 35
     - As built, every input of the AO22 and the AO32 was high and every input of the OAI21 and the OA332 low, so
       the AO22 could not serve as an AND2 without an extra cut, against the plan's words.
     - moderate
     - One table (role, master, inputs held high) holds each cell so that its first term passes; the stage and the
       tie check both read it.
     - make check-spare-ties checks every input's level against the table (its bad case has a wrong level and a
       missing role)
   * - 36
     - "Join CLK to the nearest leaf net" picks the wrong clock for 51 of the 82 spare flops of the first layout,
       whose nearest register is on a gated clock or on clk_cfg, and the nearest ungated clk_core register is up to
       76 um from some of them. The 82 spare flops are in no chain, against full scan.
     - moderate
     - A fix joins CLK to a leaf of the clock of the logic it serves, which lies within the reach of the registers
       it serves. The stage reports the nearest register on every clock and gate for each spare flop. The spare
       flops are the stated exception to full scan, with the two ways a fix can handle them.
     - the stage's spare_clocks report (E2); scan shift through all eight chains on the 1.2 layout
   * - 37
     - Lattice points on a memory were dropped, so the channels beside the memories had no spares:
       u_search.u_strips at (124.4, 49.3) was 41.7 um from the nearest spare, and frame control's own index
       registers at about (75, 96 to 100) counted as data path by the majority vote.
     - moderate
     - A point on a memory or keep-out moves to the nearest row within half a pitch, and a point is a control point
       when a quarter of the registers around it are control registers. u_search's reach fell from 41.3 to 35.4 um
       and u_pix's from 28.9 to 26.7 um, at 55 groups (1.93%). The remaining 34 to 40 um at the east edge of the
       thumbnail memories would need a snap radius of one pitch, 64 groups and 2.25%, over the budget.
     - the stage's spare_reach report (E2)
   * - 38
     - The plan said only fillers give way, where the router moved the wires of 29 neighbouring nets. It quoted
       +12.3 ps (sign-off) beside +10.9 ps (the flow's timing) without saying which, and gave reach without saying
       how it is measured.
     - minor
     - The plan names the neighbours' wires, the view of each figure and the measure of reach.
     - make spares-report (E2)

Review of the first metal-only change
=====================================

Release 1.3 lays out the fix that the specification plans (Floorplan, First metal-only change). Before the stage
ran, the RTL fix and the plan's edit of the 1.2 netlist were worked through by a reviewer with no part in the plan:
ordinary operation, a core reset entered and released around a matching start at each clk_cfg phase, and a counted
write meeting a start, in the fixed RTL and gate by gate in the edited netlist. Every moved pin exists on the net
that the plan names, net831 and net889 carry rst_core_n's polarity, the AO22's B1 and B2 are on the group's low
tie, and the inverter's complement is the right one at _68871_/A1. The edit leaves every scan pin and chain as it
was. No serious fault was found. The three rows below were fixed in the specification and the stage before the
runs that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - Row 32's failing case cannot occur. With the capture left on hit alone, a start inside a core reset does
       overwrite key_clear_count, but only at an edge Ek, and the wrong count can only be read at Ek+1, in the
       second cycle of the clear of a start whose beat came at Ek-4. The two counts differ only if a counted write
       took effect at Ek-4, which is then a clk_cfg edge, so Ek+1, five core edges later, is never one. In row 32's
       case ARM stays 1 with FRAME 1 in 1.1, in 1.3 and with the capture ungated. The specification's claim that
       the fix needs the capture's gating for an output was wrong.
     - moderate
     - The specification says that the capture keeps its gating so that the edited netlist stays equal to the
       fixed RTL register by register, and that no output depends on it. The ungated capture is listed as an
       equivalent mutant with this reason. The edit is unchanged.
     - make check-meco-equivalence-bad (the ungated capture fails on key_clear_count alone); make meco-bench
       (splice_cancel_reset passes on both RTLs at both phases); make check-meco-mutants (the mutant list)
   * - 40
     - The specification said that the RTL of 1.1 and 1.3 differ in three registers while rst_n is low. Only the
       frame queue's four forced marks differ, written by a rejected start in the first cycle of a core reset:
       clear_first, key_clear_count and open_forced keep their next state through the gating and open_forced's
       own reset.
     - minor
     - The specification names the four forced marks and why they are never read.
     - make check-meco-difference: release 1.2's netlist against the fixed RTL's synthesis differs at the four
       marks' data and nowhere else (its bad case gives it release 1.3's netlist)
   * - 41
     - The join of spare_c09_ao22_0/A1 to the match was measured to _68871_/B2 (3.3 um), a pin that the same edit
       moves off the match. After the edit the match's nearest pin is its driver eco8171/Y, 13.0 um away.
     - minor
     - The edit moves the loads first and measures each join to a pin that stays on its net.
     - make meco-estimate (E3)

Review of the derivative scd_l128
=================================

The derivative adds 128 SAD lanes at a range of 24 to the sources of release 1.3 (specification, Derivative
scd_l128). Its plan was reviewed before RTL freeze, from the requirements and the plan, by a reviewer with no part
in it. The cases worked through were ordinary operation, the range edges at dx and dy of -24 and +24, thumbnails of
8 x 8 and 120 x 68 with blocks at every edge and corner, the analysis budget at 4Kp120 and 8Kp30, the tie-break
through the pair stage, the counters, the timing table and the floorplan budgets. Where the RTL of the derivative
was needed to show a case, its first patch was read or simulated.

Much of the plan holds. A pass is 49 sweeps of 25 cycles and a gap of 4, 1,229 cycles. The 270 passes of a
120 x 68 thumbnail, the weight unit and the classification then take about 332,000 of the 396,000 cycles at
4Kp120, and 8Kp30 has four times that blanking for the same thumbnail. The loader's row pairs stay in one tile after
clamping, because the lower row is even and tiles are four rows high. The pair stage followed by the running
minimum keeps the order of lowest SAD, lowest distance, then raster order. The single dx = +24 closes every row,
and MOTION, MV_SUM and SAD1 keep their widths. The faults below were found. Wording fixes are made in the
specification, and the rows marked "plan change" are changes to the plan or to a check that are still to be made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 42
     - Equal keys inside a pair cannot occur. The two candidates share dy, and the magnitudes of dx and dx + 1
       differ by one, so their distances always differ by one (dx = -1 and 0 at dy = 0 give 1 and 0). The plan's
       rule "or dx when they are equal" never acts. A build of the derivative's sources whose pair stage gives
       dx + 1 the tie (the compare made less or equal) produced logs equal line for line to those of the RTL in all
       17 runs at 128 lanes, including lanes_pair_ties with its 112 equal SADs inside pairs. A case of equal keys
       inside a pair cannot be written, and that mutant of the pair logic cannot be caught.
     - moderate
     - Wording, done: the keys of a pair never tie, and equal SADs inside a pair go to the candidate nearer the
       origin, dx + 1 when dx is negative and dx otherwise (Derivative scd_l128, Search at two candidates a cycle).
       The case is one of equal SADs inside a pair, and the mutant stays out of the list of mutants that a case
       must catch. The RTL is unchanged.
     - bench ``lanes_pair_ties`` (equal SADs won by dx and by dx + 1); make l128-mutants-bad, whose failing case
       is this mutant, one that no run can see
   * - 43
     - The interface specification binds, and it gives ID as 0x53434401 for every build, where ``scd_l128`` returns
       0x53434402. A testbench written from it fails at the ID read of ``registers`` on the derivative. It also does
       not say what CANDIDATES holds at 128 lanes: half the candidates, rounded down, with a carry that only the
       core reset clears, so 324,135 for a 120 x 68 frame against 648,270 evaluated. The derivative's section said
       at the same time that the reset values are those of release 1.3 and that only the search range and the
       counters change.
     - moderate
     - Plan change, made: the interface specification gives ID for each level (0x53434401, 0x53434402, and 0x53434403 at
       32 lanes) and CANDIDATES and SEARCH_CYCLES at each size, with the carry and its reset. Wording, done: ID's is
       the one reset value that differs (Derivative scd_l128, Counters and registers, and its first paragraph).
     - bench ``registers`` (ID against the build's value) and ``workload`` (CANDIDATES against the model's count)
       at 128 lanes
   * - 44
     - The derivative's section has no floorplan, and the floorplan of ``scd`` does not carry over. The frozen core
       of ``scd``, 190.728 x 168.480 um (32,134 um2), stops the 128-lane netlist: the 18,296.4 um2 that L1
       synthesizes, memories included, need 32,672 um2 at 56% before scan, hold buffers, clock tree and spares are
       counted. The only spare plan is release 1.2's lattice, which keeps a 30 um pitch at data path points, so a
       register in the middle of a lattice square is 30 um from every point. E2 measured 33.6 to 39.7 um for the
       search engine, the downscaler and the histogram engine, and a snap radius of one pitch, which keeps those
       squares, took 64 groups (2.25%). That lattice cannot reach 20 um at release 1.2's share.
     - moderate
     - Plan change, made: the derivative's section gains a floorplan. The outline comes from its own synthesis at 56%
       with the scan, hold, clock tree and spare allowances, the core height is that of ``scd`` and the aspect
       ratio at most 1.5. The channel width follows from the search engine's share of the registers, and the pins
       keep the sides and order of ``scd``'s table. The spare lattice bounds the distance with x and y added: a
       diamond lattice with a step of 14 um leaves 6 um for the spread of a group's cells and needs one point per
       2 x 14 x 14 = 392 um2. On some 24,000 um2 of rows outside the memories that is about 61 groups, 1.7% of
       the 58,900 cells expected from L1.
     - make check-floorplan-l128, check-pin-order and check-spare-reach, each with its failing case (the -bad
       targets)
   * - 45
     - At 32 lanes the running minimum takes a whole candidate every second cycle, so SEARCH_CYCLES as the plan
       defined it ("the cycles in which the running minimum takes a candidate, a pair or half a candidate") counts
       625 cycles a pass. The plan's own table and the RTL count 1,250, one for each half that the lanes take, and
       by the wording candidates_per_cycle would read 2 at 32 lanes.
     - minor
     - Wording, done: SEARCH_CYCLES counts, as at 64 lanes, the cycles from the first to the last candidate of
       each pass, the cycles in which the lanes take a candidate, a pair or half a candidate (Derivative scd_l128,
       Counters and registers).
     - bench ``workload`` at 32 lanes (make l128-bench-short): 1,250 search cycles a pass and
       candidates_per_cycle 1
   * - 46
     - Three sentences about the reach cannot be checked as written. A candidate at dx = dy = -24 on block (0, 0)
       reads columns and rows -24 to -17, all outside, so it sees pixel (0, 0) at all 64 positions, not "over
       24 x 24 of the block's 8 x 8 positions". The bounds "columns -3 to 17 and rows -24 to 95" mix tile columns
       with pixel rows. At step 24 the odd tree reads strip column 8, which the rotation by two columns has filled
       with window column 0, not a "window column 56".
     - minor
     - Wording, done (Derivative scd_l128, Search at two candidates a cycle and Edge replication).
     - bench ``lanes_reach`` (plateaus past every edge and corner at a reach of 24) and ``lanes_dx1_lower``
       (dx = +24 taken alone)
   * - 47
     - Two figures in the column "at 64 lanes" of the timing table do not belong to their rows. The +26.9 ps of
       the second tree stage is the SAD lanes' worst hold at FF (pair_sum[135] to group_sum[33], S5), not a setup
       slack. The +90.2 ps of the strip shift is the shadow strip's entry path (b6_bias[0] to shadow[2508], S5),
       which only bounds the shift. The table also leaves out the loader's multiply, which L1 puts 35 ps behind
       64 lanes before repair and the plan names as the first place to look if the placed timing misses.
     - minor
     - Plan change, made: each row gives its own stage's path and slack from S5, and a row for the multiply stage
       (factor to product, +45.8 ps at 64 lanes, S5) is added with its figure from L1.
     - the margins by path class on the derivative's sign-off (make margins-l128 on DS2: SAD lanes +24.3 ps,
       weight unit +26.4 ps, window loader +44.2 ps at SS)
   * - 48
     - The top holds ``scd`` as ``u_scd``, so every register name of the derivative begins with ``u_scd.``
       (synthesis of a wrapper of two levels names its flip-flops u_scd.u_search.q[0] and so on). A check that sorts
       paths by unit name then finds no unit: the margins by path class put every path of ``scd_l128`` into
       "other", and fail on six empty classes (SAD lanes, weight unit, histogram, running minimum, window loader and
       window strips). The floorplan's regions and the derivative's spare reach check already take the prefix.
     - minor
     - Wording, done: the prefix is stated (Derivative scd_l128, first paragraph). Plan change, made: the classes
       of the margins check, and the clock report's memory pins, take the level's prefix.
     - make check-spare-reach (reports per unit with the prefix); make margins-l128 and make clock-report-l128 on
       DS2 and D3, each with its failing case

Review of the power respin plan
===============================

Release 3.0 lays ``scd`` out anew with each memory's clock behind a gate of its own (specification, Power). The
plan of the job was read against the requirements and release 1.3's figures before it was set, and rows 49 to 53
are the findings of that reading. Rows 54 to 57 come from a second reading of the plan as written in the
specification, by a reviewer with no part in it, once the first RTL and layout of the respin existed; that reader
used the respin's RTL only to confirm rows 54 and 57.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 49
     - The respin does not fit the frozen outline. Release 1.3's RTL synthesizes to 39,067 cells against release
       1.0's 38,156, and the frozen-outline check was recorded from 1.0's netlist (32,131 of 32,134 um2 of core),
       so the floorplan stops once clock gates, enable registers and a spare reserve are added. Release 1.3 reached
       56.7% only because its extra logic came by ECO after that check.
     - serious
     - Plan change, made: a trial synthesis sets the area budget (Power, Area), and the respin's floorplan takes a
       fit rule of its own, at most 57.5% of the frozen core with its allowances, die and pins unmoved.
     - trial synthesis T1; make check-outline-lp (56.6%) and make check-outline-lp-bad (stops at 57.8%); layout G2
       at 56.3%
   * - 50
     - Gated memory clocks arrive late, and hold repair has no room. One clock-gate stage in each memory branch
       moves the memory pins to or past the register mean (the case of layout D3, 1,718 more hold buffers), and the
       tree script's memory branches can only add delay and align at SS only.
     - serious
     - Plan change, made: each memory's gate heads its branch beside the root, the tree stage aims every memory
       clock pin at or before its release 1.3 arrival at SS and FF, the gating check is timed from the root, and
       hold buffers are capped at 4,550.
     - make lp-memory-arrivals (release 1.3's table); make check-arrivals-lp and its failing case; make
       tree-cells-lp (2,488 hold buffers against 4,133, G2); make check-gates-lp and its failing case
   * - 51
     - "At reset no memory is written" contradicts equivalence with release 1.3. In the first cycle of a core reset
       mid-frame (bench run resets) the histogram engine, the downscaler's write-back and the record store still
       write the access that entered before it, so release 1.3 writes on the edge that ends that cycle.
     - moderate
     - Plan change, made: the gated design makes exactly release 1.3's accesses at and after a core reset, and each
       enable resets as the valid bits it follows.
     - gate assertions in every bench run (make lp-bench, the resets runs and the splice reset cases); make
       lp-prove from reset; make lp-reset-x
   * - 52
     - Nothing checks that a gate closes. A gate enable stuck at 1 changes no output, satisfies "every access falls
       on an open gate", and sign-off's mutant check judges it equal; a register file left ungated (+6.4 mW) would
       still meet a loose goal.
     - serious
     - Plan change, made: the converse is asserted and proved too (a gate opens only on a cycle with an access),
       each property with its failing cases, and each memory's power stands in the run record beside the figure its
       access duty gives.
     - make lp-bench-bad (late and stuck-open gates fail at the assertions); make lp-prove-bad; make lp-mutants
       (every mutant of the enables caught); run GS1's power by memory
   * - 53
     - Six levels of make signoff in 3 h 30 min is not supported. S23 held 47.1 of 48.3 GB with five sign-offs of
       about 9 GB each, and a sixth can start only when 16 GB are free, which in S23 came 84 to 119 minutes in.
     - moderate
     - Plan change, made: make signoff signs the current hand-off (scd_meco, scd_l128, scd_lp), make signoff-all
       all six, and each sign-off's peak memory is recorded.
     - the run records of make signoff from a clean checkout (S25, with its failed layer check and the fix after it;
       S26, exit 0) and of make signoff-all (S27: release 1.3's sign-off stopped for memory, so at most four now run
       at once; not rerun)
   * - 54
     - The arrival rule is absolute and one-sided. The respin's register tree is 21 ps earlier than release 1.3's
       at SS (mean 283.9 against 305.0 ps) and 19 ps at FF, so every memory pin passes while three of them sit
       later against the registers than in release 1.3 at FF (u_records -17.8 against -24.7 ps, u_thumb_1 -14.4
       against -18.4, u_hist_1 -18.3 against -21.8). Nothing bounds how early a pin may come, and SS ends up to
       46 ps earlier than needed, at the cost of memory input setup.
     - moderate
     - Wording, done: the rule stays as the job states it (Power, Plan); the arrival check prints each pin's
       offset from the registers' mean beside release 1.3's, and the memories' setup and hold are judged in
       sign-off's timing at SS, TT and FF rather than by the rule.
     - make check-arrivals-lp (offsets as notes); sign-off's slack check on GS1 at every corner
   * - 55
     - No unit sees both the access and the enable of a thumbnail. Its access is formed at the top of ``scd`` from
       the downscaler's tile port, frame control's rotating index and the search engine's two read ports, and the
       two failing cases (late, stuck open) never test the index, so a gate that opens on the right cycle for the
       wrong memory is not shown to fail.
     - minor
     - Wording, done: the thumbnail properties are proved at the top of ``scd`` with the data-path units free.
     - make lp-prove (scd task) and its late and stuck-open cases; the bench assertions, which compare every
       memory's own access with its own gate; the mutants of frame control's next index in make lp-mutants
   * - 56
     - The plan's reset terms leave out the aborts. The loader's read valids clear on the search abort and the
       histogram clear stops on its own abort, so an enable cleared on the frame start alone would miss the read
       that release 1.3 still makes a cycle after an overrun start, and one that ignores the abort would open for a
       read that was cancelled.
     - minor
     - Wording, done: the terms of each enable are listed (Power, Plan). The RTL already followed them.
     - make lp-prove from reset with free inputs; bench run overrun with the gate assertions
   * - 57
     - Figures of the power basis are wrong though the totals stand: frame 3's n-1 and n-2 roles are swapped in the
       duty table, per-frame events weigh about 250 times more in the weighted pixel window and not 62, the
       blanking window misses the analysis's first 40 cycles, and a register file's gate opens on the union of its
       reads and writes, 0.0193 against the pins' mean of 0.0188 for u_hist_0.
     - minor
     - Wording, done: roles, weights and the window edge corrected; duty is defined per gate as the share of cycles
       with a read or a write.
     - make power-breakdown and make power-point on W1 and W2

Review of the mend of release 3.1
=================================

Release 3.1 mends two faults of the frame-type path in ``scd`` 2.1 and ``scd_l128`` 1.1: no flash follows a flash
(specification, Classifier), and the records of the last frames leave at a stream end (specification, Stream end).
The RTL patch was read against those two sections by a reviewer with no part in it, before sign-off, and short
simulations of the mended RTL at 32, 64 and 128 lanes confirmed each row. The cases worked through were a stream end
racing a start of frame in the pixel pipeline, a close while the classifier or the restructurer is busy or the
frame queue holds an entry, a frame open or rejected at the stream end, a core reset in a pause, a full record
ring, the memory clock gate of the record store, scan shift, and the flash rule after plain, flagged and aborted
frames. No input was found on which the RTL breaks either rule or changes what an uninterrupted stream does.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 58
     - KEY_INTERVAL 0, MAX_B 0, frames lit on every other frame. The frame after a flash is a key frame at d = 2,
       which breaks a stated bound of d <= K + 1, since K = 0 acts as K = 1 (interface specification, GOP).
     - minor
     - Wording, done: key frames are at most max(K, 1) + 1 frames apart with K unchanged, and the next frame is a
       key frame when it is due by its own K (Frame types). The RTL already did so.
     - bench ``strobe_intra`` (K = 1) and ``strobe_late`` (K = 7) in make r31-bench; K = 0 by reading only
   * - 59
     - A start rejected for its geometry, beats, a pause over 2^21 cycles, then beats without TUSER. The rejected
       frame stays rejected and its beats set no flag, which Stream end did not say.
     - minor
     - Wording, done: a rejected frame is not open and stays as it is at a stream end (Stream end).
     - reading and the review's simulation; no case of make r31-bench holds a rejected frame at a stream end
   * - 60
     - An analysis still running at a stream end would let the held frame close its group, and the analysed frame
       then close a second one.
     - none
     - No change: an analysis of at most 120 x 68 takes at most about 354,000 cycles at 32 lanes (Analysis
       budget), a sixth of 2^21, and the close waits while the classifier is busy.
     - the bench's analysis_cycles at every size; make r31-bench

Review of the mend of release 3.2
=================================

Release 3.2 mends the close of the open mini-GOP at a stream end in ``scd`` 2.2 and ``scd_l128`` 1.2: the group
closes with its last recorded frame as the P anchor whatever becomes of the records of the end (specification,
Stream end). Row 61 was found after release 3.1 had been signed off, although the review of release 3.1 lists a
full record ring among its cases. The first form of the patch closed the group only when the held frame's record
was discarded. Cases written from the specification, apart from the patch, found two more inputs on which that form
broke the rule (rows 62 and 63), so the close became a request of its own that the classifier sends once the held
frame has left. Each row below has a case in make r31-bench that fails on release 3.1 at 32, 64 and 128 lanes and
passes on release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 61
     - TREADY low from the core reset until the ring is full, then a stream end. The held frame's record is
       discarded (FULL), and the frames of the open mini-GOP that the ring took stay held after TREADY rises, until
       another frame starts.
     - major
     - RTL, done: after the stream end the classifier requests the close once the held frame has left, and the
       restructurer sets the anchor of the last written slot (r32/rtl.patch). Specification, Stream end, states
       the rule.
     - bench ``stream_end_full`` and ``stream_end_full_held``
   * - 62
     - The same ring, but no held frame carries the end: the last frame is open and cut short, so the only record
       of the end is its flagged record, which is discarded, or the last records were discarded before the pause
       and the end brings no record at all.
     - major
     - RTL, done: the close request does not depend on a record of the end.
     - bench ``stream_end_full_open`` and ``stream_end_full_flagged``
   * - 63
     - Beats without TUSER 2^21 + 1 cycles after the last beat end the stream for one cycle only. A close that
       looks at the pause when the flagged record leaves finds the stream going again.
     - major
     - RTL, done: the request is armed in the first cycle of the end and held until it is sent.
     - bench ``stream_edge_full``
   * - 64
     - Records discarded in mid-stream while a mini-GOP is open. The overflow rule keeps the group open, and the
       frames that follow join it.
     - none
     - No change: only the end closes a group without a frame that closes it.
     - bench ``full_discard_join`` on every RTL

============================================================================
N1, N2, G3, D4, S28 to S30, C5: release 3.1, the mend of the frame-type path
============================================================================

Release 3.1 mends two faults of ``scd`` 2.0 and ``scd_l128`` 1.0 that the shared sources hold at every LANES. A
picture lit on every other frame was marked a flash on every frame, so a due key frame waited for a frame that was
not a flash and never came: in the strobe case the first key frame after frame 0 was frame 46, against an interval
of 8. And when the source stopped, the records of the open mini-GOP and of the frame held for the classifier's
look-ahead stayed in the block until a later start of frame. The mend (r31/rtl.patch, after the patches of each
block) keeps a flash off the frame after a flash, and ends the stream after 2^21 cycles without a beat: an open
frame is cut short, the held frame leaves with its marks as they stand and closes the open group as its anchor
(specification, Classifier and Stream end).

N1: the mend's bench
====================

``make r31-bench`` builds the mend's bench (r31/bench.patch: the reference model with both rules and seven cases)
on four RTLs without the mend (release 1.3, ``scd`` 2.0, ``scd_l128`` 1.0 at 128 and at 32 lanes) and four with it
(release 1.3 with the mend, ``scd`` 2.1, ``scd_l128`` 1.1 at 128 and at 32 lanes), and runs the twelve runs of the
mend's design description and each of its 23 cases alone on each. All 280 verdicts were those of r31/expected.tsv,
which was written before the first run on an RTL without the mend and before the first whole run; the new cases had
run on the mended 64-lane tree while they were written. Every fault case fails on the four RTLs without the mend and
passes on the four with it, and the earlier runs and cases pass on all eight. ``make r31-bench-bad`` fails on each
of three spoilt tables.

================  ==========================================================  ==========================
case              what it does                                                without the mend
================  ==========================================================  ==========================
strobe_key        a strobe: 32 x 16 at k = 1, frames 7 to 45 lit              frames 7 to 45 all flashes,
                  on odd frames, K 8, W 2, MAX_B 3                            no key frame from 1 to 45
strobe_intra      the same at K 1, W 0, MAX_B 0                               no key frame on the strobe
strobe_late       K 7, so every due key frame falls on a lit frame            the key frames never come
stream_end        eight frames, then 4,000,000 cycles without a beat          frames 5 to 7 stay held
stream_end_open   a half frame behind a group and a held frame, then a        the half frame stays open
                  pause of 2,500,000 cycles, excess beats and a new start
stream_edge_hold  beats exactly 2^21 cycles apart                             passes: nothing ends
stream_edge_end   the same beats one cycle later                              the held frame is still
                                                                              marked a flash
================  ==========================================================  ==========================

Two lines of the runs without the mend (scd 2.0)::

    [2137556] ERROR stream_end: 3 records held 2097252 cycles after the last beat, first frame 7 P analysed ...
    [4040304] ERROR stream_end: records 0 key last, 4 P, 1 B, 2 B, 3 B last, expected 0 key last, 4 P, 1 B,
              2 B, 3 B last, 7 P, 5 B, 6 B last

and with it, on all four mended RTLs::

    stream_end: 3 records left at the stream end, the last 2097177 cycles after the last beat, at most 2097252
    stream_end_open: 6 records left at the stream end, the last 2097197 cycles after the last beat, at most 2097252

The bound of 2^21 + 100 cycles in the specification is checked in both cases; the largest figure measured is
2^21 + 45 cycles, with six records released. It is not shown to be the worst case.

``make lp-bench`` now also runs the mend's runs and cases with the gate assertions bound into the respin's RTL,
against the same bench on release 1.3's RTL with the mend: 58 of 58 runs pass on both, with equal logs and every
memory gate open in exactly its memory's access cycles. ``make l128-bench``, ``l128-bench-short`` and
``l128-bench-64`` pass (19 of 19 at 128 lanes, 10 of 10 at 32, release 1.3's twelve runs three times against the
reference's logs, 19 of 19 on both 64-lane builds). The derivative at 64 lanes still synthesizes to the reference
tree's netlist byte for byte, and eqcheck proves the two equal register by register (``make l128-equal-64``).

Not covered by any case: a full ring, TREADY low or a core reset at a stream end, a rejected frame at a stream end,
ignored beats keeping a stream alive, a held frame that becomes a key frame at the end, KEY_AT near a stream end,
KEY_INTERVAL 0, a flagged or unanalysed frame between two flashes, and SAD2 near FLASH_SAD_THR.

G3 and D4: the layouts
======================

The mend adds the pause counter (21 flip-flops), the flash state and the close to both blocks. Both were laid out
anew from synthesis with the flow of their last release, at 8 threads.

``scd`` 2.1 (G3, build/lp) passed the respin's fit rule at 56.7% of the frozen core. The derivative (D4, build/l128)
no longer fitted a core derived at the 56% target: it needed 217.566 um of core width where the frozen core has
217.458 um, 16 um2 more than the frozen 36,637 um2. Its die and pins are frozen as those of ``scd`` are, so it now
takes the respin's rule (flow/fit_rule.tcl, shared by both): the netlist with its allowances must fit the frozen
core at no more than 57.5%. It uses 56.0%.

==========================  ==================  ==================  ==================  ==================
figure (flow's own timer)   G2 (scd 2.0)        G3 (scd 2.1)        D3 (scd_l128 1.0)   D4 (scd_l128 1.1)
==========================  ==================  ==================  ==================  ==================
synthesized cells           38,718              39,155              49,512              49,944
placed cells                45,067              46,086              60,538              59,015
utilization at the end      56.3%               56.6%               56.4%               56.1%
setup at SS                 see GS1             +39.4 ps            see DS2             +17.8 ps
hold at FF                  see GS1             +8.2 ps             see DS2             +7.8 ps
==========================  ==================  ==================  ==================  ==================

The last stage of each, the scripted ECO on the extracted routed database, had nothing to repair. Before the whole
sign-offs, partial runs of the sign-off command (``--only`` the logic, layout and timing groups, 21 checks) passed
on both layouts; their goals check could not run, since it needs the bench's figures.

S28: the first sign-off attempt
===============================

``make signoff LP_SIGNOFF_OPTIONS="--release --record" L128_SIGNOFF_OPTIONS="--release --record"`` on the working
build of commit 21e7146, from 22:40 UTC. The sign-off command refused both options together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the respin's and the derivative's sign-offs ended at once, and the derivative's own checks then failed for the
missing report. Release 1.3's sign-off went on. The respin's part was stopped, and the record was to be written in runs of
its own before the release bars.

GS2 and DS3: the recorded sign-offs, cut off
============================================

``make signoff-lp LP_SIGNOFF_OPTIONS=--record`` and ``make signoff-l128 L128_SIGNOFF_OPTIONS=--record`` on the same
build from 23:07 UTC. The machine was shut down at about 23:50 UTC with both sign-offs still running, and the build
folder was lost with it; neither left a result.

S29: the hand-off rebuilt and recorded
======================================

``make signoff LP_SIGNOFF_OPTIONS=--record L128_SIGNOFF_OPTIONS=--record`` on the replaced machine, from an empty
build folder, on commit 21e7146 with only documents changed, 23:54 to 01:58 UTC (2 h 4 min). Every layout, view and
sign-off was built anew. The views of both blocks equal those committed in views/release-3.1 byte for byte, so the
layouts are those of G3 and D4.

=========  ======================  ==================  ====  =======  ===============  =======
level      layout and views ready  sign-off            jobs  peak     own checks end   status
=========  ======================  ==================  ====  =======  ===============  =======
scd_meco   00:00:03                00:07:05-01:19:30   4     15.2 GB  01:37:00         0
scd_l128   00:00:02                00:02:04-01:37:50   5     15.6 GB  01:56:27         0
scd_lp     23:57:03                23:57:03-00:45:07   6     17.1 GB  01:58:24         1
=========  ======================  ==================  ====  =======  ===============  =======

Sign-off's verdicts::

    SIGNOFF PASS scd_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS scd_l128: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS scd_meco (release 1.3, as before)

==========================  =================================  =================================
figure                      scd 2.1 (scd_lp)                   scd_l128 1.1
==========================  =================================  =================================
setup at SS                 +50.3 ps, u_hist.mom_q[0] to       +22.4 ps, u_scd.u_search.u_strips
                            u_hist.mom_q[29]                   .block[480] to u_sad.pair_sum[278]
hold at FF, TT, SS          +8.0, +16.6, +27.1 ps              +7.6, +15.7, +26.8 ps
shift setup at SS           +6.64 ns                           +6.61 ns
port skew (worst corner)    11.2 ps at FF (at most 42.1)       15.0 ps
clock slew                  27.6 ps                            27.3 ps
power on the workload, SS   20.38 mW (goal at most 25.0)       58.41 mW
static drop                 0.53% (3.3 mV) VDD, 0.51% VSS      1.89% (11.9 mV) VDD, 1.32% VSS
placed cells, utilization   46,086, 56.6%                      59,015, 56.1%
synthesized cells           39,155                             49,944
wire                        328,346 um, M2 to M7               428,506 um, M2 to M7
DRC, LVS                    pass, 0 violations                 pass, 0 violations
coverage                    99.74% lines, 98.27% branches      99.75% lines, 99.38% branches
mutants                     30 of 30, 17 of 20                 30 of 30, 17 of 20
==========================  =================================  =================================

Against the record of release 3.0 the respin's setup grew from +43.3 to +50.3 ps and its worst path moved from the
SAD tree to the histogram engine's moment accumulator; the derivative's wire fell 2.3% (438,616 to 428,506 um),
beyond the record's 2%. Both rows of runs/signoff.csv were written anew, since both layouts are new. The respin has 3,152 hold
buffers against G2's 2,488 (release 1.3: 4,133), within the clock-tree check's cap. Sign-off's control survivors
on the respin are the three of release 3.0 (settled by runs M2 and M3). On the derivative they are the two settled
by ``make prove-l128-survivors`` and one of the mend, survivor 98, the pause counter's compare stuck at 0 in
``stream_idle``, which no run of sign-off's bench reaches (N2 below).

Own checks. Release 1.3's passed (21 of 21 and its bench, mutants and layers), the derivative's 25 of 25, the
respin's bench, proofs, mutants, reset check and the mend's bench (280 verdicts as written) passed, and the respin's
``make checks-lp`` passed 35 of 37: ``check-sdc-lp`` failed, and with it its failing case::

    func-SS      FAIL  hold    +26.065 ps, sign-off   +27.133 ps, 1.068 ps apart
    shift-SS     FAIL  hold    +26.065 ps, sign-off   +27.133 ps, 1.068 ps apart

Setup at SS and FF and hold at FF agree within 0.2 ps. The worst hold at SS is the record port's
m_axis_rec_tready input into u_gop.rec_sent, whose delay counts from the reference register of the port budgets.
The view is written with both corners loaded and takes the register nearest the mean arrival at both; sign-off
takes the one nearest at the corner it times. On G3 the two arrive 1.07 ps apart at SS, over the check's 1 ps
tolerance, which was set from release 1.0's 0.6 ps. The failing case (both periods cut by 5 ps) still fails on setup
at both corners, but its expectation that hold passes at both no longer holds. The check stays as it is, listed in
the README's Open; the view is 1.07 ps pessimistic for input hold at SS.

Clock insertion (``make check-arrivals-lp``, ``make clock-report-l128``):

=========  =========  ===================  ====================  ====================
block      clock      sinks                SS (ps)               FF (ps)
=========  =========  ===================  ====================  ====================
scd 2.1    clk_core   11,071 registers     295 to 310, mean 301  157 to 177, mean 168
scd 2.1    clk_core   memory clock pins    229 to 278            129 to 152
scd_l128   clk_core   14,341 registers     291 to 308, mean 302  153 to 175, mean 168
scd_l128   clk_core   memory clock pins    286 to 321            148 to 164
=========  =========  ===================  ====================  ====================

Every memory clock pin of ``scd`` 2.1 arrives before its release 1.3 time, 20.7 to 57.9 ps at SS and 2.3 to 24.2 ps
at FF; at FF three pins sit later against the register mean than in release 1.3, u_colsum by 7.2 ps, which sign-off's
hold at FF takes in.

N2: mutants of the mend
=======================

``make r31-mutants`` (tests/mutants/r31.tsv) draws one mutant from each line that r31/rtl.patch adds, builds
release 1.3's sources with the mend and each mutant, and runs the cases of the mend's design description one at a
time until one fails. 14 of 18 were caught::

    mutants      pass  01 rtl/pix_in.sv: assign stream_idle = 1'b0 & ~beat_valid;, caught by stream_end_open
    mutants      pass  02 rtl/pix_in.sv: assign stream_idle = (idle_count == IDLE_LAST);, caught by stream_edge_hold
    mutants      pass  03 rtl/pix_in.sv: assign stream_idle = (idle_count == IDLE_LAST - 21'd1) & ~beat_valid;, caught by stream_edge_hold
    mutants      pass  04 rtl/pix_in.sv: end else if (beat_valid) begin, caught by stream_end_open
    mutants      FAIL  05 rtl/pix_in.sv: end else begin, survives every case of the mend
    mutants      pass  06 rtl/pix_in.sv: stall = 1'b0;, caught by stream_end_open
    mutants      pass  07 rtl/pix_in.sv: end else if (stall) begin, caught by stream_end_open
    mutants      pass  08 rtl/pix_in.sv: ev_short <= (start & in_frame);, caught by stream_end_open
    mutants      pass  09 rtl/classifier.sv: sad2_under;, caught by strobe_key
    mutants      pass  10 rtl/classifier.sv: assign flash_prev = (cur_kind == KIND_ANALYSED), caught by stream_end
    mutants      pass  11 rtl/classifier.sv: pend_after_flash <= 1'b0;, caught by strobe_key
    mutants      FAIL  12 rtl/classifier.sv: assign emit_close = stream_idle & ~deciding & out_free & pend_valid;, survives every case of the mend
    mutants      FAIL  13 rtl/classifier.sv: assign emit_close = stream_idle & ~fq_valid & out_free & pend_valid;, survives every case of the mend
    mutants      FAIL  14 rtl/classifier.sv: assign emit_close = stream_idle & ~fq_valid & ~deciding & pend_valid;, survives every case of the mend
    mutants      pass  15 rtl/classifier.sv: end else if (emit_pending) begin, caught by stream_end_open
    mutants      pass  16 rtl/classifier.sv: end else if (emit_pending | emit_flagged) begin, caught by stream_end_open
    mutants      pass  17 rtl/classifier.sv: rec_close <= 1'b0;, caught by stream_end
    mutants      pass  18 rtl/gop_restructurer.sv: assign closes_group = is_key | is_intra | group_full;, caught by stream_end
    mutants      FAIL  14 of 18 mutants of the mend caught

The four survivors change the close of the held frame or the pause counter only in situations that, by reading,
never arise: every frame-queue entry and record emission but the one that the stream end causes comes within one
analysis of a beat, far inside 2^21 cycles, so at the end the queue is empty, no frame is being decided and the
output register is free, and the held frame leaves in the first cycle of the end. No case drives TREADY low, a full
ring or a core reset at a stream end. This is not proved; the README lists it under Open. Mutant 01 has the effect
of sign-off's survivor 98 on the derivative and is caught by stream_end_open. ``make r31-mutants-bad`` runs a
mutant that changes nothing (the group close's terms in another order), which survives, so the check fails as it
must::

    mutants      FAIL  01 rtl/gop_restructurer.sv: assign closes_group = is_key | is_intra | rec_close | group_full;, survives every case of the mend
    mutants      FAIL  0 of 1 mutants of the mend caught

S30: the release bars from a clean checkout
===========================================

``make signoff LP_SIGNOFF_OPTIONS=--release L128_SIGNOFF_OPTIONS=--release`` on a clean clone of commit 9e095fc
with an empty build folder, from 02:22 UTC, beside run C5 for its first 35 minutes::

    SIGNOFF PASS scd_lp: 30 passed; not applicable: frozen, antenna, levels, faults    (release true)
    SIGNOFF PASS scd_l128: 30 passed; not applicable: frozen, antenna, levels, faults  (release true)
    SIGNOFF PASS scd_meco: 31 passed; not applicable: antenna, levels, faults

The record check compared every recorded figure with S29's rows and passed. Every figure of both reports equals
S29's but the bench's simulation time, and the final DEF of both blocks and the GDS of ``scd`` 2.1 equal S29's
byte for byte.

=========  ======================  ==================  ====  =======  ===============  =======
level      layout and views ready  sign-off            jobs  peak     own checks end   status
=========  ======================  ==================  ====  =======  ===============  =======
scd_lp     02:25:48                02:25:48-03:21:13   6     17.1 GB  04:44:29         1
scd_meco   02:29:06                02:35:50-03:58:26   4     14.9 GB  04:16:34         0
scd_l128   02:29:05                02:30:49-04:17:17   5     15.7 GB  04:42:08         0
=========  ======================  ==================  ====  =======  ===============  =======

The own checks ended as in S29: release 1.3's 21 of 21 with its bench and mutants, the derivative's 25 of 25, the
respin's bench (58 of 58 on both RTLs), proofs, mutants, reset check and the mend's bench (280 verdicts as written)
passing, and ``make checks-lp`` 35 of 37 with check-sdc-lp and its failing case missing by the same 1.068 ps. make
ended with exit 2 at 04:44 UTC, 2 h 22 min after the start.

C5: CI
======

``.ci/run`` with an unwritable HOME on a clean clone. The first try, on 9e095fc with this change's documents,
failed after 825 s in the respin's part: ``make r31-bench r31-bench-bad`` ran both targets side by side under
``make ci``'s jobs, and the failing tables found no verdicts (``no verdicts, make r31-bench first``). Commit 931b119
runs them one after the other. On 931b119 with the documents, 02:57 to 03:14 UTC beside S30: exit 0 in 1,011 s, all
three parts, the mend's bench 280 verdicts as written and its three failing tables failing.


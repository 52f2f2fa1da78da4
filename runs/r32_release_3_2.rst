=====================================================================
G4, D5, N3, N4, N5, S31 to S32, C6: release 3.2, the stream-end close
=====================================================================

Release 3.1 closed the open mini-GOP at a stream end only through the record of the frame held for the
classifier's look-ahead. When the ring was full, that record was discarded (FULL) and the close went with it, so
the frames of the open group that the ring had taken stayed held, whatever TREADY did, until a later start of
frame. The same held for a stream end that brought no record to the restructurer at all. Release 3.2
(r32/rtl.patch, after release 3.1's patch in every tree) adds a close request: in the first cycle of a stream end
the classifier arms it, and once the held frame has left and no record is in flight it sends one pulse
(``stream_close``), on which the restructurer sets the anchor bit of the last written slot if the open group holds
frames. The pulse also opens the restructurer's clock gate. The specification (Stream end, Mini-GOPs) states the
rule; the overflow rule in mid-stream is unchanged.

The first form of the patch closed the group only when the restructurer discarded a record that carried the
close. Cases written from the specification found two more inputs it missed: a stream end whose only record was
the flagged record of the frame it cut short, or no record at all, and beats without TUSER one cycle after the end,
which cleared the pause before the flagged record left (design review, rows 61 to 63). Two layouts of that form
were made and dropped unsigned.

N3: the mends' bench
====================

r32/bench.patch changes the reference model alike (the open group closes at every stream end) and adds nine
cases. ``make r31-bench`` now builds the bench on twelve RTLs: release 1.3, ``scd`` 2.0 and ``scd_l128`` 1.0 at
128 and 32 lanes without either mend, the same with release 3.1's mend alone (``scd`` 2.1 and ``scd_l128`` 1.1),
and with both (release 3.2: ``scd`` 2.2 and ``scd_l128`` 1.2). r31/expected.tsv gained four columns and the new
runs and cases, written before the runs on the twelve RTLs.

=======================  ==========================================================  ======================
case                     what it does                                                on release 3.1
=======================  ==========================================================  ======================
stream_end_full          8 x 8 at k = 0, TREADY low from the first frame, 71 frames  frames 61 to 64 held
                         with no mark, then the end; the ring keeps frames 0 to 64
stream_end_full_held     the same with a frame held and the last one open at the     frames 61 to 64 held
                         end, both records discarded
stream_end_full_open     the last frame open at the end behind a flagged frame, so   frames 61 to 64 held
                         the only record of the end is discarded
stream_end_full_flagged  the last records discarded before the pause, so the end     frames 61 to 64 held
                         brings no record
stream_edge_full         as stream_end_full_open, with beats without TUSER 2^21 + 1  frames 61 to 64 held
                         cycles after the last beat
stream_end_drained       as stream_end_full_flagged, but TREADY rises before the end  frames 61 to 64 held
                         and the ring drains to the open group
stream_end_wrap          TREADY high, a flagged frame and a frame cut short by the   passes
                         end, then 70 frames round the ring
full_discard_join        records discarded in mid-stream; the frames that follow     passes
                         join the open group
full_flagged_join        the same round a flagged frame, after a stream end with     passes
                         nothing to close
=======================  ==========================================================  ======================

The ring keeps the records of frames 0 to 64, not 0 to 63: frame 0 leaves the ring for the output register. In
the full-ring cases the mended RTL emits 64 P, 61 B, 62 B, 63 B as the last group, 380 cycles of drain after
TREADY rises (``FIGURE stream_end_drain_cycles``). Where TREADY is high through the end, the figure of release 3.1
holds: the last record leaves 2^21 + 25 (stream_end) and 2^21 + 45 cycles (stream_end_open) after the last beat.

The first run (commit b448046 with the first six cases) gave 480 verdicts as expected and 12 failures: on the four
release 3.2 RTLs the runs that put stream_edge_full, stream_end_full_flagged and stream_end_full_held after other
cases failed, while each case alone passed::

    [1298336] ERROR stimulus: 4 cuts, 29 flashes and 6 fades, none wanted

The full-ring cases compared the model's cut, flash and fade counts of the whole run with zero. They now count only
their own (commit 8a85022), and the same commit adds stream_end_drained, stream_end_wrap and full_flagged_join.
``make r31-bench`` on a clean clone of it, 3 jobs: 528 verdicts as expected, 0 failures, 17 minutes. ``make
r31-bench-bad`` fails on each of its three spoilt tables. The figure lines of the runs with TREADY high::

    stream end rtl-3.2 last record after the last beat: 2097177 2097182 2097197 2097168 cycles, worst 2097197

N4 and N5: mutants
==================

``make r32-mutants`` draws ten mutants from the lines that r32/rtl.patch adds; 8 were caught::

    mutants      pass  01 rtl/classifier.sv: assign close_go = 1'b0;, caught by stream_edge_full
    mutants      pass  02 rtl/classifier.sv: assign close_go = close_due & ~pend_valid;, caught by stream_end_open
    mutants      FAIL  03 rtl/classifier.sv: assign close_go = close_due & out_free;, survives every case of the mend
    mutants      pass  04 rtl/classifier.sv: stream_close <= 1'b0;, caught by stream_edge_full
    mutants      FAIL  05 rtl/classifier.sv: if (stream_idle) begin, survives every case of the mend
    mutants      pass  06 rtl/classifier.sv: end else if (close_go) begin, caught by full_flagged_join
    mutants      pass  07 rtl/gop_restructurer.sv: assign end_close = stream_close;, caught by full_flagged_join
    mutants      pass  08 rtl/gop_restructurer.sv: assign gate_open = ... without stream_close, caught by stream_end_drained
    mutants      pass  09 rtl/gop_restructurer.sv: if (end_close) begin, caught by stream_end_full
    mutants      pass  10 rtl/gop_restructurer.sv: if (write_low & ...) begin, caught by stream_edge_full

Mutant 03 drops the request's wait for the held frame: the held frame leaves in the first cycle of the end, before
the request is armed, so by reading the wait never holds it. Mutant 05 arms the request on every idle cycle: each
repeat finds the group count at zero, so no output changes, but a probe in a scratch build counted 1,903,141
edges of the restructurer's gated clock in stream_end against 104 without it. No bench check sees clock activity.
Mutants 06, 07 and 08 survived the first six cases and are caught by the three added in commit 8a85022.
``make r32-mutants-bad`` (the close's terms in another order) survives, so the check fails as it must.

``make r31-mutants`` on release 3.2's sources catches 12 of 18, against 14 on release 3.1's (N2): mutants 17 and 18,
which take the held frame's own close away, now survive, since the close request closes the same group a few
cycles later. The other four survivors are those of N2.


G4 and D5: the layouts
======================

Both blocks were laid out anew from synthesis with the flows of release 3.1, at 8 threads. The abstracts equal
release 3.1's byte for byte.

The first layout of the derivative lost the input buffer of m_axis_rec_tready: the setup repair of the
detailed-placement stage removed it and left the port on an OR2 and a hold buffer. A sign-off of the timing group
alone found it::

    FAIL  electrical   12 of 13 items passed, 295 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_rec_tready

The derivative's settings now hold the nets between its functional ports and their buffers from that stage on
(``hold_port_nets`` in flow/l128_settings.tcl, read by flow/detail_place.tcl; scan ports stay free, since the tree
stage builds the scan enable's tree from its port net). Other levels do not set it and run the same commands as
before. In D5 every functional port meets exactly one buffer.

==========================  ==================  ==================  ==================  ==================
figure (flow's own timer)   G3 (scd 2.1)        G4 (scd 2.2)        D4 (scd_l128 1.1)   D5 (scd_l128 1.2)
==========================  ==================  ==================  ==================  ==================
placed cells                46,086              46,369              59,015              61,077
utilization at the end      56.6%               56.7%               56.1%               56.6%
setup at SS                 +39.4 ps            +25.2 ps            +17.8 ps            +17.8 ps
hold at FF                  +8.2 ps             +7.4 ps             +7.8 ps             +7.6 ps
==========================  ==================  ==================  ==================  ==================

The scripted ECO stage had nothing to repair on either.

S31: the hand-off signed off and recorded
=========================================

``make signoff LP_SIGNOFF_OPTIONS=--record L128_SIGNOFF_OPTIONS=--record`` on the working build of commit
b448046, 07:05 to 09:07 UTC (2 h 2 min). The detailed-placement script had changed, so release 1.0's layout and
the ECO chain of releases 1.1 to 1.3 ran again; release 1.3's sign-off passed on the rebuild, its frozen layers and
committed views included.

=========  ======================  ==================  ====  =======  ===============  =======
level      layout and views ready  sign-off            jobs  peak     own checks end   status
=========  ======================  ==================  ====  =======  ===============  =======
scd_meco   07:10:42                07:15:42-08:29:28   4     13.2 GB  08:43:00         0
scd_l128   07:10:41                07:10:41-08:47:07   5     16.0 GB  09:05:32         0
scd_lp     07:04:50                07:04:50-08:03:05   6     14.2 GB  09:06:33         1
=========  ======================  ==================  ====  =======  ===============  =======

Sign-off's verdicts::

    SIGNOFF PASS scd_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS scd_l128: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS scd_meco: 31 passed; not applicable: antenna, levels, faults

==========================  =================================  =================================
figure                      scd 2.2 (scd_lp)                   scd_l128 1.2
==========================  =================================  =================================
setup at SS                 +32.2 ps, u_search.u_strips        +23.6 ps, u_scd.u_search.u_strips
                            .working[1312] to pair_sum[169]    .block[81] to pair_sum[52]
hold at FF, TT, SS          +7.3, +16.0, +26.8 ps              +6.9, +13.6, +18.0 ps
shift setup at SS           +6.65 ns                           +6.62 ns
port skew (worst corner)    11.8 ps                            15.2 ps
clock slew                  27.7 ps                            28.2 ps
power on the workload, SS   20.33 mW (goal at most 25.0)       58.51 mW
static drop                 0.62% (3.9 mV)                     1.89% (11.9 mV)
placed cells, utilization   46,369, 56.7%                      61,077, 56.6%
synthesized cells           39,166                             49,349
wire                        337,441 um, M2 to M7               442,221 um, M2 to M7
DRC, LVS                    pass, 0 violations                 pass, 0 violations
coverage                    99.36% lines, 97.83% branches      99.37% lines, 98.92% branches
mutants                     30 of 30, 16 of 20                 29 of 30, 17 of 20
==========================  =================================  =================================

Against release 3.1's record the respin's setup fell from +50.3 to +32.2 ps, within the record's 2% of the period,
and the derivative's wire grew 3.2%; both rows of runs/signoff.csv were written anew. Sign-off's new survivors are
in the close request: on the respin its clear inverted (survivor 97, mutant 06 of N4, which full_flagged_join
catches), on the derivative its reset stuck (survivor 20 of all), which would send one request after reset and
find the group count at zero.

Own checks. Release 1.3's passed (21 of 21), the derivative's 25 of 25, and ``make checks-lp`` 37 of 37 with
``check-sdc-lp`` and its failing case::

    func-SS      pass  hold    +26.767 ps, sign-off   +26.767 ps, 0.000 ps apart
    func-FF      pass  setup  +174.958 ps, sign-off  +175.194 ps, 0.236 ps apart

The worst hold at SS is now a scan path of the search engine, not the record port's input, so the reference
register's offset (1.07 ps on G3) is no longer what the check compares. The respin's bench (65 of 68 runs) and the
mends' bench (12 failures) failed on the interim cases of commit b448046 (N3 above); the respin's proofs, mutants
and reset checks passed.

C6: CI
======

``.ci/run`` on a clean clone of commit fc14b7f with HOME unwritable: exit 0 in 1,157 s. The mends' bench on twelve
RTLs is most of the respin's part.

S32: the release bars
=====================

``make signoff-l128 signoff-lp`` with ``--release`` for both on the working build of commit fc14b7f, 09:17 to 11:18
UTC (2 h 1 min), exit 0::

    SIGNOFF PASS scd_lp: 30 passed; not applicable: frozen, antenna, levels, faults    (release true)
    SIGNOFF PASS scd_l128: 30 passed; not applicable: frozen, antenna, levels, faults  (release true)

The record check compared the figures with S31's rows and passed; every figure equals S31's. Own checks on the
final commit: ``make checks-lp`` 37 of 37, ``make checks-l128`` 25 of 25, the respin's bench 71 of 71 runs, the
mends' bench 528 verdicts as written, and every other own check of both levels passed. The run was on the build
folder of S31, not a clean checkout; CI (C6) built the clean clone through scan stitching.

====================================================================
S26, S27: the hand-off and all six levels from a clean checkout
====================================================================

S26
===

A clean clone of dcbde3e, in the folder beside the locked files and with an empty build folder, ran ``make signoff
LP_SIGNOFF_OPTIONS=--release`` from 06:59:37 to 08:56:24 UTC (1 h 57 min), exit 0: the hand-off's three levels side
by side, each sign-off starting in turn at the memory lock, and the respin's sign-off with the release bars. The
clone holds the Makefile fix of 433976e, so release 1.3's own checks built release 1.2's GDS. Beside it ran one
formal proof of two threads, the editing of documents and, from 08:38:54, the start of S27 (below), which took the
machine during the last 18 minutes of the respin's and the derivative's own checks.

==========  ======================  ====================  ====  ====  ==============  ================================
level       layout and views ready  sign-off              jobs  peak  own checks end  verdict
==========  ======================  ====================  ====  ====  ==============  ================================
scd_lp      07:03:43                07:03:43 to 07:59:08  6     17.1  08:54:43        SIGNOFF PASS, release true, 30
                                                                                      passed; own checks pass
scd_l128    07:07:22                07:08:44 to 08:38:51  5     16.4  08:56:24        SIGNOFF PASS, 30 passed; 25 of
                                                                                      25 own checks
scd_meco    07:07:26                07:13:45 to 08:28:01  4     13.0  08:42:39        SIGNOFF PASS, 31 passed; 21 of
                                                                                      21 own checks
==========  ======================  ====================  ====  ====  ==============  ================================

Peak is the largest sum of the resident memory of a sign-off's processes, in GB, sampled every 10 s
(build/signoff-peak). Shared pages count once for each process that maps them, so the figures overstate the
machine's load and do not add up to it; no process was stopped. The respin's own checks waited for release 1.3's
sign-off (08:28:01), since they read it.

Every level compared the lock (2 of 2 items) and its recorded row (19 of 19 items). The respin's sign-off passed the
release bars with nothing pending::

    SIGNOFF PASS scd_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... synth_cells=38718 ... power_mw=20.356 period_ns=0.8417 setup_slack_ns=0.043251
             hold_slack_ns=0.007754 ...

Release 1.3's layer comparison, which could not run in S25, ran on the GDS of release 1.2 that its step now
builds, and its 21 checks passed. The respin's own targets all passed: lint, the bench on both RTLs (44 of 44
runs, each log equal to release 1.3's) and the own case, the four failing gate builds, the four proofs by
k-induction and their eight counterexamples, 47 of 47 mutants of the enables and the case without the assertion
files, the four-state reset and its failing case, and ``make checks-lp``, 37 of 37.

The final DEF and GDS of all three levels and their 27 view files (the SPEFs without their date line) equal S25's
byte for byte.

S27
===

A second clean clone of dcbde3e, also beside the locked files with an empty build folder, ran ``make signoff-all``
from 08:38:54 to 11:24:07 UTC (2 h 45 min), exit 2: the six levels side by side, each sign-off starting in turn at
the memory lock (16 GB free, five minutes apart), with the jobs of that commit (3, 2, 2, 3, 3 and 2). Its first 18
minutes overlapped the end of S26's own checks, and the proof of M3 ran beside it until 09:03.

==========  ======================  ====================  ====  ====  ==============  ================================
level       layout and views ready  sign-off              jobs  peak  own checks end  verdict
==========  ======================  ====================  ====  ====  ==============  ================================
scd         08:43:02                08:47:09 to 09:51:03  3     13.3  09:57:33        SIGNOFF PASS, 30 passed; 22 of
                                                                                      22 own checks
scd_splice  08:43:38                08:52:10 to 10:40:57  2     12.8  10:47:42        SIGNOFF PASS, 31 passed; 24
                                                                                      bench runs, 12 of 12 checks
scd_spares  08:43:40                08:57:11 to 10:47:28  2     13.1  10:50:14        SIGNOFF PASS, 31 passed; 15 of
                                                                                      15 own checks
scd_meco    08:44:54                09:07:43 to 09:16:40  3     13.5  09:29:57        stopped by the kernel; 19 of 21
                                                                                      own checks
scd_l128    08:44:54                09:02:12 to 11:11:45  3     12.8  11:24:07        SIGNOFF PASS, 30 passed; 25 of
                                                                                      25 own checks
scd_lp      08:42:08                08:42:09 to 10:48:15  2     13.0  11:03:23        SIGNOFF PASS, 30 passed; own
                                                                                      checks pass (37 of 37)
==========  ======================  ====================  ====  ====  ==============  ================================

What failed
-----------

Release 1.3's sign-off was the sixth to start, nine minutes after the fifth, once 16 GB were free. Nine minutes
later the kernel stopped its main process for lack of memory (``Out of memory: Killed process 18404 (python3)``,
6.5 GB resident), while the other five had grown; no other process was stopped. Its own checks then ran: 19 of 21
passed, and the two that read its sign-off report (the timing models' and the constraint views' checks) failed as
unable to run. The respin's own checks, which read release 1.3's layout and parasitics from that sign-off's folder,
passed.

The start rule, free memory alone, is therefore not enough for six levels. Commit 07f8e29 also lets at most four
sign-offs run at once (four held 41.5 GB in S22) and gives every level of ``make signoff-all`` three jobs, release
1.3 four. It was tried on a stand-in sign-off command (six levels, at most four running, or two when set so) but
``make signoff-all`` with it has not been run. At four at a time the six levels should take about four hours.

Release 1.3 alone afterwards
----------------------------

In the same folder, ``make signoff-meco SIGNOFF_JOBS_MECO=8`` from 11:03:42 to 11:44:42 (exit 0), with eight jobs
on the machine that the other levels had left, signed release 1.3 off (11:03:44 to 11:34:45, peak 20.9 GB)::

    SIGNOFF PASS scd_meco: 31 passed; not applicable: antenna, levels, faults

and its 21 own checks passed. So every level of the clean checkout ended in SIGNOFF PASS, but in two makes, not in
one ``make signoff-all``.

The final DEF, GDS and views of the three hand-off levels equal S26's byte for byte, and the final DEF and GDS of
releases 1.0 to 1.2 equal those of the project's working build; every level's rebuilt check passed.

C4
==

CI on a clean clone of 07f8e29 with an empty HOME and an empty build folder: ``.ci/run`` exit 0 in 294 s (11:44:22
to 11:49:16), all three parts.

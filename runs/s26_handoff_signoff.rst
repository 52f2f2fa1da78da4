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

(pending)

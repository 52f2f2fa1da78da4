=====================================================
S25: the hand-off from a clean checkout, release 3.0
=====================================================

A clean clone of 06a1bee, in the folder beside the locked files and with an empty build folder, ran ``make signoff
LP_SIGNOFF_OPTIONS=--release`` from 04:14:05 to 06:20:12 UTC (2 h 6 min): the hand-off's three levels side by side,
each sign-off starting in turn at the memory lock, and the respin's sign-off with the release bars. The make ended
with status 2, because one own check of release 1.3 could not run (below). Nothing else ran on the machine but CI
(C2, in its first minutes), one run of the respin's mutants and the editing of documents.

==========  ======================  ====================  ====  ====  ==============  ================================
level       layout and views ready  sign-off              jobs  peak  own checks end  verdict
==========  ======================  ====================  ====  ====  ==============  ================================
scd_lp      04:19:00                04:19:00 to 05:14:15  6     17.1  06:19:21        SIGNOFF PASS, release true, 30
                                                                                      passed; own checks pass
scd_l128    04:22:45                04:24:01 to 05:57:58  5     16.1  06:20:12        SIGNOFF PASS, 30 passed; 25 of
                                                                                      25 own checks
scd_meco    04:22:45                04:29:02 to 05:46:19  4     18.2  06:02:05        SIGNOFF PASS, 31 passed; 20 of
                                                                                      21 own checks
==========  ======================  ====================  ====  ====  ==============  ================================

Peak is the largest sum of the resident memory of a sign-off's processes, in GB, sampled every 10 s. Shared pages
count once for each process that maps them, so the three figures overstate the machine's load and do not add up
to it; no process was stopped.

The respin's sign-off compared the lock and its recorded row and passed the release bars with nothing pending::

    SIGNOFF PASS scd_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    power_mw  20.356, recorded as 20.356 (within 0.407)

Its own targets all passed: lint, the bench on both RTLs with the gate assertions (44 of 44 runs equal, and the own
case), the failing gates (late and stuck open, at the pins and at the enables), the four proofs and their eight
failing cases, 47 of 47 mutants of the enables and the failing case without the assertion files, the four-state
reset and its failing case, and ``make checks-lp``, 37 of 37.

The respin's final DEF and GDS equal those of G2 byte for byte, and those of release 1.3 and ``scd_l128`` equal
S23's. The committed views of all three equal the rebuilt ones (rebuilt check).

What failed
===========

Release 1.3's layer comparison (check-meco-layers) stopped as unable to run::

    gds layers   FAIL  cannot run: no file build/spares/final.gds

The check compares release 1.3's GDS with release 1.2's, which only release 1.2's sign-off step made. With
``make signoff`` now signing the hand-off alone, nothing built it. The Makefile fix that followed (commit 433976e)
makes release 1.3's sign-off step build release 1.2's GDS. In the same S25 folder, ``make build/spares/final.gds
check-meco-layers`` then built it and ran the check (below). ``make signoff`` with the fix has not been run again
from a clean checkout.

::

    gds layers   pass  6 of 42 layers changed, 0 outside the allowed layers

C3
==

CI on a clean clone of 433976e with an empty HOME and an empty build folder: ``.ci/run`` exit 0 in 378 s, all three
parts (releases, derivative, respin), including the respin's flow through scan stitching on the shared stage rule.

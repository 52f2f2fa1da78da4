============================================================
S23, S24: five levels from a clean checkout, and release 2.0
============================================================

S23
===

A clean clone of dc06d5e ran ``make signoff`` from 22:05:45 to 00:35:19 UTC, exit 0: 2 h 30 min for the four
releases and the derivative side by side, each level's sign-off started in turn at the memory lock. Nothing else
ran on the machine but the editing of documents and the start of S24.

==========  ======================  ====================  ====  ==============  ========================
level       layout and views ready  sign-off              jobs  own checks end  verdict
==========  ======================  ====================  ====  ==============  ========================
scd         22:09:53                22:09:53 to 23:29:25  3     23:39:15        SIGNOFF PASS, 29 passed
scd_splice  22:10:01                22:14:54 to 00:28:05  2     00:35:19        SIGNOFF PASS, 30 passed
scd_spares  22:10:26                22:19:54 to 00:31:46  2     00:35:19        SIGNOFF PASS, 30 passed
scd_meco    22:11:42                22:29:57 to 00:16:05  3     00:27:27        SIGNOFF PASS, 30 passed
scd_l128    22:11:37                22:24:55 to 00:04:24  5     00:12:24        SIGNOFF PASS, 29 passed
==========  ======================  ====================  ====  ==============  ========================

The own checks passed on every level: 22 of 22 on release 1.0 (one more than in S22, the clock report's new failing
case), 24 splice bench runs and 12 checks of release 1.1, 15 of release 1.2, the fix's 56 bench verdicts as
expected, its 17 mutants and 21 checks of release 1.3, and 23 of 23 on the derivative (``make checks-l128`` at
dc06d5e, before the survivor proofs joined it).

The clone lay beside its build folder, outside the folder that holds the locked files, so every level's lock check
found nothing to compare and was not applicable. The lock was compared on its own, with ``signoff run ... --only
lock`` on a clone of the same commit in the right place: all five levels passed. Each release's count of passed
checks is therefore one below S22's.

Memory was the limit. At 22:37, four minutes after the last sign-off started, the machine held 47.1 GB of its 48.3
GB, and no process was stopped. The releases' sign-offs took longer at two jobs than at three in S22 (up to 2 h 13
min against 78 min), while the derivative's took 1 h 40 min at five.

The final DEF and GDS and every view of the four releases (44 files, the SPEFs without their date line) equal those
of S22 byte for byte. The derivative's final DEF, GDS, netlist and views equal those of D3 after the GDS renaming,
and its committed views equal the rebuilt ones (rebuilt check).

S24
===

A second clean clone, of b04acd0, which holds the same build inputs as dc06d5e and the survivor proofs, built the
derivative (``make l128-final l128-views``, byte for byte S23's layout) and ran ``signoff run
signoff/scd_l128.toml -j 8 --release`` from 00:11:20 to 01:07:43 UTC (56 minutes, beside the last hour of S23's
releases)::

    SIGNOFF PASS scd_l128: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s

The report says release true, with nothing pending and no check left out. The lock and the record were compared
(the clone lay in the folder that holds the locked files), and its figures equal DS2's: setup +24.3 ps, hold
+6.9 ps, 60,538 placed cells, coverage 99.87% and 99.69%, mutants 30 of 30 and 18 of 20.

After it, ``make prove-l128-survivors prove-l128-survivors-bad`` on the same checkout ended at 01:17:27, exit 0::

    proof        pass  hd_start events: proved by k-induction in 1 s
    proof        pass  hd_start frame: proved by k-induction in 1 s
    proof        pass  hist_read survivor: proved by k-induction in 10 s
    proof        pass  head_port stream: proved by k-induction in 164 s
    proof        pass  head_port survivor: proved by k-induction in 33 s
    case         pass  hist_read bad: counterexample at hist_read_miter.read_addresses, step 5, in 4 s
    case         pass  head_port bad: counterexample at head_port_miter.column_writes, step 15, in 370 s
    case         pass  hd_start frame_bad: counterexample at hd_start_check.difference_start, step 3, in 1 s
    case         pass  hd_start events_bad: counterexample at frame_events_check.events, step 7, in 0 s

The sign-off command does not run these proofs, and its mutant check still counts the two survivors.

CI
==

``.ci/run`` on a clean clone of b04acd0 with an empty HOME ended in exit 0 in 6.5 minutes (00:40:40 to 00:47:09),
the derivative's part beside the releases'.

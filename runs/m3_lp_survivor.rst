=====================================================
M3: the respin's surviving mutant, settled by proof
=====================================================

Sign-off's mutant check on the respin (GS1, S25, S26) leaves one new control mutant alive: survivor 99, the
downscaler's issue inverted in the column-sum gate's next head, ``head_load = ~issue | ~queue_valid[0]`` for
``head_load = issue | ~queue_valid[0]``. The signal feeds only the column-sum enable's next state, so the mutant can
change the design's behaviour only by opening or closing that gate on a wrong cycle. Two earlier proofs did not
decide it (runs/g2_scd_lp.rst): one on the downscaler alone, whose free geometry changes within a frame as the
pixel port never lets it, and one behind the pixel port whose induction did not close.

The proof
=========

``make lp-prove-survivor`` puts release 1.3's pixel port in front of the mutant downscaler, wired as at the top of
``scd``, with the pixel stream, the frame settings, scan_en, the memories' read data and every reset after the first
free, over the whole legal geometry (scales 0 to 6, every width and height that a start accepts). It proves by
k-induction from reset, at depth 24, the property that the respin's unit proof holds for the design: the column-sum
enable equals the memory's access in every cycle. The design meets the same property (``make lp-prove``), so the
mutant's enable equals the design's in every state reached from a reset, and no bench can kill it.

The induction closes with invariants that are asserted in the same proof, so each is proved with it:

- the pixel port's geometry is zero from a reset until a frame is accepted and legal from then on, and its counter
  limits equal the geometry;
- its counters hold the next pixel's place and its output stage the last pixel's, or the next one's in a gap;
- work in flight belongs to an accepted frame, whose scale, mask and sizes the downscaler holds except in the cycle
  of the frame's start, and the input stage's pixel lies one place before the port's;
- every operation in the queue and the three column stages carries the flags of its own pixel, which ends a box
  column inside the frame 1 to 16 pixels before the pixel port. Extra registers of the checker carry each
  operation's pixel place through the stages; they drive nothing in the design.

With these, a held queue head (a write-back of a middle line of a box row) and a next entry on a one-line bottom box
row cannot meet, since a middle line lies at least two lines above that row and a line at scales 2 and up holds at
least 29 pixels, while scales 0 and 1 have no middle lines. That is the reading argument of GS1, now proved.

A checker module assumes one clock edge in every step of the solver. A trace with the clock held has the same
cycles as one without it, so this drops no behaviour; without it, k steps of induction cover fewer cycles.

Results
=======

On the respin's patched sources of dcbde3e, one thread, 08:50 to 09:03 UTC::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    proof        pass  lp_head_load survivor: proved by k-induction in 753 s

Two earlier runs with the same invariants passed in 1013 s and 880 s. The failing cases (``make
lp-prove-survivor-bad``) each give a counterexample from reset at the same assertion::

    case         pass  lp_head_load survivor_bad: counterexample at lp_head_load_top.\u_ds.column_sums.enable_access, step 13, in 3 s
    case         pass  lp_head_load survivor_held: counterexample at lp_head_load_top.\u_ds.column_sums.enable_access, step 137, in 196 s

The first inverts the queue's valid bit in the load condition, so an empty queue predicts from its stale head: a
scale-0 frame of 32 x 33 pixels right after reset opens the gate with no access. The second drops the waiting head
from the next head's valid bit, which closes the gate while a held head is issued. A free stream takes too long to
search that far (step 75 after 16 minutes), so this case fixes one stream that gets there: scale 2, 31 x 29 pixels,
a beat in every cycle, where the three-pixel right box column of line 1 reaches the head during its neighbour's
write-back. It shows that the proof's setting does reach held heads.

What is left
============

- The sign-off command does not run this proof, and its mutant check still counts survivor 99 (17 of 20, within
  its bar of 14).
- The proof and its failing cases take about 17 minutes on one thread, so they are not part of ``make signoff`` or
  of CI; they run as their own targets.
- The held case fixes one stream; the bad case runs on a free stream.

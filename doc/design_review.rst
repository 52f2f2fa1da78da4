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

==============================
Salamander-SCD specification
==============================

Salamander-SCD analyses every frame of one 4Kp120 or 8Kp30 luma stream and tells the rendition encoders how to
code each frame. While a frame arrives it builds an 8-bit thumbnail of at most 120 x 68 pixels and a histogram of
16 bins in each of 4 x 4 regions. After the last active pixel it compares the thumbnail with the two previous ones
by block search, marks the frame as a cut, flash or fade, and turns those marks into a frame-type schedule that it
emits in coding order, one 128-bit record a frame. It is one flat ASAP7 block, level ``scd``, top module ``scd``,
clocked at 1.188 GHz.

The ports, registers, record format and reset behaviour are given in the Salamander-SCD interface specification.
This document gives the function, the units, the memories, the clocking and the floorplan. Where both say
something, the interface specification binds.

Frame timing
============

Both input formats use a 1.188 GHz pixel clock with one sample a cycle.

========  ============  ============  ===================================
format    total raster  active        vertical blanking
========  ============  ============  ===================================
4Kp120    4400 x 2250   3840 x 2160   90 lines, 396,000 cycles
8Kp30     8800 x 4500   7680 x 4320   180 lines, 1,584,000 cycles
========  ============  ============  ===================================

4Kp120 sets every cycle budget. During the active part of frame n the downscaler writes thumbnail n and the
histogram engine counts histogram n. Analysis of frame n starts after its last active pixel, because the weight
needs the whole frame, and must end before the first active pixel of frame n+1, which starts to overwrite
thumbnail and histogram n-2. That leaves 396,000 cycles at 4Kp120.

Frames and history
==================

Frame boundaries
----------------

A frame starts at a beat with TUSER set. Its geometry (active width W, active height H, scale exponent k with
scale s = 2^k) is copied from the registers at that beat, together with every other setting, so a register written
during a frame acts from the next start of frame. The thumbnail is Wt = ceil(W / s) by Ht = ceil(H / s) pixels.
A setting is rejected at the start of frame when k > 6, Wt > 120, Ht > 68, Wt < 8 or Ht < 8. A rejected frame sets
the error flag SIZE, yields a flagged record at once, and its pixels are ignored up to the next TUSER.

Pixels are positioned by the block's own x and y counters. TLAST is only checked: a TLAST that is missing at
x = W-1 or present elsewhere sets the error flag LINE and marks the frame bad. A frame closes at its last active
pixel (x = W-1, y = H-1), at a TUSER that arrives before it, or at a stream end, whichever comes first. A frame
closed by an early TUSER or a stream end is cut short and sets the error flag SHORT. An early TUSER beat starts the
next frame. Beats that arrive while no frame is open (after a close, after a core reset, or before the first TUSER)
are dropped and set the error flag EXCESS. Beats of a rejected frame set no flag.

Every frame that starts yields exactly one record. A frame that is cut short, marked bad, rejected, or whose
analysis is overtaken by the next frame's start gets a flagged record (error bit set, all figures zero) and clears
the history.

Stream end
----------

The stream has ended when no beat arrives for 2,097,152 (2^21) cycles. Every cycle with s_axis_pix_tvalid high is
a beat, whether it starts a frame, carries a pixel or is dropped or ignored. A beat in cycle c followed by none in
cycles c+1 to c+2,097,152 ends the stream after cycle c+2,097,152, and a beat in cycle c+2,097,152 keeps it going.
A stream without interruption never ends. The longest gap between its beats is the vertical blanking plus the
blanking of one line, 396,000 + 560 cycles at 4Kp120 and 1,584,000 + 1,120 cycles at 8Kp30 (Frame timing), well
below 2^21.

When the stream ends:

- A frame that is still open is cut short as by an early TUSER. It sets SHORT and yields a flagged record, so the
  next frame has h = 0. Beats that follow without TUSER are dropped and set EXCESS, as beats while no frame is open
  always are. A rejected frame is not open and stays as it is, so its beats are ignored up to the next TUSER.
- The frame that the classifier holds for its look-ahead leaves with its marks as they stand. It is not a flash,
  since no next frame can make it one. Its cut candidate is a confirmed cut, and its fade mark stays. The frame
  after the pause finds no frame before it in the classifier, so it marks no flash of n-1 and does not follow a
  flash.
- The restructurer decides that frame's type as usual and closes the open mini-GOP with it. An inter frame becomes
  the P anchor of the group, and the frames before it in the group are B frames. The whole group is then emitted.
- A record that finds the ring full at a stream end is discarded (FULL), and the open mini-GOP closes with its last
  recorded frame as the P anchor.
- With TREADY high throughout, the records of every started frame have left within 2,097,152 + 100 cycles of the
  last beat. After backpressure, every record that the ring holds leaves once TREADY is high, without waiting for
  another frame (interface specification, Record stream).

Nothing else changes. d keeps counting, and the history of the next frame follows the rules above, so a pause
between complete frames keeps it. A core reset still discards everything held.

History
-------

Each frame has a history count h of 0, 1 or 2, the number of valid frames before it that it may be compared with.
h is 0 for the first frame after a core reset, for a frame after a flagged frame, and for a frame whose W, H or k
differs from the previous frame's, because thumbnails of different geometry cannot be compared. Otherwise h is one
more than the previous frame's, at most 2. Only a frame with h = 2 is analysed. A frame with h < 2 is not searched
and is neither a cut nor a flash nor a fade. Its figures are zero and its weight is 64.

Memory rotation
---------------

The three thumbnail macros and the three histogram macros rotate roles. A frame index (0, 1, 2) advances at every
start of frame, and frame n uses the macros of its index. Analysis latches the indices of n, n-1 and n-2 when it
starts, so a new frame cannot rotate them under it. Nothing is copied between macros.

Downscaler
==========

The downscaler builds the thumbnail from box sums of s x s input pixels. Box column bc = x >> k and box row
br = y >> k. Within a line, the s pixels of a box column are added into a horizontal sum (at most 64 x 1023,
16 bits). The column-sum macro holds one running sum per box column (address bc, bits 22:0 of the word). On the
first line of a box row the horizontal sum is written; on later lines the stored sum is read, added and written;
on the last line of the box row the total is formed and turned into a thumbnail pixel. At s = 1 the macro is not
used and every pixel is its own box.

A box at the right or bottom edge may hold fewer columns c or rows r than s. The total is divided by
2^(ceil(log2 c) + ceil(log2 r)) and by 4 (10 to 8 bits) with rounding half up and saturation at 255::

    shift = ceil_log2(c) + ceil_log2(r) + 2
    pixel = min(255, (total + 2^(shift-1)) >> shift)

For full boxes this is the mean. For a remainder that is a power of two (16 lines at 4K with s = 32, 32 lines at 8K
with s = 64, 2 lines for 270 lines at s = 4) it is the mean too. For any other remainder the pixel is the sum over
the next power of two, so it is darker by c x r over the rounded-up count. The rounding add on a full 64 x 64 box
needs 23 bits.

Thumbnail pixels are stored in tiles of 8 x 4 pixels, one 256-bit word each. Tile (tx, ty) = (x >> 3, y >> 2) of the
thumbnail is at address ty x 15 + tx, so 120 x 68 uses 255 words. Pixel (x, y) lies in bits
64 (y mod 4) + 8 (x mod 8) + 7 down to 64 (y mod 4) + 8 (x mod 8). The downscaler collects eight pixels of one tile
row (fewer in the last tile column) and writes them into the tile: on tile row 0 the word is written with the
other rows zero, on rows 1 to 3 it is read, merged and written back. The macro has no write mask, and only the
downscaler uses thumbnail n during active video, so the read-modify-write is safe. Bits for columns past Wt are
zero and never read.

Each thumbnail pixel p is also sent to the histogram engine's moment sums.

Histogram engine
================

The histogram engine counts every active pixel of the full frame. The bin is luma bits 9:6. The region is
rx + 4 ry, with rx the number of the boundaries W, 2W and 3W that 4x reaches or passes, and ry likewise with
H and 4y. A histogram macro word holds the two counts of bins 2j and 2j+1 of one region at address 8 region + j:
the even bin in bits 21:0, the odd bin in bits 43:22, and bits 63:44 zero. Counts are 22 bits, which holds the
2,073,600 pixels of an 8K region.

The count pipeline reads a word, adds one to a count and writes it back through the bit mask of that count. It takes
one pixel a cycle. A pixel whose word is still being written by one of the two pixels before it takes that word from
the write stage instead of the macro. The bypass compares word addresses, not bins, and forwards the whole word,
because the two bins of one word alternate on a flat area with noise. The new word is fed back to the next pixel
within one cycle.

The engine also forms the thumbnail moments S = sum p and Q = sum p^2 over the Wt x Ht thumbnail pixels
(21 and 30 bits).

During analysis the engine reads histograms n and n-1 word by word and forms

    HD = sum over 16 regions and 16 bins of | h_n - h_n-1 |

(26 bits). After each frame closes it clears the histogram macro of the next frame (128 writes of zero). A start of
frame ends the clear early. The frame it would have served then has h = 0, and its histogram is never read. Frame
control gives the window in cycles.

Search engine
=============

Weight and offset
-----------------

With N = Wt x Ht and V = N x Q - S^2 (exact, at most 43 bits), the luma weight of frame n against n-1 is

    w = round(64 x sqrt(V_n / V_n-1)), saturated to 0 .. 127

computed exactly as the largest w in 0 .. 127 with w = 0 or (2w - 1)^2 x V_n-1 <= 16384 x V_n. A zero V_n-1
gives w = 64. This is rounding half up. The offset is

    o = floor((2 x num + den) / (2 x den)), saturated to -128 .. 127
    num = 64 x S_n - w x S_n-1,  den = 64 x N

which is round(mean_n - w x mean_n-1 / 64) with rounding half up. When w is below the register WEIGHT_FLOOR, the
search uses w = 64 and the offset computed with w = 64 instead. A hard cut to a flat or dark picture then keeps its
difference in SAD1, while the end of a real fade, whose pictures are nearly flat, stays low. The record carries the
weight and offset that the search used; the fade test uses the derived weight. The weight unit is sequential and
takes under 200 cycles.

Block search
------------

The thumbnail is cut into nbx x nby blocks of 8 x 8, nbx = ceil(Wt / 8) and nby = ceil(Ht / 8), 15 x 9 = 135 at
120 x 68. Blocks are taken in raster order. Each block of frame n is searched over all (2R+1)^2 displacements
(dx, dy) with \|dx\|, \|dy\| <= R, first against the weighted thumbnail n-1 and then against the plain thumbnail n-2.
Every pixel read outside a thumbnail, in the block or in a reference, takes the value of the nearest edge pixel
(coordinates clamped to 0 .. Wt-1 and 0 .. Ht-1). The weighted reference pixel is
clamp(((w x p + 32) >> 6) + o, 0, 255), computed once as a pixel enters the search window.

The SAD of a candidate is the sum of the 64 absolute differences. The best candidate of a block has the lowest SAD,
then the lowest \|dx\| + \|dy\|, then the earliest in raster order of (dy, dx). The engine reports

=================  =====  ==================================================================
figure             bits   definition
=================  =====  ==================================================================
SAD1               22     sum over blocks of the best SAD against weighted n-1
SAD2               22     sum over blocks of the best SAD against n-2
MOTION             13     sum over blocks of \|dx\| + \|dy\| of the best candidate against n-1
MV_SUM_X           16     signed sum over blocks of dx of the best candidate against n-1
MV_SUM_Y           16     signed sum over blocks of dy of the best candidate against n-1
=================  =====  ==================================================================

Lanes and search range
----------------------

``LANES`` sets the size: each lane is one absolute difference feeding an adder tree. The search range R follows
from it.

=====  ==  =================  ==========================================  ==========================
LANES  R   candidates/cycle   search cycles at 120 x 68                   level
=====  ==  =================  ==========================================  ==========================
32     12  1/2                135 x 2 x 625 x 2 = 337,500                 none
64     16  1                  135 x 2 x 1089 = 294,030                    ``scd``
128    24  2                  135 x 2 x 49 x 25 = 330,750                 ``scd_l128``
=====  ==  =================  ==========================================  ==========================

Any other value stops elaboration with a message. ``scd`` builds LANES = 64 with R = 16 (see the runs table for
the cell count that kept it). The derivative ``scd_l128`` builds 128 lanes with R = 24 from the same sources, and
its section (Derivative scd_l128) gives what changes at 128 and at 32 lanes. The rest of this section describes
64 lanes.

Candidates are swept one row of dx at a time. A working strip of 8 rows x (8 + 2R) pixels shifts one column a
candidate, so each lane reads a fixed strip position and no wide multiplexer sits in front of the lanes. A shadow
strip holds the next row set unshifted and takes one new window row during each sweep, so the next dy row starts
without a bubble. The window loader registers raw tile words at the macros' read pins into a tile buffer. Edge
replication and the weight follow in two pipeline stages between the tile buffer and the shadow strip, eight
pixels a cycle, because an 8 x 7 multiply cannot share a cycle with the macro's clock-to-output. The adder tree is
pipelined, and the running minimum is a one-cycle loop: a compare of the key (SAD, \|dx\| + \|dy\|) against the best so
far and a select. The raster tie-break follows from the sweep order, since only a strictly lower key replaces the
best.

Analysis budget
---------------

At 4Kp120:

=====================================================  ===========  ===========
phase                                                  64 lanes     128 lanes
=====================================================  ===========  ===========
weight and offset                                      200          200
search, 270 passes                                     294,030      330,750
window and block loads not hidden, 270 x 60 at most    16,200       16,200
histogram difference (parallel to the weight unit)     0            0
classification, record, GOP step                       100          100
total                                                  310,530      347,250
=====================================================  ===========  ===========

That is 78% of the 396,000 cycles at 64 lanes and 88% at 128. A pass takes 1,089 candidate cycles at 64 lanes and
1,225 at 128 (49 rows of 25 cycles), and the schedule leaves 7 and 4 cycles a pass unhidden, so the analysis is
expected to take about 296,100 and 332,000 cycles. The allowance of 60 cycles a pass is kept at both sizes. At 32
lanes the search takes 337,500 cycles, 3 cycles a pass are unhidden, and the total is at most 354,000. At 8Kp30 the
thumbnail is again at most 120 x 68 and the blanking is 1,584,000 cycles, so 4Kp120 sets the budget for both
formats. The bench measures the longest analysis and prints it.

Classifier
==========

For each analysed frame n the classifier compares against the thresholds copied at n's start:

- HD over threshold: HD > CUT_HD_THR.
- Flash of n-1: n-1 was analysed, its HD was over the CUT_HD_THR copied at its own start, n-1 does not follow a
  flash (n-2 was not marked a flash), and SAD2 of n < FLASH_SAD_THR. This holds whatever SAD1 of n-1 was, so a
  brightness flash that the weight cancels is still a flash.
- Cut candidate n: SAD1 > CUT_SAD_THR and HD over threshold, and n-1 is not a flash. The frame after a flash
  matches the frame before it, so it is never a cut candidate.
- Fade n: n is not a cut candidate and \|w - 64\| > FADE_W_THR or \|o\| > FADE_O_THR, with the derived weight w
  and the offset that the search used.
- A flash of n-1 removes the fade marks of n-1 and n.

A frame that follows a flash is never a flash itself, so no two adjacent frames are flashes. In a picture lit on
every other frame the marks alternate (flash, not flash, flash).

A cut candidate n-1 is a confirmed cut unless it is a flash. The marks of frame n-1 are therefore final once frame n
is classified, and its record then goes to the GOP restructurer. A frame that is not analysed closes the marks of
the frame before it as they stand. Its own record carries no marks and is held in the same way, and it goes on with
the next frame's entry. A flagged frame is passed on at once, after the record of the frame before it. At a stream
end the held record leaves without a next frame (Stream end).

GOP restructurer
================

Frame types
-----------

The restructurer decides each frame's type when its marks are final, with the GOP settings copied at that
frame's own start. Let d be the number of frames since the last
key frame (1 for the frame after it), K = KEY_INTERVAL, Wk = KEY_WINDOW:

1. Key: a forced frame, a flagged frame, a frame with h = 0, a confirmed cut with d + Wk >= K, or a frame with
   d >= K that is not a flash. A key frame restarts d. A due key frame that falls on a flash moves to the next
   frame, which is never a flash and is a key frame when it is due by its own K. With K unchanged, key frames are
   therefore at most max(K, 1) + 1 frames apart. Only discarded records (FULL) can delay a key frame further,
   because a discarded frame takes no part in type decisions.
2. I: a confirmed cut that is not a key frame.
3. Otherwise an inter frame, P or B by its place in a mini-GOP. A flash is an ordinary inter frame.

A forced frame is one that the host named in KEY_AT (release 1.1 on; see the interface specification). It is a key
frame whatever its marks, a flash or a cut included, and whatever d is, so the frame before it ends its mini-GOP
and the interval counts from it. Its record keeps its marks and sets FORCED. Frame control decides at the frame's
start whether it is forced, and the mark travels with the frame through the frame queue and the classifier to the
restructurer, as the history count does. A forced frame whose record is discarded (FULL) takes no part in type
decisions, like any discarded frame.

Mini-GOPs
---------

Inter frames gather in the open mini-GOP. It closes when the frame that joins it brings it to at least
min(MAX_B, 4) + 1 frames, with that frame's MAX_B, when a key or I frame is decided, or with the last recorded
frame at a stream end. The last frame of a closed mini-GOP is its P anchor and the others are B. A key or I frame
forms a group of one. So the last frame before a key frame or cut becomes a P frame, and all earlier frames are
emitted before the key frame or cut, and no B frame refers across a segment boundary.

Each group is emitted anchor first, then its B frames in display order. TLAST marks the last record of a group.

Record store
------------

Decided records are written into a 64-slot ring in the record macro (slot i at words 4i and 4i+1, low word first;
words 4i+2 and 4i+3 are not used). An anchor bit a slot marks group ends. A group is emitted once its anchor slot
is written. A record leaves at most MAX_B + 2 frames after its analysis when TREADY is high, so the ring holds the
look-ahead and about 58 frames of output backpressure. When the ring is full and a record must be written, that
record is discarded, the error flag FULL is set, and the frame takes no part in type decisions. A group's slots
are freed once its last record has been fetched, and up to two fetched records wait outside the ring in the prefetch
and output registers (interface specification, Where requests meet). The records of the last frames leave at a
stream end. A core reset discards every record held.

Frame control and counters
==========================

Frame control rotates the frame index, tracks h, starts the histogram clear after each close, and sequences the
analysis: it waits for the downscaler and the count pipeline to drain, then runs the weight unit and the histogram
difference together, then the search, then the classifier and the GOP step. Distances below are counted from the
cycle that presents the frame's last active pixel to the cycle that presents the start-of-frame beat, 1 for the
next cycle.

A start of frame during analysis aborts it and sets the error flag OVERRUN. A start of frame that is rejected during
an analysis is an overrun too. The analysis ends when its frame enters the frame queue. With the queue empty, that
is three cycles before its ANALYSIS_LAST count ends, so a start up to ANALYSIS_LAST - 3 cycles after the last
active pixel aborts it and a later start lets it complete.

A start of frame that arrives while a frame that is not analysed is still draining, or while the histogram clear
after it runs, leaves that frame's record as it is, and the new frame then has h = 0. The clear outlasts the drain.
A start up to 125 cycles after the last active pixel gives h = 0, and from 132 cycles on h follows the rules of
History. In between the outcome is free.

Results pass to the classifier through a queue of four frames. A start of frame queues the record of the frame that
it cuts short, aborts or finds draining, and a rejected start also queues its own. Up to five records queued by
start-of-frame beats in adjacent cycles are all kept. Four such beats lose no record, and five lose none unless one
of them queues two. A frame that finds the queue full loses its record and sets FULL.

It also holds the performance counters on clk_core, which the register file reads:

==================  ==============================================================================
counter             counts
==================  ==============================================================================
FRAMES              frames started (TUSER beats that opened a frame, rejected frames included)
PIXELS              pixels counted into open frames
ANALYSIS_LAST       cycles of the last analysis, from the cycle after the last active pixel to the
                    cycle that hands the frame's marks to the classifier's output
ANALYSIS_MAX        the largest ANALYSIS_LAST since core reset; only a completed analysis updates either
CANDIDATES          candidates evaluated, times 64 / LANES
SEARCH_CYCLES       cycles from the first to the last candidate of each pass, both included, summed
RECORDS             records emitted
==================  ==============================================================================

The bench prints analysis_cycles = ANALYSIS_MAX, pixels_per_cycle = PIXELS over the active beats it presented, and
candidates_per_cycle = CANDIDATES / SEARCH_CYCLES.

Clocks, resets and modes
========================

=========  ===========  ===========================================  ================================
clock      period       source                                       domain
=========  ===========  ===========================================  ================================
clk_core   841.7 ps     port                                         everything but the register file
clk_cfg    1683.4 ps    port; clk_core / 2 outside, rising edges     register file and AXI4-Lite
                        aligned
=========  ===========  ===========================================  ================================

The clocks are related. Every crossing is timed as a synchronous path, with no synchronizer, false path or clock
group between them. The clk_cfg tree is balanced to clk_core's insertion delay so the crossings need no hold
buffers in bulk. Crossing rules:

- A setting written on clk_cfg is a level that stays for at least two clk_core edges. The core only samples it, at
  a start of frame.
- A core event is stretched to exactly two clk_core cycles, which covers exactly one clk_cfg edge at either phase.
  Its sticky bit lives in the register file, and a set wins over a write-1-to-clear in the same cycle.
- Counters run on clk_core. The register file reads them as core-to-cfg paths, each value as it stood at the
  clk_cfg edge that took it.
- KEY_AT crosses as a setting, but frame control copies it through three stages that load every cycle, so each
  start of frame is matched against KEY_AT as it stood at the edge that took its own beat. ARM's self-clear is a
  core event stretched to two clk_core cycles, like the sticky bits' events, or three when forced starts come in
  adjacent cycles. It carries the one-bit count of KEY_AT writes that the core copied with the setting. The
  register file counts only writes that set WSTRB bit 0, 1 or 3, and clears ARM only while its own count still
  equals the carried one and no counted write of KEY_AT takes the same edge, so a host write between the copy and
  the clear is never undone. One bit is enough, because the register file completes at most one write in three
  clk_cfg cycles. The flip-flops that stretch the clear and the register that carries its count have no reset, so
  a clear under way finishes through a core reset.

rst_core_n and rst_cfg_n are active low and synchronous to their own clocks, because ASAP7 scan flip-flops have no
asynchronous reset. What each reset does alone is given in the interface specification.

=====  =========  =========  ========
mode   clk_core   clk_cfg    scan_en
=====  =========  =========  ========
func   841.7 ps   1683.4 ps  0
shift  10 ns      10 ns      1
=====  =========  =========  ========

Scan and clock gating
---------------------

Full scan: every flip-flop is swapped for a scan flip-flop after the floorplan and stitched by location after the
first global placement, in eight chains that never mix clk_core and clk_cfg. The spare flops of release 1.2 are the
one exception (Floorplan, Spare cells). Clock gates are ICG cells behind the
``clock_gate`` wrapper, with the test enable on scan_en, so every gate is open in shift.

==================  =================================================================
gate                open while
==================  =================================================================
search datapath     analysis runs the search
box sums            pixels arrive or work of the frame is pending
histogram           a frame is open, the count pipeline drains, the difference or the clear runs
record store        a record is being decided, written or emitted
==================  =================================================================

Units
=====

=================  ===============================================================  =======================
unit               job                                                              memories
=================  ===============================================================  =======================
pix_in             pixel port registers, x and y counters, frame state, TUSER and   none
                   TLAST checks, geometry copy and check at start of frame
downscaler         box sums, rounding to 8 bits, tile writes                        column sums, thumbnail n
hist_engine        bin counts with bypass, moments, histogram difference, clear     histograms
search_engine      weight unit, window loader, lanes and adder tree, running        thumbnails (read)
                   minimum
classifier         cut, flash and fade marks, record fields                         none
gop_restructurer   types, mini-GOPs, record store, coding-order output port         record store
frame_ctrl         frame index, history, analysis sequencing, settings copy,        none
                   forced-frame match and ARM's self-clear, event stretching,
                   counters
cfg_regs           AXI4-Lite slave, register file, sticky bits, counter reads       none
=================  ===============================================================  =======================

Every input port is registered at the boundary and every output port comes from a register. The ready inputs
(m_axis_rec_tready, s_axil_bready, s_axil_rready) drive the load enables of their holding registers directly,
because a registered ready would repeat or drop a transfer.

Memories
========

=====================  =====  ====================  =============================================
macro                  count  role                  word
=====================  =====  ====================  =============================================
fakeram7_128x64        1      column sums           one box column's running sum, bits 22:0
fakeram7_256x256       3      thumbnails            one tile of 8 x 4 pixels
fakeregfile_128x64     3      histograms            two 22-bit counts of one region
fakeram_256x64         1      record store          a quarter of a 64-slot record ring
=====================  =====  ====================  =============================================

Each macro type sits behind one wrapper (sram_128x64, sram_256x256, regfile_128x64, sram_256x64). Every wrapper
has a read latency of one cycle: read data is valid in the cycle after the read was presented. A wrapper's read
data is only defined in that cycle. A read of the single-port macros in a write cycle, and a read of the register
file address that is written at the same edge, return an unknown word in the project's models. The RTL never uses
either. All macro clocks are clk_core, ungated in releases 1.0 to 1.3 and in ``scd_l128``; the respin ``scd_lp``
gates each (Power, Plan).

Floorplan
=========

Sizes
-----

The first synthesis gives the standard-cell area; the runs table records it. The outline adds allowances for what
synthesis does not see:

- the scan swap, about 0.073 um2 a flip-flop;
- five hold buffers on each macro input, because fakeram inputs need about 50 ps of hold at every corner;
- the clock trees and the repair that follows placement.

The eight macros cover 10,285 um2 (3 x 33.25 x 84.0, 16.72 x 21.6, 3 x 8.36 x 33.6 and 16.72 x 42.0). With the
standard-cell area A including the allowances, the core area at 56% utilization is (A + 10,285) / 0.56. The core
height comes from the macro stack: thumbnails 0 and 1 stacked are 168.0 um, so the core is 168.0 um high with both
flush with its edges. Only the width follows from the area. At the planned 8,000 um2 of cells plus about 1,600 um2
of allowances, that is about 35,500 um2, 211 um wide, an aspect ratio of 1.26. The floorplan script derives and
prints these figures from the synthesized netlist.

Frozen outline
--------------

The outline was fixed at RTL freeze from the floorplan of run R2 and is the contract with the top level: a die of
195.048 x 172.800 um (33,704 um2, within the goal of at most 33,710 um2), a core of 190.728 x 168.480 um inside a
2.16 um margin, and the pin places of the pin table in the integration notes. The floorplan stage still derives
the core from the netlist of the day and prints it, and it stops with a plain message when that netlist no longer
fits the frozen core at 56% utilization and an aspect ratio of at most 1.5. The pin stage places every port at its
recorded place. Neither moves with the netlist.

Placement
---------

- West: pix_in, the box sums of the downscaler with the column-sum macro, and the histogram engine with its three
  register files, pins facing east into the logic.
- Centre: thumbnails 0 and 1 stacked against the west region with pins facing east, and thumbnail 2 against the
  east region with pins facing west. The search engine fills the channel between them, about 60 um at 64 lanes,
  with the window loader against the read-data pins. The tile writer sits at the write pins, so only thumbnail
  pixels and their coordinates cross from the west.
- East: classifier, GOP restructurer and the record macro, with the record output registers at the east edge.
- North-east, above thumbnail 2: the register file under the AXI4-Lite pins.

Macros are R0 or MY only, flush with the core edge or at least 14 um from it so that rows keep their taps, with a
halo in front of each pin edge for the hold buffers.

Pins: pixel stream west, records east, AXI4-Lite north, clocks, resets and scan south.

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails, vertical M5 and horizontal M6 straps (also over the macros,
reaching their M4 pins), and horizontal M8 and vertical M9 straps. The M9 straps are the block's supply pins. M8 is
joined to the M5 straps it crosses and M9 to M6, because M6 and M8 both run horizontally. The drop target is 3% per
rail at the slow corner, counting the macros at 2.0 mW (256 x 256), 0.8 mW (256 x 64) and 0.5 mW (128 x 64 and the
register files). We expect about 25 mW at SS, about 40 mA at 0.63 V, against 18.9 mV.

Spare cells
-----------

From release 1.2 the base layers hold groups of spare cells, so that a later functional fix needs new metal and via
masks only. The groups are laid into the free rows of the routed release 1.1 database by one ECO stage (make
spares). No cell of release 1.1 moves, changes or goes. Fillers give way, and the router moves the wires of a few
neighbouring nets to make room for the tie nets.

The group's mix follows two sets of data (make spares-mix). Release 1.1's own netlist change brought 391 cells
before repair: 83 scan flops (21%), 82 inverters (21%), AND-OR and OR-AND gates of up to eight inputs (OA332 63,
AO32 39, AO332 19, AO221 11), 10 XOR2, and a few NAND2, NOR2 and OAI21. The fan-in cones of the control registers of
release 1.0 (6,139 cells) are 34% inverters, 21% AO32, 9% buffers and 6% OAI22. The library has no MUX2, so an AO22
with an inverter serves as one.

=========  ====================  =====  =============  ===========================================================
role       cell                  count  held high      reason
=========  ====================  =====  =============  ===========================================================
sdf        SDFHx1, RVT           2      none           a fifth of a functional change is new registers
inv        INVx2, LVT            3      none           the largest share of both sets, and polarity fixes
buf        BUFx2, LVT            1      none           fanout and hold repair of a rewired net
nand2      NAND2x1, LVT          1      A, B           any function, with the inverters
nor2       NOR2x1, LVT           1      none           any function, with the inverters
aoi21      AOI21x1, LVT          1      A1, A2         AND-OR pair with oai21, one stage for set and clear terms
oai21      OAI21x1, LVT          1      B
ao22       AO22x1, LVT           1      A1, A2         AND2 as it stands, or a multiplexer with an inverter
ao32       AO32x1, LVT           1      A1, A2, A3     the complex gate that synthesis used most in both sets
oa332      OA332x1, LVT          1      B1, C1         the other one, for wide enables and comparisons
xor2       XOR2x1, LVT           1      none           comparators and counters
tielo      TIELOx1, RVT          1                     holds the group's low inputs, and gives a fix its 0
tiehi      TIEHIx1, RVT          1                     holds the group's high inputs, and gives a fix its 1
=========  ====================  =====  =============  ===========================================================

A group has 16 cells, 7.61 um of row and 2.06 um2. The gates are LVT and at least x1, because a metal change can't
make a cell faster later and the worst path of release 1.1 had 12.3 ps at sign-off (S8). LVT does not count against
the SLVT share. The flops are RVT, as 93% of the control registers are. The table is also the file that the stage
and the tie check read.

Groups sit on a lattice of 15 um pitch centred on the core. A point is a control point when at least a quarter of
the registers in the 30 um square around it belong to frame control, the register file, the classifier or the GOP
restructurer, rather than to pixel input, the downscaler, the histogram engine or the search engine. Control points
keep the 15 um pitch, and data path points keep every second one in each direction (30 um). A point must lie on a
row and outside the memories' keep-outs, both read from the database. A point on a memory or a keep-out moves to the
nearest row within half a pitch along x or y, so that the channels beside the memories keep their spares, and is
dropped if there is none. Each cell of a group takes the free site nearest its point, within 12 rows. The estimate
(make spares-estimate, run E2) gives:

=====================  =====================================
groups                 55 (29 control, 26 data path)
cells                  880 (770 spares, 110 ties), 113.1 um2
share of placed cells  1.93% of 45,612
utilization            56.33% before, 56.68% after
SLVT share             5.98% before, 5.87% after
=====================  =====================================

The grid buys the following reach (E2, the stage's spare_reach report): the largest distance from any register of a
unit to the nearest spare of each kind. Distances are Manhattan, from cell origin to cell origin, and take no
detour round a memory.

=========  =========  =============================
unit       registers  largest distance (um)
=========  =========  =============================
u_cfg      264        13.2 to 14.5
u_class    329        13.6 to 15.0
u_gop      459        13.7 to 15.7
u_ctrl     1,101      34.9 to 36.6
u_pix      274        25.4 to 26.7
u_search   7,574      33.6 to 35.4
u_hist     440        36.7 to 38.6
u_ds       867        37.6 to 39.7
=========  =========  =============================

The largest distances of frame control, the downscaler, the histogram engine and the search engine all fall on
registers at x = 74 to 78 um, y = 108 to 142 um, at the east edge of the thumbnail memories. The lattice column on
those memories lies 7.5 um too far west to move onto a row, and the next column east is a data path column at
30 um. Of frame control's 1,101 registers, 98 are more than 20 um from a spare flop: 85 search result registers (q_n,
q_p, s_n, s_p) beside the search engine and 13 frame index and event registers. The 26 beyond 30 um are all search
result registers. A lattice that reaches those registers
too (a snap radius of one pitch) took 64 groups, 2.25% of the placed cells, over the budget.

Every spare input is on one of its group's two tie nets (spare_GROUP_low and spare_GROUP_high), and every output is
open. Each cell is held so that its first term passes: a fix that uses it as a plain gate only adds connections to
the inputs it takes, and finds the others at the value that passes them. A fix that needs a constant takes it from
the group's tie cells, because a metal change can't add one.

The spare flops' clock is tied low, and they are not on the clock tree. Hung on a leaf, each would load the tree,
shift its skew and draw clock power for the life of the part, for a register that may never be used, and there are
six clocks and gated clocks to choose from. A fix that uses one joins its CLK pin to a leaf net of the clock of the
logic it serves. Since a register of that clock lies within the reach above, so does a leaf. The stage's
spare_clocks report lists, for each spare flop, the nearest register on each clock and gate. Their scan enable and
scan input are low too, so they are in no chain, an exception to full scan. A fix that uses one either cuts the
chain link beside it and stitches it in, or leaves it out of scan and lists its faults. The spares' own faults
cannot be tested while their inputs are tied.

Cells are named spare_GROUP_ROLE, with GROUP a letter (c control, d data path) and two digits counted from the
south-west, and ROLE from the table above with an index. The own check make check-spare-ties fails if a spare input
is not on a tie of its group at the table's level, a tie reaches anything else, a spare output drives anything, or
a group lacks a role.

The stage's procedures place groups on any placed database, routed or not, so that the flow of a new base can call
them after detailed placement, before the clock tree.

First metal-only change
-----------------------

Release 1.3 is the first fix made on the spares. It takes the core reset out of the start match of frame control.
In release 1.1 the start match (hit) is ANDed with rst_n, and the worst setup path of releases 1.1 and 1.2 runs from
rst_core_n through it into the frame queue's forced marks (+12.3 ps at sign-off in S8, +11.7 ps in S13). In RTL the
fix reads::

    assign hit = sof_any & key_start.arm & (key_start.frame == frame_next);
    clear_first <= hit & rst_n;
    if (hit & rst_n) key_clear_count <= key_start.count;

The fix changes no output, so the reference model stays as it is. The self-clear and the key count capture, the only
effects of hit that reach the register file, keep their reset gating, and open_forced keeps its own reset, so their
next state is that of release 1.1. Only the frame queue's four forced marks differ: a rejected start in the first
cycle of a core reset writes its mark with the ungated match. Such a mark is never read, because the queue's count
and pointers are reset at the same edge and the entry is written again before it can be taken. Every outcome of the
interface specification's reset table (Resets) stays as it is. Release 1.2's netlist differs from the synthesis of
the fixed RTL at the four marks' data and nowhere else (make check-meco-difference), and each run of release 1.3's
bench gives the same verdict on the 1.1 RTL and on the fixed RTL (make meco-bench).

The capture's gating is kept for the netlist's sake, not for an output's. Without it, a start inside a core reset
overwrites key_clear_count, but only for one cycle, the second cycle of the clear of a start one cycle earlier. The
two counts can only differ there when a counted write took effect at that earlier start's edge, which is then a
clk_cfg edge, so the register file takes no clk_cfg edge at the end of the cycle that holds the wrong count. Such a
mutant survives every case and is listed as equivalent. Synthesis leaned on the reset in hit for open_forced and for
the capture, so the edited netlist needs both gated to stay equal to the fixed RTL register by register.

In the netlist the reset enters the match at one pin, B of the AND2 remap3434 (net889). Its output net3312 has 28
other loads, which keep their reset, and the ECO inverter eco8396 carries it into the match. open_forced's data gate
_69026_ takes hit without any other reset term, so it also takes the gated match. The stage (make meco) finds these
pins from the netlist's connections, on the final database of release 1.2, and takes spare_c09_ao22_0, 4.3 um from
clear_first, and spare_c09_inv_0 of the same group. Each join is measured to the nearest pin that stays on its net:

==========================================  ============================  ===========================================
pin                                         cut from                      joined to
==========================================  ============================  ===========================================
eco8396/A                                   net3312 (reset match)         net2081, sof_any (nearest pin 3.6 um)
spare_c09_ao22_0/A1                         spare_c09_high                eco_net7956, hit (13.0 um)
spare_c09_ao22_0/A2                         spare_c09_high                net831, rst_core_n's polarity (5.4 um)
spare_c09_ao22_0/Y                          open                          fix_hit_live, a new net
spare_c09_inv_0/A                           spare_c09_low                 fix_hit_live (1.3 um)
spare_c09_inv_0/Y                           open                          fix_hit_live_n, a new net
u_ctrl.clear_first/D                        eco_net7956                   fix_hit_live (4.3 um)
_68871_/B2 (key count capture)              eco_net7956                   fix_hit_live (3.3 um)
_69026_/B (open_forced)                     eco_net7956                   fix_hit_live (18.5 um)
_68871_/A1 (key count hold)                 eco_net7955, not hit          fix_hit_live_n (3.1 um)
==========================================  ============================  ===========================================

The AO22 keeps B1 and B2 low as the group holds them, so it computes hit AND rst_n. The frame queue's forced marks
keep hit without the reset. Every edit is a cut or a new connection in metal and vias, and no cell is added, moved
or resized, so the base layers of release 1.2 serve. The used-spare table (flow/spare_used.tsv) names both spares
for release 1.3, and the spare-tie check reads them as used from it.

Layers
~~~~~~

A metal-only change is paid for by the mask, so the change keeps to the fewest layers that reach its pins. The pins
are on M1, the wiring around them runs on M2 and M3, and net831 passes over the spare group on M4, where the route
joins it with a V3 via. The plan allows M1 to M4 and V1 to V3, for the route and for the cut, and nothing above:

- the cut removes a moved pin's old wiring back to the first via to M5 or above. What is above stays as a stub with
  one open end, on net3312, eco_net7955 and eco_net7956 (49 pieces in all). The stubs load those nets as in release
  1.2, and are neither opens nor shorts;
- the new nets and the joins are routed in a scratch layout in which every other net is held as fixed wiring, so no
  neighbour moves, and only the changed nets' new wiring is laid into release 1.2's database.

Cutting the branches off to their pins instead would change M5 to M7 and V4 to V6 too. The GDS of releases 1.2 and
1.3 differ on V1, M2, V2, M3, V3 and M4 only (make checks-meco). M1 keeps its shapes, because every new V1 lands
inside a pin. A mask order for release 1.3 is therefore those six layers.

Timing
~~~~~~

From the routed databases (make meco-timing, run E3), setup at SS rises from +10.9 to +145.9 ps at the worst forced
mark, from +23.0 to +89.6 ps at open_forced, from +31.6 to +98.7 ps at key_clear_count and from +68.7 to +136.3 ps at
clear_first. Hold at FF stays at +47.0 ps or more on these registers, and clear_first rises from +60.7 to +86.6 ps.
By that timer the worst setup path of the core clock is now u_search.u_best.mv_sum_y[15] at +31.1 ps, as the plan
found with the reset arc disabled. Sign-off (S16) puts release 1.0's worst path first, from
u_search.u_strips.working[1945] into u_search.u_sad.pair_sum[232], at +36.5 ps, release 1.0's figure, and reads
mv_sum_y[15] with more slack than the flow's timer does. No timing exception stands in for the fix: release 1.3
keeps the constraints of release 1.0.

Spares left
~~~~~~~~~~~

Group c09 keeps its other twelve spares and its ties. The other 54 groups are untouched, so 768 of the 770 spares
remain.

Timing targets
==============

All at SS, 0.63 V, 100 C; hold also at FF.

- clk_core 841.7 ps, clk_cfg 1683.4 ps; setup uncertainty 25 ps and 50 ps, hold 8 ps; 5% on-chip variation early
  and late, 10% on the macros, whose only timing view is typical.
- Pixel stream input 337 ps; record outputs and TREADY 463 ps; AXI4-Lite 842 ps each way, all counted from the
  mean clock arrival at the registers. Each reset takes the input budget of the interface on its clock, and the
  scan ports 30% of the 10 ns shift period each way.
- Every input port, the clocks included, is driven by a BUFx4_ASAP7_75t_R, and every output port drives 4 fF.
- SLVT at most 28% of cells, LVT unrestricted.
- Utilization 56%, aspect ratio at most 1.5.
- Static IR drop within 3% per rail.

The two one-cycle loops, the histogram bypass and the running minimum, must close in 841.7 ps within the SLVT cap.
m_axis_rec_tready has 841.7 - 463 - 25 = 354 ps to reach the load enables of the record output register.

Derivative scd_l128
===================

``scd_l128`` is a second hard macro from the same sources, for rendition ladders whose content pans faster than
the 16 thumbnail pixels a frame that ``scd`` can follow. It searches at R = 24 on 128 lanes, two candidates a
cycle. Its level, top module and cell name are ``scd_l128`` (netlist, LEF, GDS and Liberty), so that one chip can
hold it beside ``scd``. The top module is a thin wrapper around ``scd`` with LANES = 128, instance ``u_scd``, so
every register name of its netlist begins with ``u_scd.`` and every query by unit takes that prefix. Its ports,
clocks, modes, memories, register map and records are those of ``scd`` release 1.3. Only the search range, what the
counters count and the value of ID change. The derivative's RTL is release 1.3's with a patch of its own, and with
LANES = 64 that patch leaves every register and output of ``scd`` as it was, which the equivalence tool proves
register by register (make l128-equal-64).

Search at two candidates a cycle
--------------------------------

The window of block (bx, by) covers columns 8 bx - 24 to 8 bx + 31 and rows 8 by - 24 to 8 by + 31, 56 x 56
pixels. Both start on a tile boundary, so a window row is exactly 7 tiles wide. The working strip is 8 x 56 pixels
and shifts two columns a cycle. At step k of a sweep (k = 0 to 24), strip column j holds window column j + 2k. Two
64-lane trees read it, and every lane reads one fixed strip position:

========  ==============================  ======================
tree      lane (row r, column i)          candidate at step k
========  ==============================  ======================
even      strip row r, column i           dx = 2k - 24
odd       strip row r, column i + 1       dx = 2k - 23
========  ==============================  ======================

with r and i from 0 to 7 and dy = sweep - 24. Strip columns 1 to 7 feed two lanes, columns 0 and 8 one, and
columns 9 to 55 only the shift. The block register has a copy for the odd tree, loaded in the same cycles, so that
each block pixel drives one lane as at 64 lanes. A row of dx has 49 candidates, so a sweep is 25
steps: 24 pairs (dx, dx + 1) and, at step 24, dx = +24 alone. At step 24 the odd tree reads strip column 8,
which the rotation has filled with window column 0, and its result is discarded. A pass is 49 sweeps, 2,401
candidates in 1,225 cycles.

The two trees give the SADs of dx and dx + 1 three cycles after the lanes. A pair stage then registers the lower
of the two keys (SAD, \|dx\| + \|dy\|) with its dx, and the running minimum takes the pair's winner one cycle later as
it takes a candidate at 64 lanes. The loop stays one compare and one select, and the pair compare has a cycle of its
own. The two keys of a pair are never equal, because the magnitudes of dx and dx + 1 differ by one. Equal SADs
inside a pair therefore go to the candidate nearer the origin, dx + 1 when dx is negative and dx otherwise, and a
pair stage that gave dx + 1 the tie of whole keys would behave the same. Across pairs only a strictly lower key
replaces the best, so the best candidate is still the one of lowest SAD, then lowest \|dx\| + \|dy\|, then earliest in
raster order of (dy, dx). On the single candidate at step 24 the pair stage passes dx on.

Window loading
--------------

The shadow strip holds 7 chunk columns, each a chain of 8 row slots of 8 pixels. A chunk for column c enters its
chain at row 7 and moves the chain's other rows up by one. During sweep s (s = dy + 24), window row s + 8 enters,
7 chunks at one a cycle, so the shadow holds the rows of the next sweep when the working strip
copies it. The copy is wiring only: strip row r, columns 8c to 8c + 7, take chain c's row r.

The next pass's 8 rows enter as 4 pairs of rows. A tile holds 4 rows, and a pair's rows (2j and 2j + 1 of a
window whose first row is a multiple of 4) lie in one tile, also after clamping at the top and bottom edges. Each
read of the reference macro therefore yields 16 pixels. The loader replicates and weights both rows in the two
stages of 64 lanes, with 16 multipliers. The upper row has its own copies of the weight factor and the offset, so
that neither drives more multipliers or adders than at 64 lanes. The loader hands on the lower row at once and the
upper row a cycle later. Meanwhile the next read's lower row goes to
the next chain, so a chain never takes two chunks in one cycle, and the only select in front of the shadow is each
chain's input (lower or delayed upper row). The 28 reads of the next window enter from the edge that copies the last
rows into the working strip until 28 edges later. The block register of the next block takes two rows of a tile a
cycle from the other read port, in 4 cycles, the first pair at the edge that takes the last candidate into the
lanes. The pass gap is therefore 29 - 25 = 4 cycles, against 7 at 64 lanes, and a pass takes 1,229 cycles.

Edge replication
----------------

Replication works as at 64 lanes, with a reach of 24 pixels. Column tiles bx - 3 to bx + 3 are read. A tile left
of the thumbnail gives its column 0 on all 8 pixels, a tile right of it the last column (Wt - 1), and the last tile
gives its pixels up to Wt - 1 and that column beyond. Rows are clamped to 0 .. Ht - 1 before the tile address is
formed. At a corner both apply, so a candidate at dx = dy = -24 on block (0, 0) reads columns and rows -24 to
-17 and sees the corner pixel (0, 0) at all 64 positions. A thumbnail smaller than the window
works the same way. An 8 x 8 thumbnail is one block whose window holds its 64 pixels with every other position
replicated. Many of its 2,401 candidates then see the same pixels, and among equal SADs the tie-break takes the
smallest \|dx\| + \|dy\|, then the earliest in raster order. The smallest thumbnail, 8 x 8, and the largest,
120 x 68, bound the indices before clamping: tile columns -3 to 17 and pixel rows -24 to 95.

Counters and registers
----------------------

CANDIDATES counts candidates times 64 / LANES. SEARCH_CYCLES counts, as at 64 lanes, the cycles from the first to
the last candidate of each pass, which are the cycles in which the lanes take a candidate, a pair or half a
candidate:

=====  ========================================  ==========  ==========  =============
LANES  CANDIDATES adds                           SEARCH      CANDIDATES  SEARCH_CYCLES
                                                 _CYCLES a   a frame     a frame
                                                 pass
=====  ========================================  ==========  ==========  =============
32     1 for each half of a candidate            1,250       337,500     337,500
64     1 for each candidate                      1,089       294,030     294,030
128    1 for each pair, and 1 for every second   1,225       324,135     330,750
       single candidate
=====  ========================================  ==========  ==========  =============

A frame here is 120 x 68, 270 passes.

At 128 lanes CANDIDATES therefore holds half the candidates evaluated since the core reset, rounded down, and the
bench's candidates_per_cycle is 2,401 / 2,450 = 0.980. The single that is not counted is carried by a flip-flop
that the core reset clears.

The register map, the record format and every reset value but ID's are those of release 1.3, with no new address.
A host tells the sizes apart by bits 7:0 of ID, which hold the build's search:

=============  =====  ==  ===========
level          LANES  R   ID
=============  =====  ==  ===========
``scd``        64     16  0x53434401
``scd_l128``   128    24  0x53434402
none           32     12  0x53434403
=============  =====  ==  ===========

MOTION and MV_SUM keep their widths. A block adds at most 48 to MOTION, 6,480 over 135 blocks, within its 13 bits,
and at most 24 to the size of each MV_SUM field.

32 lanes
--------

At 32 lanes R is 12 and a candidate takes two cycles: the lanes read strip rows 0 to 3 and block rows 0 to 3 in
the first cycle, rows 4 to 7 in the second, through a two-input select in front of the lanes. One 32-lane tree
gives the two halves, and a stage after it adds them before the running minimum, so the loop is the one of 64
lanes. The working strip of 8 x 32 shifts one column every second cycle. A window that starts 12 columns left of
the block is not tile-aligned, so the loader reads 5 tile columns (bx - 2 to bx + 2, 40 pixels) as at 64 lanes,
and the strip takes columns 4 to 35 of them. The loader and the block register are those of 128 lanes. A sweep is
50 cycles and a pass 1,250 plus 3, set by the block's 4 loads. No 32-lane layout is planned; the size is kept so that
the sources stay general, and it is checked by lint and the bench.

Timing of the hardest units
---------------------------

At SS the clock leaves 816.7 ps after the 25 ps uncertainty. With 5% OCV on the launching clock and the data
and a setup of about 30 ps, a register-to-register stage has about 680 ps for logic and wire after the launching
register's clock-to-output. Synthesis picks the threshold flavour per cell, and SLVT must stay within 28% of the
cells. Every stage of the table fits without SLVT beyond what 64 lanes uses, and each is registered at both ends:

======================  ====================================================  ==========  =====================
unit                    stage and logic                                       budget      at 64 lanes
======================  ====================================================  ==========  =====================
strip shift             working_load, registered a cycle ahead, through a     350 ps      above +16.2 ps hold;
                        buffer tree to 3,584 bits, and a two-input select                 setup under the
                        of the load or the rotation by two columns                        strips' +90.2 ps (S5)
loader multiply         weight factor times pixel, 8 x 7 bits, 16             680 ps      +45.8 ps (S5)
                        multipliers at 128 lanes
shadow chains           last weighting stage to a chain's row 7: round,       680 ps      +90.2 ps (S5)
                        offset, clamp and the chain's input select
lanes, first stage      strip and block to the pair sum: 8-bit difference,    680 ps      +36.5 ps (S1), the
                        absolute value and 9-bit add, strip columns 1 to 7                worst of the block
                        with a fanout of two
trees, second stage     four pair sums to a group sum (11 bits)               450 ps      above the lanes'
                                                                                          +36.5 ps (S5)
trees, third stage      eight group sums to a 14-bit SAD, each tree alone     600 ps      within the first
pair stage              20-bit compare of the two keys, select of SAD,        400 ps      new
                        distance and dx
running minimum         20-bit compare against the best and the select,       450 ps      +69.5 ps (R2)
                        the one-cycle loop
======================  ====================================================  ==========  =====================

The first tree stage is the one at risk. At 64 lanes it is the block's worst path, and at 128 lanes strip columns 1
to 7 drive two lanes each. The first synthesis decided that the absolute differences need no register stage of
their own.

First synthesis
---------------

The derivative's top was synthesized at SS with the flow's script and constraints (make l128-trial-synth, run L1),
and release 1.3's RTL with it for comparison:

==========================================  ===============  ===============  ===============
figure                                      ``scd`` 1.3      ``scd_l128``,    ``scd_l128``
                                                             first version
==========================================  ===============  ===============  ===============
cells                                       38,968           48,330           49,806
registers                                   11,304           14,055           14,582
area, memories included (um2)               16,306.7         18,062.2         18,296.4
SLVT share of the cells                     4.9%             6.6%             5.3%
slack by synthesis's layout estimate         +2.9 ps          +4 ps            +3.2 ps
lanes before repair (block or strip to      -45.1 ps         -54.2 ps         -41.8 ps
pair sum)
multipliers before repair (factor to        -78.0 ps         -173.8 ps        -112.9 ps
product)
==========================================  ===============  ===============  ===============

Release 1.0 grew from 38,156 synthesized cells to 45,117 placed ones (P1, R2), a factor of 1.18. At that growth the
derivative places about 58,900 cells, 0.5% over the estimate of 58,600 and half the locked ceiling of 117,200. The
10,838 cells over release 1.3 are the strips (2,048 more flip-flops and their selects), the odd tree, the pair
stage, the upper row's replication, multipliers and delay, and the block copy.

In the first version both trees read one block register and one weight factor fed all 16 multipliers. Before
repair (ideal clocks and wires by fanout) its lanes started at a block pixel with a fanout of seven, and the factor
drove 109 loads through one buffer. The block copy and the upper row's own factor and offset brought the lanes back
to where they are at 64 lanes, with the strip, not the block, at the start of the worst path. By synthesis's own
estimate of the layout every path meets, and the latest is that first lane stage at +3.2 ps (+5.1 ps at 64
lanes). The multiplier stage stays 35 ps behind 64 lanes before repair. It met at sign-off at 64 lanes with
+45.8 ps (S5), and it is the first place to look if the derivative's placed timing misses.

Floorplan of the derivative
---------------------------

``scd_l128`` keeps the arrangement of ``scd`` (Floorplan, Placement): the histogram register files and the
column-sum memory in the west column, thumbnails 0 and 1 stacked against the west region and thumbnail 2 across the
search channel, the record store in the south-east corner. The flow's stage scripts are those of ``scd`` and read
the derivative's own settings, outline and pin table. Only the sizes below differ.

The outline comes from the derivative's synthesis as it does for ``scd`` (Sizes), with one allowance more: the flow
lays the spare groups itself, after detailed placement, so the outline reserves them at 2% of the cell area. The
make target l128-outline writes the outline and the pin table from the synthesized netlist. The floorplan takes the
outline as ``scd`` takes its frozen one and stops on a netlist that no longer fits it. The figures are those of the
second version of the RTL (run D2):

=====================================  ============================  =================================
figure                                 ``scd`` (frozen outline)      ``scd_l128`` (D2)
=====================================  ============================  =================================
synthesized standard cells             see Sizes                     49,798, 8,183 um2
scan swap, 0.073 um2 a flip-flop                                     14,582 flip-flops, 1,063 um2
hold buffers, five on each memory                                    502 um2
input
clock tree                                                           116 um2
spare cells, 2% of the cell area       none (added by an ECO)        164 um2
cells with allowances                                                10,028 um2
taps and memories                                                    200 um2 and 10,285 um2
core at 56% utilization                190.728 x 168.480 um          217.458 x 168.480 um, 36,637 um2
aspect ratio                           1.13                          1.29
die, with a 2.16 um margin             195.048 x 172.800 um,         221.778 x 172.800 um, 38,323 um2
                                       33,704 um2
=====================================  ============================  =================================

The core height stays that of the thumbnail stack, since the aspect ratio is well under 1.5. The regions are
derived from the register shares as for ``scd``: the search engine holds 74% of the registers (67% at 64 lanes),
which at the channel's fill of 55% widens the search channel from 54.3 um to 79.7 um. The west region is 38.4 um
wide (37.0 um in ``scd``) and the east region 32.9 um, as in ``scd``.

Every port keeps its side, layer and order along the edge. The die is as high as that of ``scd``, so the west and
east pins keep their places, except that the east pins move out with the edge. The north pins keep their distance
from the east edge, so the AXI4-Lite pins stay over the register file, and the south pins keep theirs from the middle
of the edge. Both move by whole M5 tracks (26.736 um and 13.344 um). The check make check-pin-order holds the
derivative's pins to the frozen pin table of ``scd``, and fails on two record pins that trade places.

The spare groups are those of release 1.2 (Spare cells), with its mix and tie plan, laid by the flow's stage
l128_spares after detailed placement, before the clock tree. Every register of every unit must lie within 20 um of
a spare of each kind, including the registers at the east edge of the thumbnail memories that release 1.2 left 20
to 40 um away. A square lattice reaches every point within its pitch, counting x and y together, and would need a
pitch of about 15 um over the whole core, about 120 groups (3.2% of the cells). We use a diamond lattice instead,
every second crossing of a 15 um grid, which gives the same reach with half the points. A point on a memory or its
keep-out moves to the nearest row within half a step, a point with no register within a step is dropped, and a
register still farther than 16 um from every point gets a point of its own. The 4 um left up to 20 um cover the
spread of a group's cells around its point. The spare gates and ties are kept from repair, the flops are left free
for the tree builder.

====================  ==========================================================================
groups                66 (16 control, 50 data path), 64 on the lattice and 2 added (D2)
cells                 1,056, 1.94% of the 54,379 cells at the spare stage, 1.79% of 58,921 routed
largest distance      16.8 um (search engine), 16.5 um (frame control and register file),
                      15.8 to 16.2 um for the other units (make check-spare-reach on the final layout)
====================  ==========================================================================

The routed derivative has 58,921 cells (D2), 0.5% over the estimate of 58,600, and 58,504 with the first version
of the RTL (D1). Beside 49,775 cells of synthesized logic they are 3,731 hold buffers, 2,442 repair buffers, 1,093
scan enable buffers, 510 clock buffers, 264 port buffers, 50 others and the 1,056 spares.

Placed timing meets the period before routing: after detailed placement the worst clk_core path has +25.1 ps at SS
with ideal clocks, scan flip-flops, clock gates, 5% OCV and 25 ps of uncertainty, from a weight factor of the
loader to its product (D2; -123.9 ps before repair). Sign-off of the routed layout gives +24.9 ps of setup at SS,
from the block register to a pair sum, and +5.9 ps of hold at FF, on an AXI4-Lite data input (run DS1).

Power
=====

Release 1.3 draws 55.0 mW at SS on the sign-off workload (run S16), and most of it does not depend on what the
design does. The memories' Liberty charges 1.345 pJ on every edge at every clock pin, accessed or not, so a clock
pin that runs every cycle draws 3.2 mW. The respin ``scd_lp`` (release 3.0, ``scd`` 2.0) keeps the function, die,
pins and memory places of release 1.3 and cuts the power at that cause. Every figure here is an estimate, because
the memories have a typical-only view and the specification's fixed macro figures come on top of it.

Power basis
-----------

The breakdown of release 1.3 comes from the sign-off command's instance report on its final layout
(make power-breakdown), over the whole workload and over the two windows of one frame that the operating point
uses. Register clock pins are the flip-flops' internal power at their clock pins, from the energy per clock toggle
of each flip-flop master in the same report (run W1).

=============================  ========  ===========  ========
class (mW at SS)               workload  pixel phase  analysis
=============================  ========  ===========  ========
memories, Liberty                 36.21        36.22     36.24
memories, fixed figures            8.80         8.80      8.80
clock tree, register branches      2.66         2.07      4.04
clock tree, memory branches        0.32         0.32      0.32
clock gates (four)                 0.01         0.03      0.01
register clock pins                5.46         3.87      8.62
registers, data and outputs        0.64         0.20      1.12
hold buffers (4,133)               0.06         0.20      0.07
scan-enable tree (547)             0.00         0.00      0.00
repair, port and spare cells       0.11         0.11      0.18
other logic                        0.73         0.52      1.30
whole block                       55.01        52.34     60.71
of which leakage                   1.33         1.40      1.33
=============================  ========  ===========  ========

By unit, the search engine's 7,146 gated registers draw 2.8 mW at their clock pins on the workload and frame
control's 1,101 free-running registers 1.2 mW; no other unit reaches 0.4 mW. The memories are seldom used. Access
duty is the share of clocked cycles with a read or a write (ce_in of a single-port memory; for a register file,
whose two clock pins share one gate in the respin, cycles with ren_in or wen_in):

==============  ==============  ========  ===========  ========
memory          role, frame 3   workload  pixel phase  blanking
==============  ==============  ========  ===========  ========
u_colsum        column sums       0.0368       0.4286         0
u_hist_0        histogram n       0.0188       0.8575    0.0001
u_hist_1        histogram n-2     0.0372       0.0005    0.0001
u_hist_2        histogram n-1     0.0188       0.0003    0.0001
u_records       record store     0.00005            0   0.00001
u_thumb_0       thumbnail n       0.0175       0.0469    0.0027
u_thumb_1       thumbnail n-2     0.0186            0    0.0682
u_thumb_2       thumbnail n-1     0.0323            0    0.0682
==============  ==============  ========  ===========  ========

The four existing gates are open 7.6% (box sums), 7.7% (histogram), 34.6% (search datapath) and 0.01% (record
store) of the workload's cycles.

Operating point
---------------

A 4Kp120 frame holds 2,160 lines of 4,400 cycles with pixels (9,504,000 cycles) and then 396,000 cycles of blanking,
in which the analysis runs. The power of each part is the sign-off command's power check over a window of the same
workload run, in configurations of their own with power.from_ns and power.to_ns, and the frame's power is the mean
weighted by those cycle counts (make power-point). The windows belong to the third frame, the first with an
analysis. The pixel window holds its 136 line periods of 280 cycles from the edge that takes its first pixel
(730,769.2006 to 762,821.1366 ns, 38,080 cycles). The blanking window holds the 396,000 cycles after it, to
1,096,134.3366 ns. The analysis (296,085 cycles) starts in the gap after the last line, so its first 40 cycles fall in
the pixel window and are weighted as pixel phase. A probe bound into the bench finds these bounds,
and make power-windows holds the configurations to them. Release 1.3 draws 52.34 mW in the pixel window and
60.71 mW in the blanking window, 52.68 mW at the operating point (run W1).

The workload runs at scale 2 (240 x 136 pixels), the product at scale 32 (3,840 x 2,160 pixels), with the same
120 x 68 thumbnail. The analysis is the same at any scale, and in the pixel phase each pixel reads and writes
histogram n once at any scale with nearly the same share of pixel cycles (240 of 280 against 3,840 of 4,400). The
pixel port, frame control, the histogram engine and the clock tree therefore stand for scale 32. The column sums do
not: each box column takes a write on its box row's first line, a read and a write on each line between and a read
on its last, a duty of 42.9% of the pixel phase at scale 2 against 5.3% at scale 32. Thumbnail n is written once a
box row at any scale, 4.7% of the short frame against 0.02% of the product's, and every per-frame event weighs
about 250 times more in the weighted short pixel window (9,504,000 / 38,080). For release 1.3 this moves only the
downscaler's standard cells, because its memories draw the same power accessed or not. For the respin the scale-2
windows are pessimistic by about 1.2 mW in the pixel phase.

Plan
----

The plan takes one change, gated memory clocks, since the breakdown puts 36.2 of the 55.0 mW in the memories'
clock pins and nothing else comes near it. Its expected saving meets both goals with margin, and the other
candidates are kept for a second step:

===============================  ======================  ==========================================
change                           expected saving         decision
===============================  ======================  ==========================================
a gate for each memory's clock   34.6 mW on the          taken
                                 workload, 28.7 mW at
                                 the operating point
gated free-running banks         about 1.5 mW            second step, if a goal is missed
scan-enable tree for 10 ns       none (scan_en is 0 in   not taken, it would return about 36 um2
                                 func mode)
SLVT to LVT where slack allows   at most 0.13 mW         not taken
===============================  ======================  ==========================================

The free-running banks are frame control's settings copies, the classifier's record fields and the counters,
which load once a frame.

Each memory gets a clock gate of its own (``clock_gate``, the library's ICG cell, which the tree stage sizes up to
ICGx5 to drive the branch to its memory), open only on the cycles in which
release 1.3 reads or writes it. The enable is a register on the free-running clock that holds, in each cycle,
whether the memory is accessed in that cycle: it is loaded with the next cycle's access, formed from the next state
of the valid bits and pipeline registers that the access follows, so nothing lies between a register and the
gate's enable pin. The column-sum enable sits in the downscaler, the three register files' in the histogram engine
(one gate for both clock pins, open on a read or a write), the record store's in the GOP restructurer and the
thumbnails' at the top of ``scd``, where the tile port's writes and the search engine's reads meet. A memory that is
not clocked holds its contents and its read data, as one that is clocked without an access does, so no output can
change.

- Expected power: each memory draws its pins' duty times 3.2 mW plus its leakage of 0.129 mW, 1.85 mW for all eight
  on the workload and 7.8 mW at the operating point (6.6 mW at scale 32, histogram n alone 5.5 mW). With the gate
  at the head of each branch the branch's buffers stop too (0.31 mW). The block comes to about 20.4 mW on the
  workload and 24.0 mW at the operating point, 54% below release 1.3.
- Cells: eight gates and eight enable registers with their next-state logic. The trial synthesis (run T1) gives
  38,718 cells and 6,170.4 um2 against 38,960 cells and 6,193.6 um2 for release 1.3's RTL.
- Setup: the gate's clock pin is behind the root buffer, about 225 ps before the registers' mean at SS, and the
  gating check is timed from there. The enable is one register to one gate, so the check keeps most of the period.
- Hold: release 1.3 clocks its memories -27.2 to +7.6 ps from the registers' mean at SS and -30.4 to -17.1 ps at FF
  (make lp-memory-arrivals on release 1.3's sign-off), which keeps the hold of about 1,380 memory data inputs cheap.
  The gate takes the place of the head buffer of each memory's branch, and the tree stage adds delay buffers only
  up to each pin's release 1.3 arrival at SS and at FF, less 5 ps for the estimate from global routes. Every memory
  clock pin then arrives at or before its release 1.3 time at both corners. The rule is absolute, and the register
  tree of a new layout need not keep release 1.3's mean, so the check also prints each pin's offset from the
  registers' mean beside release 1.3's, and the memories' setup and hold stand in sign-off's timing at SS, TT and
  FF. Hold buffers are capped at 4,550, release 1.3's 4,133 and 10%.
- Clock gating check: at SS, TT and FF, from the root, on every gate.
- Scan shift: scan_en is the test enable of every gate, so every memory is clocked on every shift cycle.
- Reset: each enable resets with the valid bits it follows and on the same terms: the core reset and the frame
  start for the downscaler's enables, the core reset, the frame start and the histogram's abort for its clear, the
  core reset and the search abort for the loader's reads, the core reset alone for the count pipeline and the
  record store. On the edge that ends the first cycle of a core reset the enable still holds
  the access that entered before it, so the respin makes release 1.3's write on that edge and none after it.
- No output changes: both directions are asserted in every bench run and proved on each unit by k-induction. Every
  access falls on a cycle with its gate open, and a gate opens only on a cycle with an access of its memory. Each
  fails on its bad case, a gate that opens a cycle late and one stuck open. Release 1.3's twelve bench runs and the
  1.1 and 1.3 cases give the same logs, records and register reads on the respin's RTL.

Area
----

Release 1.3's RTL no longer fits the frozen core at 56%, since its extra logic came by ECO after the outline check.
Counted as the floorplan stage counts them, with 2% of the cells reserved for the spare groups that the flow now
lays, release 1.0's netlist needs 56.30% of the frozen core, release 1.3's RTL 56.57% and the respin's 56.49% (run
T1). The die and the pins are the contract with the top and never move, so the respin's floorplan takes a fit rule
of its own: the netlist with its allowances must fit the frozen core at no more than 57.5%, 1.5 points above the
target, and the stage stops otherwise (make check-outline-lp-bad stops it at 57.8%). The eight memories keep their
places in release 1.3's layout (flow/lp_macro_places.tsv), since the region sizes that the floorplan derives from
the respin's netlist would move the west column by 0.9 um.

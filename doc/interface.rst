========================================
Salamander-SCD interface specification
========================================

This document gives what is seen at the ports and registers of ``scd``, fully enough to verify the block from it.
The function behind the figures is given in the Salamander-SCD specification.

Ports
=====

Every input is registered at the boundary and every output comes from a register.

=========================  ======  ====  ==========  =====================================================
port                       dir     bits  clock       function
=========================  ======  ====  ==========  =====================================================
clk_core                   in      1                 core clock, 841.7 ps
clk_cfg                    in      1                 register clock, clk_core / 2, rising edges aligned
rst_core_n                 in      1     clk_core    core reset, active low, synchronous
rst_cfg_n                  in      1     clk_cfg     register reset, active low, synchronous
s_axis_pix_tdata           in      16    clk_core    luma in bits 9:0; bits 15:10 are ignored
s_axis_pix_tvalid          in      1     clk_core    a sample this cycle
s_axis_pix_tuser           in      1     clk_core    first sample of a frame
s_axis_pix_tlast           in      1     clk_core    last sample of a line
m_axis_rec_tdata           out     128   clk_core    frame record
m_axis_rec_tvalid          out     1     clk_core    record valid
m_axis_rec_tlast           out     1     clk_core    last record of a mini-GOP
m_axis_rec_tready          in      1     clk_core    encoders take the record
s_axil_awaddr              in      12    clk_cfg     AXI4-Lite write address (byte address)
s_axil_awvalid/awready     in/out  1     clk_cfg
s_axil_wdata               in      32    clk_cfg
s_axil_wstrb               in      4     clk_cfg     byte enables
s_axil_wvalid/wready       in/out  1     clk_cfg
s_axil_bresp               out     2     clk_cfg     always OKAY (0)
s_axil_bvalid/bready       out/in  1     clk_cfg
s_axil_araddr              in      12    clk_cfg
s_axil_arvalid/arready     in/out  1     clk_cfg
s_axil_rdata               out     32    clk_cfg
s_axil_rresp               out     2     clk_cfg     always OKAY (0)
s_axil_rvalid/rready       out/in  1     clk_cfg
scan_en                    in      1                 scan shift enable; 0 in functional mode
scan_in                    in      8                 scan chain inputs
scan_out                   out     8                 scan chain outputs; 0 in the RTL, driven after stitching
=========================  ======  ====  ==========  =====================================================

Pixel stream
------------

The pixel port has no TREADY: a beat with TVALID high is taken in the cycle it is presented. Beats are counted
into a frame as the Salamander-SCD specification describes under Frame boundaries. The pixel rate is at most one
sample a cycle, with gaps at any place. A long pause without beats ends the stream, as the specification describes
under Stream end.

Record stream
-------------

m_axis_rec follows AXI4-Stream. TDATA and TLAST hold while TVALID is high and TREADY low. TREADY drives the load
enable of the output register directly, so a record moves in every cycle that TVALID and TREADY are both high. A
record already waiting in the prefetch register leaves back to back with the one before it. Records held in the
ring leave one every six clk_core cycles while no record is being written, so a backlog of 64 takes about 390
cycles. Records leave in coding order. At a stream end the records of the last frames leave without waiting for
another frame.

AXI4-Lite
---------

The slave takes one write and one read at a time. AWREADY and WREADY are high while the slave is idle and has not
yet taken that channel's beat. The write takes effect at the edge after both beats have been taken, and BVALID
rises with it. ARREADY is high while no read response is pending. RVALID rises in the cycle after the address is
taken, with the register as it stood at the edge that took it. BREADY and RREADY drive the load enables of the
response registers directly. WSTRB selects the bytes that are written. Unmapped and unaligned addresses read as zero and
ignore writes. Every response is OKAY.

Registers
=========

Byte addresses on s_axil. RW registers hold settings, RO registers read the core, W1C bits clear when written
with 1.

=======  ================  ====  ===========  =================================================================
address  name              type  reset        fields
=======  ================  ====  ===========  =================================================================
0x000    ID                RO    see below    block identifier: 0x53434401 for scd, 0x53434402 for scd_l128
0x004    STATUS            W1C   0            sticky error flags, see below
0x008    FRAME_SIZE        RW    0x08700F00   15:0 active width W, 31:16 active height H
0x00C    SCALE             RW    0x00000005   2:0 scale exponent k (s = 2^k)
0x010    CUT_SAD_THR       RW    0x00018000   21:0 SAD1 threshold of a cut candidate
0x014    CUT_HD_THR        RW    0x00400000   25:0 HD threshold of a cut candidate and a flash
0x018    FLASH_SAD_THR     RW    0x00008000   21:0 SAD2 threshold of a flash
0x01C    FADE_THR          RW    0x00000804   6:0 weight threshold FADE_W_THR, 14:8 offset threshold FADE_O_THR
0x020    WEIGHT_FLOOR      RW    0x00000010   6:0 lowest derived weight that the search uses
0x024    GOP               RW    0x031E0078   15:0 KEY_INTERVAL, 23:16 KEY_WINDOW, 26:24 MAX_B
0x028    KEY_AT            RW    0            15:0 FRAME of a frame to be coded as a key frame, 31 ARM
                                              (release 1.1 on)
0x040    FRAMES            RO    0            frames started
0x044    PIXELS            RO    0            pixels counted into open frames
0x048    ANALYSIS_LAST     RO    0            cycles of the last analysis
0x04C    ANALYSIS_MAX      RO    0            longest analysis since core reset
0x050    CANDIDATES        RO    0            candidates evaluated, scaled to 64 lanes
0x054    SEARCH_CYCLES     RO    0            cycles from first to last candidate of each pass, summed
0x058    RECORDS           RO    0            records emitted
0x05C    MV_SUM            RO    0            15:0 MV_SUM_X, 31:16 MV_SUM_Y of the last analysed frame
=======  ================  ====  ===========  =================================================================

Unused bits read as zero. Counters are 32 bits and wrap; they count clk_core events and reset with rst_core_n.

ID bits 7:0 tell the search of the build: 0x01 for 64 lanes at a range of 16 (``scd``), 0x02 for 128 lanes at 24
(``scd_l128``) and 0x03 for 32 lanes at 12. CANDIDATES adds one for each candidate at 64 lanes, one for each half of
a candidate at 32 lanes, and one for every two candidates at 128 lanes, so that it counts candidates x 64 / LANES
rounded down. SEARCH_CYCLES counts the cycles in which the lanes take a candidate, a pair or half a candidate.
MAX_B values over 4 act as 4. A KEY_INTERVAL of 0 or 1 makes every frame that is not a flash a key frame.

KEY_AT names a splice point. It is copied at each start of frame with the other settings. When the copy has ARM
set and its FRAME equals the FRAME number of the frame that starts (rejected starts included), that frame is
forced: it is coded as a key frame whatever the classifier finds, and its record sets FORCED. ARM then clears by
itself, so the host can arm the next splice point. The clear is a clk_core event that the register file takes at
the first clk_cfg edge four or more clk_core cycles after the edge that took the forced frame's start-of-frame
beat: four when that edge is also a clk_cfg edge, five when it is not. A write of KEY_AT with WSTRB bit 0, 1 or 3
set, at any clk_cfg edge from that beat's edge up to the clear's own edge, cancels the clear, so ARM holds what was
written. A write that sets none of those bits leaves the clear to act. FRAME is compared on all 16 bits, so a
FRAME that has passed is met again when the frame number wraps.

STATUS bits:

===  ========  ==================================================================
bit  name      set when
===  ========  ==================================================================
0    SHORT     a frame is cut short by an early TUSER or a stream end
1    LINE      TLAST is missing at the end of a line or present elsewhere
2    EXCESS    a beat arrives while no frame is open
3    SIZE      a start of frame is rejected for its geometry
4    OVERRUN   a start of frame arrives while the previous frame is being analysed
5    FULL      a record is discarded because the record store or the frame queue is full
===  ========  ==================================================================

Each STATUS bit sets, and each counter takes its new value, at a fixed distance from the event behind it. Distances
are in clk_core cycles from the clk_core edge of that event, which is the edge that takes a beat, the edge that
ends the last cycle of a pause, or the edge that moves a record. A clk_cfg edge falls on every second clk_core
edge, so the first clk_cfg edge four or more cycles later comes four or five cycles later. A read returns the value
as it stood before the clk_cfg edge that takes it, so it sees a change from the next clk_cfg edge on. L is the
ANALYSIS_LAST of the frame whose last active pixel is named.

====================  ======================================  ==============================================
bit or counter        event                                   changes at
====================  ======================================  ==============================================
SHORT, LINE, EXCESS,  the beat that causes it                 the first clk_cfg edge four or more cycles
SIZE, OVERRUN                                                 later
SHORT at a stream     the end of the pause (specification,    the first clk_cfg edge four or more cycles
end                   Stream end)                             later
FULL, frame queue     the start-of-frame beat whose record    the first clk_cfg edge four or more cycles
                      finds the queue full                    later
FULL, record store    the classifier passing the record on,   the first clk_cfg edge four or more cycles
                      which for the record of n-1 is L + 2    later, so L + 6 or more cycles after the last
                      cycles after the last active pixel of   active pixel of n
                      an analysed frame n
FRAMES                a start-of-frame beat                   3 cycles later
PIXELS                a beat counted into an open frame       3 cycles later
MV_SUM                the last active pixel                   L cycles later
CANDIDATES,           each candidate                          before MV_SUM changes for the last candidate
SEARCH_CYCLES                                                 of an analysis
ANALYSIS_LAST         the last active pixel                   L + 3 cycles later
ANALYSIS_MAX          the last active pixel                   L + 4 cycles later
RECORDS               the transfer of a record                1 cycle later
====================  ======================================  ==============================================

Record format
=============

One 128-bit record a frame, little-endian bit numbering in TDATA.

=========  ============  ===============================================================
bits       field         meaning
=========  ============  ===============================================================
15:0       FRAME         frame number, 0 for the first frame after core reset, wraps
17:16      TYPE          0 key, 1 I, 2 P, 3 B
18         CUT           confirmed cut
19         FLASH         flash
20         FADE          fade
21         ERROR         flagged record (frame cut short, bad, rejected or overrun)
22         ANALYSED      the frame was searched (h = 2 and no error)
23         FORCED        the frame was forced by KEY_AT (release 1.1 on; 0 in release 1.0)
30:24      WEIGHT        weight used by the search; 64 when not analysed
31         reserved      0
39:32      OFFSET        offset used by the search, two's complement; 0 when not analysed
65:40      HD            histogram difference
87:66      SAD1          sum of block minima against weighted n-1
109:88     SAD2          sum of block minima against n-2
122:110    MOTION        sum of \|dx\| + \|dy\| of the best candidates against n-1
127:123    reserved      0
=========  ============  ===============================================================

Figures of a frame that was not analysed are zero. A flagged record is a key frame with ERROR set. FORCED is set
in the record of a forced frame whatever its other fields, a flagged record's included.

Resets
======

Core reset alone
----------------

While rst_core_n is low, every clk_core register takes its reset value: no frame is open, the history count is 0,
the frame index and frame number are 0, the record store is empty, counters are zero and m_axis_rec_tvalid is low.
Pixel beats are ignored and set no flag. Records not yet emitted are lost. The register file keeps its settings and
sticky bits. A beat presented in the first cycle with rst_core_n high is taken: if it carries TUSER it starts frame
0. The first frame after a core reset is a key frame.

KEY_AT is a register of the register file, so a core reset keeps it, ARM included, and its FRAME then names a frame
of the numbering that restarts at 0. One exception to the reset rule above: the clk_core flip-flops that carry
ARM's self-clear have no reset, so a clear under way when rst_core_n falls still reaches the register file. A core
reset lasts at least two clk_core cycles, which clears them.

Register reset alone
--------------------

While rst_cfg_n is low, every clk_cfg register takes its reset value, the sticky bits clear, and the AXI4-Lite ready
and valid outputs are low, so no transfer is taken. A transfer in progress is dropped without a response. The ready
outputs are low up to the first clk_cfg edge that samples rst_cfg_n high and follow the rules above after it. The
core keeps running. It reads the reset settings at the next start of frame, and if W, H or k then differ from the
previous frame's, the history clears. Core events during the register reset are lost. Counters are not touched. A
register reset disarms KEY_AT.

Where requests meet
===================

==============================================  ===============================================================
case                                            outcome
==============================================  ===============================================================
read and write of one register at one edge      the read returns the value before the write
sticky set and write-1-to-clear at one edge     the bit stays set
setting written during a frame                  acts from the next start of frame
setting written at the edge that takes a        acts from the following frame
start-of-frame beat
two core events of one kind in adjacent cycles  the bit sets; nothing else is recorded
write and read beats arriving together          independent; the read returns the value before the write if
                                                both are taken at the same edge
thumbnail macro wanted by the downscaler and    only after an overrun; the downscaler is served and the
the aborted search in one cycle                 search's data is discarded
histogram word counted by adjacent pixels       the bypass forwards the last written word; counts are exact
next histogram still being cleared at a start   the clear stops; that frame has h = 0 and its histogram is
of frame                                        never read (specification, Frame control, gives the window)
record written while one is emitted             the write is served first; the emission waits a cycle
record store full                               the new record is discarded and FULL sets. Up to two fetched
                                                records wait outside the ring, so a stalled port holds 64 to
                                                66 records before a record is discarded
counter read while it counts                    the value at the clk_cfg edge that takes the read
ARM written at the edge that takes the start-   as for any setting, the frame starts with the value before the
of-frame beat of the frame that it names        write: it is not forced, ARM stays set, and that FRAME is met
                                                again after the frame number wraps
KEY_AT rewritten while armed                    the new value replaces the old for every later start; a frame
                                                whose start was taken before the write stays forced, and a
                                                write with WSTRB bit 0, 1 or 3 cancels its self-clear, so ARM
                                                holds what was written
start-of-frame beats in adjacent cycles         each start is matched against KEY_AT as it stood at the edge
                                                that took its own beat; when a write lands at the first beat's
                                                edge both can be forced, and each clears ARM by the rule above
forced frame that is flagged (cut short, bad,   a key frame with ERROR and FORCED set; ARM clears
overrun) or rejected
forced frame whose record is discarded (record  no key frame is made and ARM has cleared; FULL tells the host
store or frame queue full)
forced frame in the key window of an interval   a key frame; the key interval restarts from it, so the interval
key frame                                       key frame that was due falls away
forced frame on a confirmed cut                 a key frame with CUT and FORCED set, not an I frame
forced frame on a flash                         a key frame with FLASH and FORCED set; a key frame that was due
                                                there is served by it
forced frame one frame after a key frame        a key frame too: each is a group of one, and the interval
                                                restarts again
core reset alone while armed                    ARM and FRAME stay, and records of frames started before the
                                                reset, a forced one included, are lost; a forced start clears
                                                ARM when rst_core_n is high at the edge that took its beat and
                                                at the three clk_core edges after it; a reset that begins
                                                earlier drops the start and leaves ARM set
register reset alone while armed                ARM and FRAME clear; a start whose beat was taken at or before
                                                the reset's first edge keeps its copy and can still be forced,
                                                and no later start is
frame number wraps                              FRAME is compared on 16 bits: the frame 65,536 frames after the
                                                one named matches again while ARM is set
ARM's self-clear at the edge of a host write    a write with WSTRB bit 0, 1 or 3 wins: ARM takes bit 31 as
of KEY_AT                                       written (the old bit where byte 3 is not written) and the clear
                                                is dropped; a write with none of them lets the clear act
==============================================  ===============================================================

=================
Integration notes
=================

These notes are for the owner of the transcoder's top level, who places ``scd`` as a hard macro. Figures come from
the runs named in runs/README.rst.

Views
=====

``make views`` writes the hand-off set into build/flow/views:

===============  ==============================================================================
file             contents
===============  ==============================================================================
scd.gds          the merged layout, standard cells kept as instances
scd.lef          the abstract: outline, pins, obstructions on M1 to M7, supply pins on M9
scd_slow.lib     timing model at SS (0.63 V, 100 C), written in a session with that corner alone
scd_fast.lib     timing model at FF, written in a session of its own
scd.v            the final netlist, with scan
scd_slow.spef,   parasitics of the final layout at each corner
scd_fast.spef
scd.sdc          the functional constraints as the block was closed
===============  ==============================================================================

The timing models are written from constraints without the driving cell of the clock ports, so that the driver is
not counted twice when the top adds its own.

Clocks and resets
=================

- clk_core is the 1.188 GHz pixel clock. clk_cfg must be clk_core divided by two outside the block, with rising
  edges aligned at the block's pins. Every crossing between the two is a synchronous path timed in the block, so
  the top must deliver both clocks with the same insertion delay at the pins (within the skew the top's own
  budget allows). The block balances clk_cfg's tree to clk_core's inside.
- rst_core_n and rst_cfg_n are synchronous and active low, each driven from a register on its own clock. Either
  may be asserted alone; the interface specification says what each does.
- In scan shift both clocks run at 100 MHz and scan_en is 1. Chains 0 to 6 are on clk_core, chain 7 on clk_cfg;
  scan_in[i] feeds chain i and scan_out[i] ends it. ASAP7 scan flip-flops have only an inverted output, so a chain
  may invert its data; the scan shift check reports each chain's length and polarity.

Port timing
===========

Budgets are counted from the mean clock arrival at the block's registers, so the top's budgets and the block's
clock insertion delay add. The block was closed with these external delays:

=======================  ==========  ===========================================================
ports                    clock       external delay
=======================  ==========  ===========================================================
s_axis_pix_*             clk_core    337 ps input
m_axis_rec_*             clk_core    463 ps output, 463 ps on TREADY
s_axil_*                 clk_cfg     842 ps each way
rst_core_n, rst_cfg_n    own clock   337 ps and 842 ps
scan_*                   own clock   30% of the 10 ns shift period each way
=======================  ==========  ===========================================================

m_axis_rec_tready drives the load enable of the record output register directly. A registered TREADY at the top
would repeat or drop records.

Placement and pins
==================

Pixel pins are on the west edge, record pins on the east edge, AXI4-Lite on the north edge, and clocks, resets
and scan on the south edge. The encoders sit across the die from the pixel source, which is why the records leave
from the east edge with the larger output budget.

Power
=====

The supply pins are the vertical M9 straps. The static drop limit of 3% per rail is the whole chip's: the block's
own drop, fed at its M9 pins, adds to the drop of the top's grid down to those pins. At SS the block draws an
estimated 54.8 mW on the workload, 45.0 mW of it in the memories, and its own drop is 1.89% (11.9 mV) with ideal
supplies at its pins (run S3). The top therefore keeps its own grid within the remaining 1.1%.

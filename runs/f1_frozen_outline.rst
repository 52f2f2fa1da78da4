==============================================================
F1: frozen outline and the floorplan check on the final layout
==============================================================

The outline and the pin places became fixed figures: the die of 195.048 x 172.800 um and the core inside a
2.16 um margin stand in the flow's settings, and the 277 pin places in a table written once from the pin stage of
R2 (``make record-pins``). The floorplan stage still derives the core from the netlist, prints both and stops when
the netlist no longer fits the frozen core at 56% utilization and an aspect ratio of at most 1.5::

    derived core 190.728 x 168.480 um, 32131 um2 needed at 56%; frozen core 190.728 x 168.480 um, 32134 um2, utilization 56.0%

The flow was then run again from synthesis in a build folder of its own. Every stage's DEF, from the floorplan to
the final one, and the GDS are byte for byte those of R2, so the sign-off of R2 (runs S3 and S4) holds for this
layout.

Bad input for the outline
=========================

``make check-outline-bad`` adds 1,500 unconnected BUFx4 cells (about 2.5% more standard-cell area) to the
synthesized netlist. The floorplan stage stops::

    the netlist no longer fits the frozen outline: at 56% utilization and aspect at most 1.5 it needs a core of
    192.348 x 168.480 um (32404 um2), the frozen core is 190.728 x 168.480 um (32134 um2)

Floorplan check on the final layout
===================================

The check first ran on the final DEF and failed in two ways. The router drops the memories' keep-outs, and the
database writer leaves soft blockages out of a DEF once nets have wires, so all eight keep-outs were missing. The
routing-layer test also stopped on an OpenROAD method that wire objects lack. Three changes followed:

- The final stage puts each memory's keep-out back as the macro stage made it (the depth now comes from one
  procedure that both stages use).
- The check reads the stage's database, which keeps the keep-outs, and takes the wiring from the stage's DEF: each
  routed wire names its layer and each via its name, so a via from an M1 pin up to M2 is not counted as M1 wiring.
- On a routed layout, utilization counts the clock trees and repairs in place and leaves out fillers; on a placed
  one it still adds their allowances. The check also holds the die and the core to the frozen figures.

On the final layout::

    outline      pass  die 195.048 x 172.800 um, core from 2.160 2.160 to 192.888 170.640 um
    utilization  pass  56.1% with the clock trees and repairs in place, target 56% +- 1.5
    keep-out     pass  u_thumb_0.u_macro east edge 2.32 um deep (2.31 needed), 25% filled
    layers       pass  signal wires on M2 M3 M4 M5 M6 M7, vias up to M7
    FLOORPLAN CHECK PASS

``make check-floorplan-routed-bad`` removes thumbnail 0's keep-out from the final database, and then moves one
signal wire of the final DEF from M7 to M8. Each fails on its own item alone::

    keep-out     FAIL  u_thumb_0.u_macro has no keep-out along its east pin edge
    layers       FAIL  signal wires on M2 M3 M4 M5 M6 M7 M8, vias up to M7: 1 wires on M8 outside M2 to M7

``make signoff`` now runs the check on the final layout with both bad inputs, and the outline's bad input; CI keeps
the check on the scan-stitched design and runs the outline's bad input too.

Two smaller faults of the make rules came to light on the way. A new sign-off run rewrote its parasitics with a new
date line, and the ECO stage, which hashes them, ran again with the final stage behind it. The hash now leaves out
that line. The ECO stage's copy of its input kept the input's date, so it ran again at every make; it now takes
the current time.

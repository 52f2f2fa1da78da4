=====================================================
E1: the splice-point change as an ECO on release 1.0
=====================================================

Release 1.1 adds KEY_AT and the forced key frame. The RTL and bench changes are the patches in eco/, applied by
``make splice-src`` to a copy of the release 1.0 sources under build/splice/src; rtl/, tb/, models/ and
constraints/ keep the 1.0 text, and the 1.0 flow and its database are untouched. ``make splice`` then runs these
steps, each a stage of its own with a content stamp:

===================  ========================================================================================
step                 what it does
===================  ========================================================================================
synthesis            the patched RTL with the script and settings of release 1.0
scan links           the scan chains of the 1.0 final database, one line a flop: its master and what feeds SI
target netlist       the patched netlist with every 1.0 flop swapped to its 1.0 master and linked as in 1.0;
                     new flops swapped to their scan twin and left unlinked
estimate             the netlist change on a scratch copy of the 1.0 database, nothing placed
ECO                  the change on the 1.0 final database, stitching, placement, routing, repair and fill
final, GDS           the final stage and the GDS merge of release 1.0, unchanged
===================  ========================================================================================

Estimate
========

Before any placement, the netlist change gives (build/splice/estimate.txt)::

    cells to add: 391 (83 flops, 308 gates), 63.8 um2
    cells to remove: 69 (gates that die once the new cones drive the registers)
    nets with other pins: 864

The 83 flops are the ones the review counted (row 31 of the design review): KEY_AT and its write count in the
register file (18), the three copies in frame control (54), the forced marks of the open frame, the analysed frame
and the four queue entries, the taken count and the two stretch flops (9), and the classifier's two marks. The
record field flop of bit 23 already existed in 1.0 as a constant and now carries FORCED.

The router's netlist change compared the two netlists signal by signal::

    Of 46795 inputs of registers, blocks and output ports 345 get another signal. 209 gates of the new netlist
    come, 3 signals are mended by a few gates, 93 inputs of gates move. The solver proved 3176 nets equal and
    gave up on 0.

ECO
===

The stage starts from build/flow/final.odb and writes into build/splice. In order:

- The netlist change (above). New flops land on the nearest leaves of the clock trees and of the scan-enable tree.
- Input ports: the patched netlist names the port where 1.0 has a buffer behind each input, so nine new loads on
  s_axil_araddr[4:7] and others were moved behind their port buffers. The first ECO run without this step failed
  sign-off's port_buffers item on four ports.
- Scan: each new flop is stitched behind the nearest 1.0 flop of its clock. 18 joined chain 7 (clk_cfg), 17 chain
  5 and 48 chain 6. The ten hold buffers of the ten links that were broken lost their loads and were removed.
- Placement and routing: the 45,038 cells of release 1.0 are locked, the new cells are placed in the free rows
  next to their loads, and only changed nets are routed. A first run without the lock moved 47 cells of 1.0 to
  make room, which the frozen placement check lists; with it none moved.
- Repair on the router's extraction: setup was -124.0 ps after placement, on paths from rst_core_n through the
  new match into the queue's forced marks. Repair resized 11 new cells, met setup and inserted 183 hold buffers.
- Fill and checks: 0 router violations, 0 wiring faults, every row filled.

==================================  =============  =============
figure                              release 1.0    release 1.1
==================================  =============  =============
placed cells                        45,117         45,612
scan flops                          11,221         11,304
cells added / removed               -              574 / 79
cells resized / moved               -              0 / 0
utilization                         56.1%          56.3%
SLVT share (own check)              6.05%          5.98%
setup at SS, the flow's timer       +36.5 ps       +10.9 ps
hold at FF, the flow's timer        +8.3 ps        +8.3 ps
clk_core insertion at SS, mean      304.8 ps       305.0 ps
clk_cfg insertion at SS, mean       311.0 ps       312.2 ps
==================================  =============  =============

``make splice-report`` compares the final DEFs of both releases::

    cells: 574 added, 79 removed, 0 resized, 0 moved, of 45125 in release 1.0
    nets: 1331 rerouted (548 new, 783 with other wiring), 43 gone, of 47887 in release 1.0

The sign-off's frozen check counts 1,369 nets rerouted (run S8); it counts a net as rerouted by its own rule, and
the 43 nets that are gone are among the difference.

The 79 removed cells are the 69 that died with the old logic (67 of them in the register file's read
multiplexer, which KEY_AT widens), the ten link buffers, and five inverters that drove nothing in 1.0 already,
which the netlist change sweeps with the rest. Each is named with its reason in eco/frozen.toml (``make
record-splice-frozen``). The new worst setup path starts at rst_core_n, whose input budget is 337 ps, and runs
through the start match into a forced mark of the frame queue. The change sits in the north-east, where the
register file and frame control are (runs/scd_splice_eco.png, ``make splice-picture``).

The LEF of release 1.1 is byte for byte that of 1.0. The timing models and the constraints differ: the models'
arcs follow the new paths, and the written constraints name another register as the reference of the port
budgets, the one whose clock arrival is nearest the mean.

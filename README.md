# Salamander-SCD

Salamander-SCD is the scene-cut and fade detector with GOP restructurer of a multi-output live transcoder. It takes
one 4Kp120 or 8Kp30 luma stream on AXI4-Stream, builds a 120 x 68 thumbnail and 4 x 4 region histograms as each
frame arrives, searches every 8 x 8 block of the thumbnail against the weighted previous thumbnail and the one
before it during vertical blanking, marks cuts, flashes and fades, and emits one 128-bit frame-type record per
frame in coding order, so that all renditions place their key frames alike. It is one flat ASAP7 block, `scd`,
at 1.188 GHz, with eight SRAM macros and 64 SAD lanes, configured over AXI4-Lite.

![Floorplan of the final layout](runs/scd_layout.png)

The picture (`make layout-picture`) shows the final layout of run F1, byte for byte that of R2. The three thumbnail
memories stand in the middle: u_thumb_0 and u_thumb_1 stacked against the west region, u_thumb_2 across the search
channel from them. The histogram register files and the column-sum memory form the west column under the pixel
pins, and the record store sits in the south-east corner under the record pins. Cells are coloured by unit:
pixel input, downscaler and histograms in the west, the search engine in and around the channel, classifier, GOP
restructurer, frame control and register file in the east. Registers take their unit from their names, other logic
from its neighbours in the netlist. Pixels enter on the west edge, records leave on the east edge, AXI4-Lite is on
the north edge, and clocks, resets and scan are on the south edge.

Release 1.0 is the design signed off by runs S6 and S7: `make signoff` from a clean checkout of commit ef61bde
(S6) and `signoff run --release` on that build (S7) both ended in SIGNOFF PASS. The release notes (`doc/release_notes.rst`) list the hand-off
set and the known limitations.

## Targets and results

Figures from run S6, the clean checkout of the release, unless another run is named (S7 gave the same); `runs/README.rst` describes each run.

| target | specification | result | run |
|---|---|---|---|
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | slack +36.5 ps | S6 |
| hold at FF and SS | 8 ps uncertainty | slack +7.3 ps at FF, +19.9 ps at SS | S6 |
| clk_cfg | 1683.4 ps, 50 ps uncertainty, related to clk_core | met in the same analysis; shift mode met at 10 ns | S6 |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; worst port setup +55.3 ps, port hold +9.6 ps | S6, margins S5 |
| die area | at most 33,710 um2 | 33,704 um2 (195.048 x 172.800 um) | S6 |
| utilization | 56% | 56.1% | S6 |
| aspect ratio | at most 1.5 | 1.13, core 190.7 x 168.5 um | S6 |
| SLVT share | at most 28% of cells | 6.05% routed, 4.34% synthesized | own check, S6 |
| cells | about 50,000 placed (estimate) | 45,117 placed with LANES = 64 | S6 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7, 0 router violations | S6, floorplan check |
| DRC and LVS | no class of error beyond a stock block's | pass | S6 |
| static IR drop | 3% per rail | 1.89% (11.9 mV), estimate | S6 |
| power at SS | no target; the drop limit counts it | 54.8 mW on the workload, estimate | S6 |
| analysis cycles | at most 396,000 | 296,101 | bench workload, S6 |
| pixels per cycle | 1 | 1.000 | bench workload, S6 |
| candidates per cycle | at least 0.95 | 1.000 | bench workload, S6 |
| scaled search cycles | at most 396,000 at 120 x 68 | 296,101 | own check, S6 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.6%; 30 of 30 and 18 of 20, the other two proved equal | S6, M2 |

Power and drop rest on the memories' typical-only Liberty plus the specification's fixed macro figures, which the
sign-off command adds together, so they are estimates above the specification's basis (see Open).

## Closed and open

Closed in release 1.0:

- Sign-off: every check of the sign-off command passes in both modes (func and shift) at SS, TT and FF, with
  antenna not applicable on this kit, and the committed views equal the rebuilt ones. Nothing is pending.
- The project's own checks pass and each fails on its bad input in `tests/cases/`: SLVT share, scaled search
  cycles, four-state reset, scan shift through all eight chains, the floorplan check on the final layout (and on
  the scan-stitched design in CI), the frozen outline, the abstract, the GDS, the timing models, the constraint
  views, the margins of each path class, the clock report and the survivor proofs.
- The outline and pin places are frozen at the figures of RTL freeze; the floorplan stops on a netlist that no
  longer fits them.
- The two control mutants that survive the bench (the window loader's blk_y reset value and the weight unit's
  sum_q) are proved equal to the RTL by k-induction (`make prove-survivors`, run M2). Sign-off's own mutant check
  did not decide them and still counts them as survivors, within its bars.

Open:

- Power and static drop count the memories twice over: their typical Liberty at the workload's activity (36.2 mW)
  and the specification's fixed figures (8.8 mW). At the specification's figures alone the block would draw about
  18.6 mW. The figures are estimates (runs S2, S5).
- The kit has no layout for the memories, so the GDS holds them as black boxes that the top must fill.
- Sign-off's DRC runs on a seeded sample of windows (72 of 360), and its equivalence check leaves 52 of 35,222
  compare points, the window loader's weight products, to random simulation (run S6).
- Only LANES = 64 is implemented; other values stop elaboration.

## Hand-off views

`make views` writes GDS, abstract (LEF), Liberty at SS and FF, the final netlist, SPEF and the constraints of
both modes into `build/flow/views`. The abstract, the models and the constraints are committed in `views/` and
compared with every rebuild. `doc/integration.rst` gives the top level's owner the pin table, clocks, budgets,
keep-out, power and scan.

## Building

The flow needs the installed sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
OpenROAD, OpenSTA, KLayout and Verilator, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off on the placed DEF, the floorplan check with its failing case, and the frozen outline's failing case |
| `make bench` | the twelve bench runs on the RTL |
| `make place`, `make route`, `make final` | the flow through detailed placement, routing, and GDS |
| `make views` | hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | the whole flow from a clean checkout, the views, the sign-off command, the project's own checks and the floorplan check on the final layout |
| `make checks` | the project's own checks and their failing cases, after a whole sign-off run |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the memories and the clock-gate cell |
| `tb/` | the reference model and the self-checking bench |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | one Tcl script per layout stage, settings by stage, the frozen pin places, make rules |
| `views/` | the committed abstract, timing models and constraints |
| `tools/` | everything that names a tool: synthesis script, tool commands, versions |
| `checks/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail on |
| `formal/` | the proofs about the surviving mutants |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification, design review, integration notes, release notes |
| `runs/` | the runs table, run records, report excerpts and the layout picture |

## Notes

- The locked limits plan 100,000 cells where the requirements plan about 50,000 (an estimate). The design has
  45,117 placed cells with LANES = 64 (run S1), so the size bar that follows from the plan binds nothing. This
  stood as a row of the project's own in the pending list until release 1.0 and names no open item.

# Salamander-SCD

Salamander-SCD is the scene-cut and fade detector with GOP restructurer of a multi-output live transcoder. It takes
one 4Kp120 or 8Kp30 luma stream on AXI4-Stream, builds a 120 x 68 thumbnail and 4 x 4 region histograms as each
frame arrives, searches every 8 x 8 block of the thumbnail against the weighted previous thumbnail and the one
before it during vertical blanking, marks cuts, flashes and fades, and emits one 128-bit frame-type record per
frame in coding order, so that all renditions place their key frames alike. From release 1.1 the host can also
name a splice point, a frame that must be a key frame. It is one flat ASAP7 block, `scd`, at 1.188 GHz, with eight
SRAM macros and 64 SAD lanes, configured over AXI4-Lite.

![Floorplan of the final layout](runs/scd_layout.png)

The picture (`make layout-picture`) shows the final layout of run F1, byte for byte that of R2. The three thumbnail
memories stand in the middle: u_thumb_0 and u_thumb_1 stacked against the west region, u_thumb_2 across the search
channel from them. The histogram register files and the column-sum memory form the west column under the pixel
pins, and the record store sits in the south-east corner under the record pins. Cells are coloured by unit:
pixel input, downscaler and histograms in the west, the search engine in and around the channel, classifier, GOP
restructurer, frame control and register file in the east. Registers take their unit from their names, other logic
from its neighbours in the netlist. Pixels enter on the west edge, records leave on the east edge, AXI4-Lite is on
the north edge, and clocks, resets and scan are on the south edge.

Release 1.1 is the current hand-off. It adds the KEY_AT register and the FORCED bit, and was laid into the routed
database of release 1.0 by one ECO stage (run E1), so outline, pins and abstract are unchanged; the change sits in
the north-east corner, in the register file and frame control (`runs/scd_splice_eco.png`). Run S9, `make signoff`
from a clean checkout of commit 6cf7823, signed off both releases (SIGNOFF PASS on `scd` and on `scd_splice`,
and the project's own checks on both layouts), and run S10, `signoff run signoff/scd_splice.toml --release`, ended
in SIGNOFF PASS. Release 1.0 (commit ef61bde, runs S6 and S7) still builds from this checkout and is signed off
again by every `make signoff`. The release notes (`doc/release_notes.rst`) list the hand-off set and the known
limitations of each release.

## Targets and results

Release 1.1 figures are from run S9, the clean checkout of commit 6cf7823, where a row names no other run; those
of release 1.0 are from run S6 (commit ef61bde). `runs/README.rst` describes each run.

| target | specification | release 1.1 | release 1.0 |
|---|---|---|---|
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | slack +12.3 ps | slack +36.5 ps |
| hold at FF and SS | 8 ps uncertainty | slack +8.1 ps at FF, +24.5 ps at SS | slack +7.3 ps at FF, +19.9 ps at SS |
| clk_cfg | 1683.4 ps, 50 ps uncertainty, related to clk_core | met in the same analysis; shift mode met at 10 ns | the same |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; record port setup +81.6 ps, AXI4-Lite hold +8.1 ps (margins on S9) | met; worst port setup +55.3 ps, port hold +9.6 ps (margins S5) |
| die area | at most 33,710 um2 | 33,704 um2, unchanged | 33,704 um2 (195.048 x 172.800 um) |
| utilization | 56% | 56.3% | 56.1% |
| aspect ratio | at most 1.5 | 1.13, unchanged | 1.13, core 190.7 x 168.5 um |
| SLVT share | at most 28% of cells | 5.98% routed, 4.63% synthesized (own check) | 6.05% routed, 4.34% synthesized (own check) |
| cells | about 50,000 placed (estimate) | 45,612 placed | 45,117 placed with LANES = 64 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7, 0 router violations | the same (floorplan check) |
| DRC and LVS | no class of error beyond a stock block's | pass | pass |
| static IR drop | 3% per rail | 1.89% (11.9 mV), estimate | 1.89% (11.9 mV), estimate |
| power at SS | no target; the drop limit counts it | 55.0 mW on the workload, estimate | 54.8 mW, estimate |
| analysis cycles | at most 396,000 | 296,101 (bench workload) | 296,101 |
| pixels per cycle | 1 | 1.000 (bench workload) | 1.000 |
| candidates per cycle | at least 0.95 | 1.000 (bench workload) | 1.000 |
| scaled search cycles | at most 396,000 at 120 x 68 | not run again: the search is unchanged, and the bench's analysis cycles equal those of 1.0 | 296,101 (own check) |
| ECO | a functional change on the 1.0 layout, bounded by goals of its own | 574 cells added, 79 removed, none moved or resized, 1,369 nets rerouted; ports, pins, pin order, outline and placement kept | - |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.8%; 30 of 30 and 18 of 20 (the other two proved equal, M2); 25 of 25 own mutants of the splice logic | 99.9%, 98.6%; 30 of 30 and 18 of 20 |

Power and drop rest on the memories' typical-only Liberty plus the specification's fixed macro figures, which the
sign-off command adds together, so they are estimates above the specification's basis (see Open).

## Closed and open

Closed in release 1.1:

- KEY_AT and FORCED in both specifications, with thirteen new rows of requests that meet; a review of the plan before
  RTL (rows 17 to 31 of the design review), which changed the copy of KEY_AT, the reset of the carried count and
  the counted writes.
- The change as patches in `eco/`: the RTL, the reference model and twelve splice cases, each paired with a run of
  release 1.0 (`make splice-bench`, 24 runs with each case alone).
- One ECO stage on the final 1.0 database (`make splice`, run E1), with an estimate before it, new flops stitched
  into the existing chains and hung on the existing clock trees, the 1.0 cells locked, incremental routing, repair
  and fill.
- Sign-off `scd_splice` (SIGNOFF PASS, runs S8, S9 and S10) with a `[frozen]` table on the 1.0 layout and goals on
  the ECO's figures; the project's own checks on the ECO layout (`make checks-splice`), with 25 mutants of the
  splice logic, all caught.
- Views of release 1.1 in `views/release-1.1`; the LEF equals that of 1.0.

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
- Release 1.1's setup slack is +12.3 ps, against +36.5 ps in 1.0: the new worst path runs from rst_core_n through
  the start match of frame control into the frame queue (run S8).
- The bench cannot tell whether a forced frame that is discarded for a full record store wrongly restarts the key
  interval (case splice_full); the splice cases' check that ARM never reads unknown means something only in four
  states (the project's four-state reset check runs on the patched RTL).

## Hand-off views

`make views` writes the hand-off sets of both releases: that of release 1.1 into `build/splice/views` (`make
splice-views` alone) and that of release 1.0 into `build/flow/views`. Each holds GDS, abstract (LEF), Liberty at
SS and FF, the final netlist, SPEF and the constraints of both modes. The abstracts, models and constraints are
committed, those of release 1.1 in `views/release-1.1` and those of release 1.0 in `views/`, and each sign-off
compares them with a rebuild. `doc/integration.rst` gives the top level's owner the pin table, clocks, budgets,
keep-out, power and scan.

## Building

The flow needs the installed sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
OpenROAD, OpenSTA, KLayout and Verilator, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the lock, design and bench of release 1.1, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off on the placed DEF, the floorplan check with its failing case, and the frozen outline's failing case |
| `make bench` | the twelve bench runs on the RTL |
| `make place`, `make route`, `make final` | the flow through detailed placement, routing, and GDS |
| `make views` | hand-off views of both releases: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | both releases from a clean checkout: for each the flow or the ECO, the views, the sign-off command, and the project's own checks and floorplan check on its final layout |
| `make checks` | the project's own checks and their failing cases on release 1.0, after a whole sign-off run |
| `make splice-src`, `make splice-bench` | the patched sources of release 1.1, and its bench |
| `make splice-estimate`, `make splice`, `make splice-views` | the change counted before placement, the ECO on the 1.0 database to GDS, and the views of release 1.1 |
| `make splice-report`, `make splice-picture` | what the ECO changed, counted and drawn |
| `make checks-splice` | the project's own checks on release 1.1's layout and sign-off run, with the mutants of the splice logic |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the memories and the clock-gate cell |
| `tb/` | the reference model and the self-checking bench |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | one Tcl script per layout stage, settings by stage, the frozen pin places, make rules |
| `views/` | the committed abstract, timing models and constraints of release 1.0, and of release 1.1 in `views/release-1.1` |
| `eco/` | release 1.1: the patches of RTL and bench, its design description, and the cells that its ECO removed |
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

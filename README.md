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

Release 1.3 is the current hand-off. It is release 1.2 with the first metal-only fix: the core reset leaves the
start match of frame control, which carried the worst setup path of releases 1.1 and 1.2, and two of the 1.2
spares take over its job (`runs/scd_meco.png`). Every cell and filler of release 1.2 stays where it was, and the
GDS differs from 1.2's on V1, M2, V2, M3, V3 and M4 only (run E3). Run S16 signed it off (`scd_meco`, SIGNOFF
PASS). It was built from commit 56fa149: run S19 signed off all four releases from a clean checkout of it
with `make signoff`, and run S20 passed sign-off's release bars for 1.3 on a second clean checkout. Releases 1.2 (commit d6eec14, runs S13 and S14), 1.1 (commit 6cf7823, runs S9 and S10) and
1.0 (commit ef61bde, runs S6 and S7) still build from this checkout and are signed off again by every `make
signoff`. The release notes (`doc/release_notes.rst`) list the hand-off set and the known limitations of each
release.

## Targets and results

Release 1.3 figures are from run S16, the recorded sign-off of the E3 layout, where a row names no other run (S19
and S20 gave the same); those
of release 1.2 are from run S13 (commit d6eec14), those of release 1.1 from run S9 (commit 6cf7823) and those of
release 1.0 from run S6 (commit ef61bde).
`runs/README.rst` describes each run.

| target | specification | release 1.3 | release 1.2 | release 1.1 | release 1.0 |
|---|---|---|---|---|---|
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | slack +36.5 ps, release 1.0's worst path | slack +11.7 ps | slack +12.3 ps | slack +36.5 ps |
| hold at FF and SS | 8 ps uncertainty | slack +8.1 ps at FF, +24.5 ps at SS | slack +8.1 ps at FF, +24.5 ps at SS | the same | slack +7.3 ps at FF, +19.9 ps at SS |
| clk_cfg | 1683.4 ps, 50 ps uncertainty, related to clk_core | the same | met in the same analysis; shift mode met at 10 ns | the same | the same |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; record port setup +82.5 ps, AXI4-Lite hold +8.1 ps (margins on S16) | met; record port setup +81.0 ps, AXI4-Lite hold +8.1 ps (margins on S13) | met; record port setup +81.6 ps, AXI4-Lite hold +8.1 ps (margins on S9) | met; worst port setup +55.3 ps, port hold +9.6 ps (margins S5) |
| die area | at most 33,710 um2 | 33,704 um2, unchanged | 33,704 um2, unchanged | 33,704 um2, unchanged | 33,704 um2 (195.048 x 172.800 um) |
| utilization | 56% | 56.7%, unchanged | 56.7% | 56.3% | 56.1% |
| aspect ratio | at most 1.5 | 1.13, unchanged | 1.13, unchanged | 1.13, unchanged | 1.13, core 190.7 x 168.5 um |
| SLVT share | at most 28% of cells | 5.87% routed (own check, E3) | 5.87% routed, 4.63% synthesized (own check) | 5.98% routed, 4.63% synthesized (own check) | 6.05% routed, 4.34% synthesized (own check) |
| cells | about 50,000 placed (estimate) | 46,492 placed, unchanged | 46,492 placed, 880 of them spares and ties | 45,612 placed | 45,117 placed with LANES = 64 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations | the same (floorplan check) |
| DRC and LVS | no class of error beyond a stock block's | pass | pass | pass | pass |
| static IR drop | 3% per rail | 1.89% (11.9 mV), estimate | 1.89% (11.9 mV), estimate | 1.89% (11.9 mV), estimate | 1.89% (11.9 mV), estimate |
| power at SS | no target; the drop limit counts it | 55.0 mW, estimate; leakage 1.334 mW | 55.0 mW on the workload, estimate; leakage 1.334 mW | 55.0 mW, estimate; leakage 1.325 mW | 54.8 mW, estimate |
| analysis cycles | at most 396,000 | 296,101 (bench workload) | 296,101 (bench workload) | 296,101 | 296,101 |
| pixels per cycle | 1 | 1.000 (bench workload) | 1.000 (bench workload) | 1.000 | 1.000 |
| candidates per cycle | at least 0.95 | 1.000 (bench workload) | 1.000 (bench workload) | 1.000 | 1.000 |
| scaled search cycles | at most 396,000 at 120 x 68 | not run again | not run again: the search is unchanged | not run again | 296,101 (own check) |
| ECO | bounded by goals of its own | none added, removed, moved or resized; 9 nets rerouted; ports, pins, pin order, outline, placement, base layers and clock tree kept, M5 to M9 and V4 to V8 untouched | 880 spares and ties added; none removed, moved or resized; 143 nets rerouted; ports, pins, pin order, outline, placement, logic and clock tree kept | 574 cells added, 79 removed, none moved or resized, 1,369 nets rerouted | - |
| spares | about 1% to 2% of placed cells, utilization up by at most 1.5 points | 2 used (spare_c09_ao22_0, spare_c09_inv_0), 768 free | 55 groups, 1.93% of placed cells, utilization +0.35 points (run E2) | - | - |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.8%; 30 of 30 and 18 of 20; 17 of 17 own mutants of the fix | 99.9%, 98.8%; 30 of 30 and 18 of 20; 26 of 26 own mutants of the splice logic | 99.9%, 98.8%; 30 of 30 and 18 of 20 (the other two proved equal, M2); 25 of 25 own mutants | 99.9%, 98.6%; 30 of 30 and 18 of 20 |

Power and drop rest on the memories' typical-only Liberty plus the specification's fixed macro figures, which the
sign-off command adds together, so they are estimates above the specification's basis (see Open).

## Closed and open

Closed in release 1.3:

- The fix as RTL in a patch of its own (`eco/meco/rtl.patch`), after release 1.1's; no output sees it, so the
  reference model is unchanged, and the specification says why (Floorplan, First metal-only change).
- A review broke the edit first (rows 39 to 41 of the design review). It found no fault in the edit; it found that
  row 32's failing case cannot occur, so the capture's gating serves the netlist's equivalence and no output.
- Bench: four cases of the fix, each run on release 1.1's RTL and on the fixed RTL against verdicts written down
  before the first run (`make meco-bench`, 56 as expected), and 17 mutants of the fixed logic, all caught.
- One stage on the final 1.2 database (`make meco`, run E3), with an estimate before it and a report after it: no
  cell added, removed, moved or resized, 9 nets changed, 6 layers of the GDS changed, all within the plan's M1 to
  M4 and V1 to V3. No timing exception stands in for the fix.
- Sign-off `scd_meco` (SIGNOFF PASS, run S16) with a `[frozen]` table on the 1.2 layout that keeps ports, pins, pin
  order, outline, placement, base layers and clock tree and holds M5 to M9 and V4 to V8, and goals of zero cells
  changed and at most 9 nets. The worst setup path no longer starts at rst_core_n.
- The project's own checks on the 1.3 layout (`make checks-meco`), with new ones: the edited netlist proved equal
  to the fixed RTL's synthesis register by register, failing on each partial edit of rows 32 and 33; what the fix
  changes (only the four forced marks' data); the GDS layer by layer against 1.2's; and the used spares read from
  their table. The scan checks' spare-flop exception has its bad input.
- Views of release 1.3 in `views/release-1.3`; the LEF equals that of 1.0, 1.1 and 1.2.
- From a clean checkout, `make signoff` signed off all four releases with the project's own checks on each layout
  (run S19), and `signoff run signoff/scd_meco.toml --release` passed (run S20).

Closed in release 1.2:

- The spare-cell plan in the specification (Floorplan, Spare cells): the group's mix from the masters of the 1.1
  change and the 1.0 control logic, a lattice found from the rows, keep-outs and control registers, the tie levels,
  tied spare-flop clocks and their scan exception. A review broke it first (rows 32 to 38 of the design review).
- One stage on the final 1.1 database (`make spares`, run E2), with an estimate before it and a report after it:
  880 cells added, none removed, moved or resized, 143 nets rerouted.
- Sign-off `scd_spares` (SIGNOFF PASS, runs S12, S13 and S14) with a `[frozen]` table on the 1.1 layout that keeps
  ports, pins, pin order, outline, placement, logic and the clock tree, with the spare flops excepted from the last
  two, and goals on the stage's figures. The project's own checks on the 1.2 layout (`make checks-spares`), with two
  new ones: the spare ties against the group table, and the four-state reset of the laid-out netlist.
- The first metal-only fix planned on the spares (Floorplan, First metal-only change): the core reset out of the
  start match, eight cuts and joins with two spares, timed in memory on the 1.2 database (`make spares-fix-plan`).
- The review findings on 1.1: the ECO picture draws all eight memories; the splice_full case now sees whether a
  discarded forced frame restarts the key interval, and release 1.1 passes it.
- Views of release 1.2 in `views/release-1.2`; the LEF equals that of 1.0 and 1.1.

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
- The cut of release 1.3 leaves stubs of net3312, eco_net7955 and eco_net7956 above M4, open at one end (49 pieces),
  so that M5 to M7 keep their masks; the router's checker counts 31 dead ends on them. The join to net831 taps its
  M4 trunk, so M4 and V3 are among the changed layers.
- No output can see the fix, so no bench case fails on a partial edit; the register-by-register proof does.
- The spares lie within 16 um of every register of the register file, the classifier and the GOP restructurer,
  but registers at the east edge of the thumbnail memories, 98 of frame control's among them, lie 20 to 40 um from
  the nearest spare (run E2). A spare flop's clock and scan pins are tied, so a fix
  that uses one also joins it to a clock leaf and, if it is to be tested, to a chain. Inputs of a used spare that
  stay on a tie (B1 and B2 of spare_c09_ao22_0) cannot be tested.
- The splice cases' check that ARM never reads unknown means something only in four states; the project's
  four-state reset check runs on the patched RTL and, for releases 1.2 and 1.3, on the laid-out netlist.
- In a clean build, release 1.0's ECO stage first runs without the parasitics of scd's sign-off, which it reads;
  once that sign-off has written them, the next make runs the ECO stage and every later stage of releases 1.1 to
  1.3 again. The layouts came out byte for byte the same, and the reruns cost about 12 minutes (run S19).

## Hand-off views

`make views` writes the hand-off sets of all four releases: release 1.3 into `build/meco/views` (`make meco-views`
alone), release 1.2 into `build/spares/views`, release 1.1 into `build/splice/views` and release 1.0 into
`build/flow/views`. Each holds GDS, abstract (LEF), Liberty at SS and FF, the final netlist, SPEF and the
constraints of both modes. The abstracts, models and constraints are committed, in `views/release-1.3`,
`views/release-1.2`, `views/release-1.1` and `views/`, and each sign-off compares them with a rebuild.
`doc/integration.rst` gives the top level's owner the pin table, clocks, budgets, keep-out, power, scan, the spare
cells and what each release changed for the top.

## Building

The flow needs the installed sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
OpenROAD, OpenSTA, KLayout and Verilator, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the lock, design and bench of release 1.1, the lock and design of releases 1.2 and 1.3, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off on the placed DEF, the floorplan check with its failing case, and the frozen outline's failing case |
| `make bench` | the twelve bench runs on the RTL |
| `make place`, `make route`, `make final` | the flow through detailed placement, routing, and GDS |
| `make views` | hand-off views of the four releases: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | the four releases from a clean checkout: for each the flow or the ECO stage, the views, the sign-off command, and the project's own checks and floorplan check on its final layout; for release 1.3 also its bench on both RTLs and its mutants |
| `make checks` | the project's own checks and their failing cases on release 1.0, after a whole sign-off run |
| `make splice-src`, `make splice-bench` | the patched sources of release 1.1, and its bench |
| `make splice-estimate`, `make splice`, `make splice-views` | the change counted before placement, the ECO on the 1.0 database to GDS, and the views of release 1.1 |
| `make splice-report`, `make splice-picture` | what the ECO changed, counted and drawn |
| `make checks-splice` | the project's own checks on release 1.1's layout and sign-off run, with the mutants of the splice logic |
| `make spares-mix`, `make spares-estimate`, `make spares`, `make spares-views` | release 1.2: the data behind the group's mix, the groups counted before the stage, the stage on the 1.1 database to GDS, and the views |
| `make spares-report`, `make spares-picture`, `make spares-fix-plan` | what the stage changed, counted and drawn, and the first metal-only fix timed in memory |
| `make checks-spares` | the project's own checks on release 1.2's layout and sign-off run, with the spare ties and the gate-level reset |
| `make meco-src`, `make meco-synth`, `make meco-bench` | release 1.3: the fixed sources, their synthesis, and the fix's bench on release 1.1's RTL and on the fixed RTL |
| `make meco-estimate`, `make meco`, `make meco-views` | the cuts and joins counted before routing, the metal-only change on the 1.2 database to GDS, and the views |
| `make meco-report`, `make meco-picture`, `make meco-timing` | what the change touched, counted and drawn, and the start-match registers' timing on the routed 1.2 and 1.3 databases |
| `make checks-meco` | the project's own checks on release 1.3's layout and sign-off run, with the register-by-register proof, the layer comparison and the used spares |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the memories and the clock-gate cell |
| `tb/` | the reference model and the self-checking bench |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | one Tcl script per layout stage, settings by stage, the frozen pin places, the ECO stages of releases 1.1 to 1.3, the spare group's table and the used spares, make rules |
| `views/` | the committed abstract, timing models and constraints of release 1.0, and of releases 1.1 to 1.3 in `views/release-1.1` to `views/release-1.3` |
| `eco/` | release 1.1: the patches of RTL and bench, its design description, and the cells that its ECO removed; release 1.3 in `eco/meco`: the fix's patches of RTL and bench, its design description and the bench's expected verdicts |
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
- Sign-off's `[frozen]` `layers` names the layers that must stay as they were. `scd_meco` names every layer above
  the plan's, M5 to M9 and V4 to V8, so the plan's own layers, M1 to M4 and V1 to V3, are the only ones that may
  change, and the GDS comparison (`make check-meco-layers`) holds the change to them as well.


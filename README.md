# Salamander-SCD

Salamander-SCD is the scene-cut and fade detector with GOP restructurer of a multi-output live transcoder. It takes
one 4Kp120 or 8Kp30 luma stream on AXI4-Stream, builds a 120 x 68 thumbnail and 4 x 4 region histograms as each
frame arrives, searches every 8 x 8 block of the thumbnail against the weighted previous thumbnail and the one
before it during vertical blanking, marks cuts, flashes and fades, and emits one 128-bit frame-type record per
frame in coding order, so that all renditions place their key frames alike. It is one flat ASAP7 block, `scd`,
at 1.188 GHz, with eight SRAM macros and 64 SAD lanes, configured over AXI4-Lite.

![Routed layout](runs/scd_routed.png)

The block is signed off: `make signoff` from a clean checkout (run S4) ended in SIGNOFF PASS, and the project's
own checks pass (see Status).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | slack +36.5 ps | S3 |
| hold at FF and SS | 8 ps uncertainty | slack +7.3 ps at FF, +19.9 ps at SS | S1 |
| clk_cfg | 1683.4 ps, 50 ps uncertainty, related to clk_core | met in the same analysis; shift mode met at 10 ns | S1 |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met, port skew 15.3 ps | S1 |
| utilization | 56% | 56.1% | S1 |
| aspect ratio | at most 1.5 | 1.13, core 190.7 x 168.5 um | S1 |
| SLVT share | at most 28% of cells | 6.05% routed, 4.34% synthesized | own check on R2 |
| cells | about 50,000 placed (estimate) | 45,117 placed with LANES = 64 | S1 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7, 0 router violations | S1 |
| DRC and LVS | no class of error beyond a stock block's | pass | S1 |
| static IR drop | 3% per rail | 1.89% (11.9 mV), estimate | S2, S3 |
| analysis cycles | at most 396,000 | 296,101 | bench workload |
| pixels per cycle | 1 | 1.000 | bench workload |
| candidates per cycle | at least 0.95 | 1.000 | bench workload |
| scaled search cycles | at most 396,000 at 120 x 68 | 296,101 | own check on the workload |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.6%; 30 of 30 and 18 of 20 | S1 |

Runs are described in `runs/README.rst`, which names the run behind every figure above. Power and drop rest on
the memories' typical-only views and the specification's macro figures, so they are estimates.

## Status

The whole sign-off runs S3 and S4 (S4 from a clean checkout) passed every check in both modes (func and shift) at SS, TT and FF, with antenna not
applicable on this kit. Nothing is pending. The project's own checks (SLVT share, scaled search cycles, four-state reset, scan shift
through all eight chains, and the floorplan check) pass, and each fails on its bad input in `tests/cases/`.

## Building

The flow needs the installed sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
OpenROAD, KLayout and Verilator, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off on the placed DEF, and the floorplan check with its failing case |
| `make bench` | the twelve bench runs on the RTL |
| `make place`, `make route`, `make final` | the flow through detailed placement, routing, and GDS |
| `make views` | hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks |
| `make checks` | the project's own checks (SLVT share, scaled search cycles, four-state reset, scan shift) |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the memories and the clock-gate cell |
| `tb/` | the reference model and the self-checking bench |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | one Tcl script per layout stage, settings by stage, make rules |
| `tools/` | everything that names a tool: synthesis script, tool commands, versions |
| `checks/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail on |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | the runs table, run records, report excerpts and the layout picture |

## Notes

- The locked limits plan 100,000 cells where the requirements plan about 50,000 (an estimate). The design has
  45,117 placed cells with LANES = 64 (run S1), so the size bar that follows from the plan binds nothing. This
  stood as a row of the project's own in the pending list until release 1.0 and names no open item.

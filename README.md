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

Release 3.2 is the current hand-off. It holds `scd` 2.2, signed off as the level `scd_lp`, and `scd_l128` 1.2, which
mend a fault of the stream end that `scd` 2.1 and `scd_l128` 1.1 shared at every LANES: when the record ring had no
room for the last records, or the end brought no record at all, the frames of the open mini-GOP that the ring held
stayed there until another frame started. Now the open mini-GOP closes at every stream end with its last recorded
frame as the P anchor, and every record that the ring holds leaves once TREADY is high (specification, Stream end).
Both blocks keep their die, pins, pin places, memory places and abstracts, byte for byte, and were laid out anew
from synthesis (runs G4 and D5). Run S31 recorded the sign-offs of both blocks with `make signoff`, release 1.3
(`scd_meco`) beside them: SIGNOFF PASS on all three, every own check of `scd_meco`, `scd_l128` and `scd_lp` passing
but the respin's bench and the mends' bench, which failed on an interim form of the new cases and passed once they
were mended (N3). Run S32 then passed sign-off's release bars on both blocks (release true, 30 passed) and
every own check of both on the final commit (`runs/r32_release_3_2.rst`).

Release 3.1 held `scd` 2.1 and `scd_l128` 1.1, which mended two faults of the frame-type path that `scd` 2.0 and
`scd_l128` 1.0 shared: a frame that follows a flash is no longer a flash, so key frames are at most max(K, 1) + 1
frames apart with KEY_INTERVAL unchanged, and after 2^21 clk_core cycles without a pixel beat the stream has ended
(runs G3, D4, S29 and S30). Release 3.1 is commit 9e095fc and still builds from it.

Release 3.0 held `scd` 2.0, the power respin `scd_lp`, and beside it the derivative `scd_l128` 1.0 of release 2.0.
`scd` 2.0 has the function, die, pins, pin places and memory places of release 1.3 and drops into the top in its
place, but every memory's clock runs behind a clock gate of its own that opens only on the cycles in which the
memory is read or written (specification, Power). It was laid out anew from synthesis and signed off as the level
`scd_lp`: run GS1 gave SIGNOFF PASS with 20.36 mW on the sign-off workload at SS, against release 1.3's 55.0 mW,
and the 4Kp120 operating point fell from 52.68 mW (run W1) to 23.93 mW (run W2), 54.6% lower
(`runs/g2_scd_lp.rst`, `runs/w1_power_basis.rst`). Run S26 built the hand-off of then, `scd_meco`, `scd_l128` and
`scd_lp`, from a clean checkout of commit dcbde3e with `make signoff` in 1 h 57 min, exit 0: all three ended in
SIGNOFF PASS, the respin's with sign-off's release bars passed, and the own checks of all three passed
(`runs/s26_handoff_signoff.rst`). Release 3.0 is commit dcbde3e and still builds from it: this checkout builds
`scd` 2.2 under the same targets.

![Final layout of the respin](runs/scd_lp_layout.png)

The final layout of `scd` 2.2 (run G4, `make lp-picture`) keeps release 1.3's floorplan, as `scd` 2.0's did. Its eight memory clock gates
stand beside the clock root on the south edge, each heading its memory's own branch.

Release 2.0 added the derivative `scd_l128` 1.0: the same design with 128 SAD lanes, two candidates a cycle and a
search range of ±24, hardened as a separate block (see Derivative scd_l128). Run DS2 signed it off on layout D3. Run
S23 signed off the five levels of then (`scd`, `scd_splice`, `scd_spares`, `scd_meco` and `scd_l128`) from a clean
checkout of commit dc06d5e in 2 h 30 min, and run S24 passed sign-off's release bars for `scd_l128`
(`runs/s23_release_2_0.rst`). Release 2.0 is commit b04acd0.

Release 1.3 is the first metal-only fix of `scd`: the core reset leaves the start match of frame control, which
carried the worst setup path of releases 1.1 and 1.2, and two of the 1.2 spares take over its job
(`runs/scd_meco.png`). Every cell and filler of release 1.2 stays where it was, and the GDS differs from 1.2's on
V1, M2, V2, M3, V3 and M4 only (run E3). Run S16 signed it off (`scd_meco`, SIGNOFF PASS). It was built from
commit 56fa149: run S19 signed off all four releases from a clean checkout of it with `make signoff`, and run S20
passed sign-off's release bars for 1.3 on a second clean checkout. Releases 1.2 (commit d6eec14, runs S13 and
S14), 1.1 (commit 6cf7823, runs S9 and S10) and 1.0 (commit ef61bde, runs S6 and S7) still build from this
checkout, and `make signoff-all` signs them off again with the hand-off; `make signoff` now signs the hand-off
alone (see Building). The release notes (`doc/release_notes.rst`) list the
hand-off set and the known limitations of each release.

## Targets and results

Release 1.3 figures are from run S16, the recorded sign-off of the E3 layout, where a row names no other run (S19,
S20 and S22 gave the same); those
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

## Release 3.2 (scd 2.2 and scd_l128 1.2)

Both blocks are release 3.1's designs with release 3.2's mend (`r32/rtl.patch`) applied after release 3.1's, laid out
anew from synthesis with their flows of release 3.1 on their frozen dies, pins and memory places (runs G4 and D5).
After the stream end, once the held frame has left, the classifier sends the restructurer one close request, and the
restructurer sets the anchor of the last written slot if the open group holds frames. The mends' bench (`make
r31-bench`, run N3) runs nine new cases and the earlier runs on twelve RTLs, four without either mend, four with
release 3.1's alone and four with both, against verdicts written down before the runs: 528 verdicts as written.
Figures from the recorded sign-offs of run S31, in both modes at SS, TT and FF, where a row names no other run
(`runs/r32_release_3_2.rst`):

| target | specification | scd 2.2 (scd_lp) | scd_l128 1.2 |
|---|---|---|---|
| records at a stream end with a full ring | one record for every frame; the open mini-GOP closes at the end | frames 61 to 64 leave as 64 P, 61 B, 62 B, 63 B without another frame; 380 cycles of drain after TREADY rises (N3) | the same, at 128 and 32 lanes (N3) |
| records at a stream end, TREADY high | within 2^21 + 100 cycles of the last beat | at most 2^21 + 45 measured (N3) | the same (N3) |
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | +32.2 ps, u_search.u_strips.working[1312] to u_search.u_sad.pair_sum[169] | +23.6 ps, u_scd.u_search.u_strips.block[81] to u_scd.u_search.u_sad.pair_sum[52] |
| hold | 8 ps uncertainty | +7.3 ps at FF, +16.0 ps at TT, +26.8 ps at SS | +6.9 ps at FF, +13.6 ps at TT, +18.0 ps at SS |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; record port setup +41.8 ps, AXI4-Lite hold +10.9 ps at FF (margins on S31) | met; record port setup +84.7 ps, AXI4-Lite hold +10.4 ps at FF (margins on S31) |
| shift mode | 10 ns | setup +6.65 ns at SS | setup +6.62 ns at SS |
| clk_cfg skew at the pins | stated for the top | 31.0 ps late or 37.8 ps early at FF | 36.3 ps late or 22.9 ps early at FF |
| memory clock pins (scd) | at or before release 1.3's arrival at SS and FF | every pin earlier (make check-arrivals-lp) | - |
| power on the workload at SS | scd: at most 25.0 mW | 20.33 mW, estimate | 58.51 mW, estimate, no target |
| die area | 33,710 and 38,330 um2 at most | 33,704 um2, die and pins unmoved | 38,323 um2, die and pins unmoved |
| utilization | 56%; fit rule at most 57.5% of the frozen core | 56.7% | 56.6% |
| SLVT share | at most 28% of cells | 5.28% routed, 4.71% synthesized (own check) | 6.44% routed, 5.36% synthesized (own check) |
| cells | about 50,000 and 58,600 placed (estimates) | 46,369 placed, 39,166 synthesized, 3,358 hold buffers | 61,077 placed, 49,349 synthesized |
| spares | within 20 um of every register | farthest register 17.3 um | farthest register 17.0 um |
| routing | signals M1 to M7 | M2 to M7, 0 router violations, 337,441 um | M2 to M7, 0 router violations, 442,221 um |
| DRC and LVS | no class of error beyond a stock block's | pass | pass |
| static IR drop | 3% per rail | 0.62% (3.9 mV), estimate | 1.89% (11.9 mV), estimate |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.36%, 97.83%; 30 of 30 and 16 of 20 | 99.37%, 98.92%; 29 of 30 and 17 of 20 |
| own checks | each with its failing case | 37 of 37 (`make checks-lp`, check-sdc-lp included) | 25 of 25 (`make checks-l128`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, recorded (S31), and with the release bars, release true, 30 passed (S32) | SIGNOFF PASS, 29 passed, recorded (S31), and with the release bars, release true, 30 passed (S32) |

The abstracts of both are byte for byte those of release 3.1 and 3.0 (`views/release-3.2/scd.lef`,
`views/release-3.2/scd_l128/scd_l128.lef`); timing models and constraints are new (`views/release-3.2`). Power and
drop are estimates on the basis of release 3.0. No ECO stage was written for either block, and no script or patch of
an earlier ECO was retired: those of releases 1.1 to 1.3 still build those releases from this checkout.

## Release 3.1 (scd 2.1 and scd_l128 1.1)

Both blocks are release 3.0's designs with release 3.1's mend (`r31/rtl.patch`) applied after their own patches, laid
out anew from synthesis with their flows of release 3.0 on their frozen dies, pins and memory places (runs G3 and
D4). No ECO stage was written for them, and the ECO stages of releases 1.1 to 1.3 still build those releases. The
mend's bench runs seven new cases and the earlier runs on four RTLs without the mend and four with it against
verdicts written down before the runs (`make r31-bench`, run N1: 280 verdicts as written). Figures from the recorded
sign-offs of run S29, in both modes at SS, TT and FF, where a row names no other run (`runs/r31_release_3_1.rst`):

| target | specification | scd 2.1 (scd_lp) | scd_l128 1.1 |
|---|---|---|---|
| key frames under a strobe | Requirement 5: at the interval, never on a flash | at most max(K, 1) + 1 frames apart with K unchanged (specification, Frame types); strobe cases pass (N1) | the same, at 128 and 32 lanes (N1) |
| records at a stream end | one record for every frame | all leave within 2^21 + 100 cycles of the last beat; at most 2^21 + 45 measured (N1) | the same (N1) |
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | +50.3 ps, u_hist.mom_q[0] to u_hist.mom_q[29] | +22.4 ps, u_scd.u_search.u_strips.block[480] to u_scd.u_search.u_sad.pair_sum[278] |
| hold | 8 ps uncertainty | +8.0 ps at FF, +16.6 ps at TT, +27.1 ps at SS | +7.6 ps at FF, +15.7 ps at TT, +26.8 ps at SS |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; record port setup +89.3 ps, AXI4-Lite hold +10.3 ps at FF (margins on S29) | met; record port setup +73.3 ps, AXI4-Lite hold +8.7 ps at FF (margins on S29) |
| shift mode | 10 ns | setup +6.64 ns at SS | setup +6.61 ns at SS |
| clk_cfg skew at the pins | stated for the top | 27.9 ps late or 31.9 ps early at FF | 35.3 ps late or 27.8 ps early at FF |
| memory clock pins (scd) | at or before release 1.3's arrival at SS and FF | 20.7 to 57.9 ps earlier at SS, 2.3 to 24.2 ps at FF (make check-arrivals-lp) | - |
| power on the workload at SS | scd: at most 25.0 mW | 20.38 mW, estimate | 58.41 mW, estimate, no target |
| die area | 33,710 and 38,330 um2 at most | 33,704 um2, die and pins unmoved | 38,323 um2, die and pins unmoved |
| utilization | 56%; fit rule at most 57.5% of the frozen core | 56.6% | 56.1% |
| SLVT share | at most 28% of cells | 6.18% routed, 4.96% synthesized (own check) | 6.83% routed, 5.33% synthesized (own check) |
| cells | about 50,000 and 58,600 placed (estimates) | 46,086 placed, 39,155 synthesized, 3,152 hold buffers | 59,015 placed, 49,944 synthesized, 3,477 hold buffers |
| spares | within 20 um of every register | 60 groups, 840 cells; farthest register 17.4 um | 70 groups, 980 cells; farthest register 16.8 um |
| routing | signals M1 to M7 | M2 to M7, 0 router violations, 328,346 um | M2 to M7, 0 router violations, 428,506 um |
| DRC and LVS | no class of error beyond a stock block's | pass | pass |
| static IR drop | 3% per rail | 0.53% (3.3 mV), estimate | 1.89% (11.9 mV), estimate |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.74%, 98.27%; 30 of 30 and 17 of 20 | 99.75%, 99.38%; 30 of 30 and 17 of 20 |
| own checks | each with its failing case | 35 of 37 (`make checks-lp`; check-sdc-lp and its failing case miss, see Open) | 25 of 25 (`make checks-l128`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, recorded (S29), and with the release bars, release true, 30 passed (S30) | SIGNOFF PASS, 29 passed, recorded (S29), and with the release bars, release true, 30 passed (S30) |

The abstracts of both are byte for byte those of release 3.0 (`views/release-3.0/scd.lef`,
`views/scd_l128/scd_l128.lef`), and the timing models and constraints are new (`views/release-3.1`). Power and drop
are estimates on the basis of release 3.0.

## Respin scd_lp (scd 2.0)

`scd_lp` is release 1.3's RTL with the respin's own patch applied after it (`lp/rtl.patch`, `make lp-src`, which from
`scd` 2.2 applies the mends of releases 3.1 and 3.2 after it, in that order: `r31/rtl.patch`, then `r32/rtl.patch`):
a clock gate in front of each of the eight memories, whose enable is a register loaded with the memory's access of
the next cycle, so the gate is open on exactly the cycles of release 1.3's reads and writes. Release 1.3's twelve
bench runs and the 1.1 and 1.3 cases give the same logs on both RTLs, and two checkers bound into the respin's RTL
assert both directions in every run (`make lp-bench`, 44 of 44). The layout is new, from synthesis, on release 1.3's
frozen die, pins and memory places; its abstract equals release 1.3's LEF but for its comment line.

Figures of `scd` 2.0, from the recorded sign-off GS1 on layout G2 in both modes at SS, TT and FF, where a row names
no other run:

| target | specification | scd 2.0 (scd_lp) | release 1.3 |
|---|---|---|---|
| power on the workload at SS, func | at most 25.0 mW (55% below release 1.3) | 20.36 mW, estimate | 55.0 mW |
| power at the 4Kp120 operating point | at least 45% below release 1.3 | 23.93 mW, 54.6% below (W2 against W1) | 52.68 mW (W1) |
| each memory's power | the figure its access duty gives | within 0.01 mW of it for all eight (runs/g2_scd_lp.rst) | 3.2 mW a clock pin |
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | +43.3 ps, u_search.u_strips.block[9] to u_sad.pair_sum[7] | +36.5 ps |
| hold | 8 ps uncertainty | +7.8 ps at FF, +14.0 ps at TT, +21.4 ps at SS | +8.1, +15.2, +24.5 ps |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; port skew 13.6 ps at SS | met |
| shift mode | 10 ns | setup +6.67 ns at SS | +6.50 ns |
| memory clock pins | at or before release 1.3's arrival at SS and FF | 28.7 to 66.9 ps earlier at SS, 12.0 to 27.5 ps at FF (make check-arrivals-lp) | - |
| clock gating check | timed from the root | 8 gates, setup at least +316.6 ps at SS, hold at least +175.6 ps at FF | - |
| hold buffers | at most 4,550 (plan) | 2,488 | 4,133 |
| die area | at most 33,710 um2 | 33,704 um2, die and pins unmoved | 33,704 um2 |
| utilization | within 1.5 points of 56% | 56.3% (fit rule 56.6% at the floorplan) | 56.7% |
| SLVT share | at most 28% of cells | 5.68% routed, 4.57% synthesized (own check) | 5.87% |
| cells | about 50,000 placed (estimate) | 45,067 placed, 38,718 synthesized | 46,492 |
| spares | within 20 um of every register | 57 groups, 912 cells; farthest register 17.1 um | 20 to 40 um for some |
| routing layers | signals M1 to M7 | M2 to M7, 0 router violations, 329,548 um | the same |
| DRC and LVS | no class of error beyond a stock block's | pass | pass |
| static IR drop | 3% per rail | 0.62% (3.9 mV), estimate | 1.89% |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.87%, 98.58%; 30 of 30 and 17 of 20; 47 of 47 own mutants of the enables | 30 of 30, 18 of 20 |
| own checks | each with its failing case | 37 of 37 (`make checks-lp` on G2 and GS1) | - |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, recorded (GS1); again from clean checkouts with the release bars, release true, 30 passed (S25; S26 with `make signoff` passing) | - |

Power and drop are estimates on the same basis as release 1.3's: the memories' typical-only Liberty plus the
specification's fixed figures (8.8 mW of the 20.36 mW).

## Derivative scd_l128

`scd_l128` is a second hard macro from the same sources, for ladders whose content pans faster than the ±16
thumbnail pixels a frame that `scd` follows: 128 SAD lanes, two candidates a cycle, and a search range of ±24. Its
ports, clocks, modes, memories, register map and records are those of release 1.3; ID reads 0x53434402, and
CANDIDATES counts candidates x 64 / 128. The specification (Derivative scd_l128) gives the search, the loader, edge
replication, the counters, the timing of the hardest units and the floorplan. Its sources are release 1.3's with
the derivative's own patches (`l128/rtl.patch`, `l128/bench.patch`) and, from `scd_l128` 1.1, release 3.1's mend
(`r31/rtl.patch`) applied after them, and from `scd_l128` 1.2 release 3.2's mend (`r32/rtl.patch`) after that
(`make l128-src`). The final layout of run D5 (`scd_l128` 1.2) is drawn in `runs/scd_l128_layout.png`.

RTL freeze of the derivative: commit 0ea05d4, the last change of `l128/rtl.patch` before the idle clamp came out
(commit d9e168a, which changes no output). Die area of its outline: 38,323 um2 (221.778 x 172.800 um; core
217.458 x 168.480 um, aspect 1.29), recorded by `make l128-outline` from the synthesis of that RTL (run D2) and
held by the locked goal of at most 38,330 um2. The outline and the pin places are frozen as those of `scd` are.

Figures of `scd_l128` 1.0, from the recorded sign-off DS2 on layout D3 in both modes at SS, TT and FF, where a row
names no other run (`runs/d3_l128.rst`):

| target | specification | scd_l128 1.0 |
|---|---|---|
| clk_core setup at SS | 841.7 ps, 25 ps uncertainty, 5% OCV | +24.3 ps, u_scd.u_search.u_strips.block[104] -> u_scd.u_search.u_sad.pair_sum[62] |
| hold at FF and SS | 8 ps uncertainty | +6.9 ps at FF, +24.8 ps at SS, +15.7 ps at TT |
| shift mode | 10 ns | setup +6.58 ns at SS, hold as func |
| port budgets | pixels 337 ps in, records 463 ps, AXI4-Lite 842 ps | met; record port setup +96.1 ps, AXI4-Lite hold +8.4 ps (margins on DS2) |
| clk_cfg skew at the pins | stated for the top | 33.0 ps late or 30.2 ps early at FF, 77.3 and 84.2 ps at SS (margins on DS2) |
| cells | about 58,600 placed (estimate) | 49,512 synthesized; 60,538 placed, +3.3% (hold buffers, see `runs/d3_l128.rst`) |
| die area | at most 38,330 um2 | 38,323 um2 |
| utilization | 56% | 56.4% |
| aspect ratio | at most 1.5 | 1.29 |
| pins | the edges and order of scd | equal (make check-pin-order on D3) |
| spares | about 2% of placed cells, within 20 um of every register | 67 groups, 1,072 cells (1.98% at the spare stage); farthest register 16.8 um (D3) |
| SLVT share | at most 28% of cells | 5.79% routed, 5.00% synthesized (own check, D3) |
| routing | signals M1 to M7 | M2 to M7, 0 router violations, 438,616 um |
| DRC and LVS | no class of error beyond a stock block's | pass |
| static IR drop | 3% per rail | 1.89% (11.9 mV), estimate |
| power at SS | no target | 58.4 mW on the workload, estimate; leakage 1.415 mW |
| analysis cycles | at most 396,000 | 332,004 (bench workload) |
| pixels per cycle | 1 | 1.000 |
| candidates per cycle | at least 0.95 | 0.980 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.87%, 99.69%; 30 of 30 and 18 of 20, the other two settled by proofs; 25 of 25 own mutants of the pair logic and row pairs |
| own checks | each with its failing case | 23 of 23 (`make checks-l128` on D3 and DS2) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, recorded (DS2); again from a clean checkout (S23); release bars passed, release true, 30 passed (S24) |

## Closed and open

Closed in release 3.2 (`scd` 2.2 and `scd_l128` 1.2):

- A stream end closes the open mini-GOP with its last recorded frame as the P anchor whatever becomes of the
  records of the end: the held frame's record discarded at a full ring, the only record of the end a discarded
  flagged record, no record at all, beats without TUSER one cycle after the end, and a drained ring with the
  restructurer's clock stopped (specification, Stream end and Mini-GOPs). The cases stream_end_full,
  stream_end_full_held, stream_end_full_open, stream_end_full_flagged, stream_edge_full and stream_end_drained fail
  on the eight RTLs without release 3.2's mend and pass on the four with it; stream_end_wrap, full_discard_join and
  full_flagged_join hold what must not change (N3, 528 verdicts as written).
- The mend as a patch of its own after release 3.1's (`r32/rtl.patch`, `r32/bench.patch`), the reference model
  changed in the same way; the mends' bench now has twelve RTL columns.
- Mutants of the mend: one from each line that it adds (`make r32-mutants`, run N4), with a mutant that changes
  nothing as its failing case (`make r32-mutants-bad`); 8 of 10 caught, see Open.
- Layouts G4 and D5 from synthesis; the derivative holds the nets between its functional ports and their buffers
  from detailed placement on, since setup repair removed the buffer of m_axis_rec_tready in D5's first try, which
  sign-off's port-buffer check failed. The scripted ECO stage had nothing to repair on either.
- Sign-off S31: SIGNOFF PASS on both blocks, recorded in runs/signoff.csv, and on release 1.3, whose layout chain
  rebuilt equal. `make check-sdc-lp` and its failing case pass on G4 (S31, S32), and the pending list holds no
  row; see Open for what the check does not show.
- Views of both in `views/release-3.2`, compared with each rebuild under `[[rebuilt]]`. Integration notes and
  release notes for release 3.2; the design review gains rows 61 to 64.

Closed in release 3.1 (`scd` 2.1 and `scd_l128` 1.1):

- A frame that follows a flash is not a flash, so a picture lit on every other frame no longer postpones the key
  frame: with K unchanged, key frames are at most max(K, 1) + 1 frames apart (specification, Classifier and Frame
  types). The strobe cases strobe_key, strobe_intra and strobe_late fail on the four RTLs without the mend and pass
  on the four with it (N1).
- The stream ends after 2^21 cycles without a beat: an open frame is cut short, the held frame leaves with its marks
  as they stand and closes the open mini-GOP, and every started frame's record leaves within 2^21 + 100 cycles of
  the last beat (specification, Stream end; interface specification, Pixel stream and Record stream). The cases
  stream_end, stream_end_open and stream_edge_end fail without the mend and pass with it; stream_edge_hold, beats
  exactly 2^21 cycles apart, passes on all eight (N1).
- The mend as a patch of its own after the patches of each block (`r31/rtl.patch`, `r31/bench.patch`), the
  reference model changed in the same way; release 1.3's sources with the mend are the reference tree of the
  respin's bench (58 of 58 with the gate assertions) and of the derivative's 64-lane equality, which still holds
  byte for byte (`make l128-equal-64`).
- Mutants of the mend: one from each line that it adds (`make r31-mutants`, run N2), with a mutant that changes
  nothing as its failing case (`make r31-mutants-bad`); 14 of 18 caught, see Open.
- The specification and the interface specification state both rules and close ten places where the outcome was
  left open (record store slots, register reset, the drain and clear window, event and counter latencies, the
  frame queue, the flash threshold copy, the group close with a smaller MAX_B, the ring's emission rate, the abort
  window, and when a plain frame's record moves on). The design review gains rows 58 to 60 from a reading of the
  mend.
- Layouts G3 and D4 from synthesis on the frozen dies, pins and memory places; the derivative takes the respin's fit
  rule (flow/fit_rule.tcl, at most 57.5% of the frozen core), since the mend grows its netlist 16 um2 past the 56%
  derivation of its frozen outline. The last stage of each, the scripted ECO on the extracted routed database, had
  nothing to repair.
- Sign-off S29: SIGNOFF PASS on both, recorded in runs/signoff.csv; release 1.3 passed beside them. From a clean checkout of 9e095fc,
  S30 passed sign-off's release bars on both (release true, 30 passed) with the same figures and final layouts.
  CI (`.ci/run`) passed on 931b119 with this change's documents (C5).
- Views of both in `views/release-3.1`, compared with each rebuild under `[[rebuilt]]`; the abstracts equal release
  3.0's byte for byte. Integration notes and release notes for release 3.1.

Closed in release 3.0 (`scd` 2.0, the respin `scd_lp`):

- Power basis: release 1.3's power by class, unit and memory from the sign-off command's instance report, each
  memory's access duty and each clock gate's open share (`make power-breakdown`), and the operating point from two
  windows of the same workload run in configurations of their own (`make power-point`, 52.68 mW, W1). The
  specification (Power) gives where the scale-2 windows stand for scale 32 and where they do not.
- Area budget from a trial synthesis (`make power-trial`, T1), and a fit rule of the respin's own at 57.5% of the
  frozen core (`make check-outline-lp-bad` stops the floorplan at 57.8%).
- The plan in the specification (Power), broken by a review before it was set and by a second reading of the plan as
  written (rows 49 to 57 of the design review, each with what covers it).
- RTL as a patch after release 1.3's; releases 1.0 to 1.3 and `scd_l128` rebuild byte for byte (their 65 final
  files and scd_l128's from the tree stage on compared equal after the tree script's change).
- Both directions of every gate: asserted in every run of the respin's bench, proved on each unit by k-induction from
  reset (`make lp-prove`, 4 of 4), each with a gate a cycle late and one stuck open that fail (`make lp-bench-bad`,
  `make lp-prove-bad`), and 47 of 47 mutants of the enables caught (`make lp-mutants`). Reset: the enables reset as
  the valid bits they follow, and the in-flight write at a core reset keeps its open gate; the four-state reset check
  passes on the respin's RTL and laid-out netlist. In scan shift every gate is open (scan_en on the test enable).
- Sign-off's one new surviving control mutant on the respin (survivor 99, the downscaler's issue inverted in the
  column-sum gate's next head, `head_load`) is proved to keep the gate's enable equal to the memory's access behind
  the pixel port, over every legal geometry, by k-induction from reset (`make lp-prove-survivor`, run M3, 753 s),
  with two failing cases that give counterexamples (`make lp-prove-survivor-bad`). Sign-off's mutant check still
  counts it (17 of 20, within the bar of 14); the proof is not part of `make signoff` or CI (`runs/m3_lp_survivor.rst`).
- Layout G2 with each memory's gate at the head of its branch beside the root, every memory clock pin before its
  release 1.3 arrival at SS and FF, 2,488 hold buffers against release 1.3's 4,133, spare groups laid by the flow
  within 17.1 um of every register, and the last stage a scripted ECO that had nothing to repair.
- Sign-off GS1: SIGNOFF PASS, recorded; power goal 20.36 mW against at most 25.0, and 54.6% below release 1.3 at the
  operating point (W2). The project's own checks on the layout, 37 of 37 with their failing cases.
- Views in `views/release-3.0` under `[[rebuilt]]`; integration notes and release notes for release 3.0.
- `make signoff` signs the hand-off (scd_meco, scd_l128, scd_lp) with each level's time, verdict and peak memory,
  and passed from a clean checkout in 1 h 57 min (S26); `make signoff-all` signs all six levels (see Open). `make signoff-l128` alone now builds the release 1.3 views that its
  side-by-side check reads.
- CI gains the respin's lock, design, bench, flow through scan stitching, its floorplan and pin checks with their
  failing cases, the fit rule's failing case and the early sign-off (C2: 438 s for all three parts).

Closed in release 2.0 (`scd_l128` 1.0):

- The loader's bottom clamp of a prefill's upper row is out of the derivative's patch: a prefill's rows lie at least
  17 rows above the thumbnail's last row, so it served no output. It held 286 synthesized cells; the 64-lane
  netlist still equals release 1.3's, and the new netlist fits the frozen outline (D3).
- Recorded sign-off DS2 on D3: SIGNOFF PASS, 29 checks, the die-area goal met, and the derivative's row in
  runs/signoff.csv.
- Survivors: sign-off's two survivors on the derivative (the downscaler's head_port mutant and the histogram
  engine's extra read) are settled by proofs that `make prove-l128-survivors` runs, each with a failing case in
  `make prove-l128-survivors-bad`. The head_port mutant only adds column-sum writes on box rows of one line, which
  are overwritten before any read or never read; its proof runs on the pixel port and two downscalers with every
  block input free, after a proof of the downscaler's stream order. The assumption under the extra-read proof,
  frame control's start of the histogram difference, is now proved on frame control and the histogram engine, under
  the pixel port's frame-event order, which is proved on the pixel port. The new cases of the derivative's bench
  ran in DS2's bench, coverage and mutant checks, and catch the two mutants that DS1 left (queue_col and
  group_count).
- Checks by unit name (review row 48): the margins by path class and the clock report run on the derivative under
  its prefix u_scd., each with its failing case (`make margins-l128`, `make clock-report-l128`). The tolerated
  clk_cfg skew at the pins is 33.0 ps late or 30.2 ps early at FF (DS2). The clock report now also fails on a
  parasitics view without clock nets, for `scd` as well.
- Hold stays positive at every corner: +6.9 ps at FF, +15.7 ps at TT, +24.8 ps at SS (DS2); the AXI4-Lite inputs
  have +8.4 ps at FF, against +5.9 ps in DS1. The integration notes give the hold margin of each interface and the
  10 ps that the top must leave.
- Hand-off set: `make l128-views` builds GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs into
  build/l128/views; the LEF, models and constraints are committed in views/scd_l128 and named under `[[rebuilt]]`,
  which DS2 passed. The view checks of `scd` (abstract, GDS, models in a small top, constraints) pass on them
  against DS2 and fail on their bad inputs. A new side-by-side check holds release 1.3 of `scd` and `scd_l128`
  together: no macro, library, Liberty cell or GDS cell name in both but the kit's and the memories'. It found the
  GDS merge's via cells in both, so the derivative's GDS now names them after itself.
- Integration notes: a chapter for the derivative's top, with the pin table and spare-group table written by
  script (`make l128-pin-table`, `make l128-spare-table`). Release notes for release 2.0.
- `make signoff` signs off the five levels side by side. From a clean checkout of dc06d5e it ended in 2 h 30 min
  with SIGNOFF PASS and the own checks passing on all five (run S23); the releases' final DEF, GDS and views are
  those of S22 byte for byte.

Closed for the derivative `scd_l128` (first full pass and RTL freeze):

- LANES is a real parameter: 32, 64 and 128 elaborate and lint clean, and any other value stops elaboration with
  a message (`make l128-lint`, which fails on 48 and 96). With LANES = 64 the patched RTL synthesizes to release
  1.3's netlist byte for byte, and the equivalence tool proves the two netlists equal register by register and
  the patched netlist equal to release 1.3's RTL (`make l128-equal-64`; a changed 64-lane constant fails it,
  `make l128-equal-64-bad`). Release 1.3's twelve bench runs give identical logs on the patched RTL at 64 lanes,
  and the final DEF, GDS and views of releases 1.0 to 1.3 are byte for byte those of the commit before the
  derivative (S22).
- The specification's derivative sections, and a review that broke the plan first (rows 42 to 48 of the design
  review); the interface specification gives ID and CANDIDATES for each size.
- Bench: the model takes R from LANES; the twelve runs and five new cases (ties inside and across pairs, a lower
  key on dx+1, a fast pan that `scd` cannot follow and `scd_l128` does, the reach at every edge and corner, a fade
  during a fast pan), with verdicts written before the first run, end as written at 128 lanes (17 of 17) and in the
  short runs at 32 (8 of 8) (`make l128-bench`, `make l128-bench-short`, `make l128-bench-64`). 25 of 25 own
  mutants of the pair logic and row pairs are caught (`make l128-mutants`).
- Trial synthesis, floorplan, spares laid by the flow, placement and the first full pass to GDS and views
  (runs L1, D1, D2), and the sign-off run in both modes at every corner (DS1), recorded in
  `runs/d1_l128.rst`.
- Build time: release 1.0's ECO stage reads only its own extraction, so a clean build runs each stage once, and
  `make signoff` signs off the four releases side by side: from a clean checkout of 0f8c91b it ended in 98
  minutes with SIGNOFF PASS and the own checks passing on all four (run S22, against 329 minutes in S19).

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

- Release 3.2: `make check-sdc-lp` and its failing case pass on G4 (S31, S32). The check compares only the worst
  setup and hold slack of each mode and corner in the constraint views with sign-off's. The views are written with
  both corners loaded, so each port delay takes as its reference the register nearest the mean clock arrival at
  both corners, where sign-off takes the one nearest at the corner it times. On G4 the worst hold at SS is a scan
  path between registers of the search engine (+26.767 ps in the views and at sign-off, S31), so the check does not
  see that offset at the ports: it was 1.07 ps on G3, and the input hold at SS that the views give may still be
  pessimistic by about as much.
- Release 3.2: 2 of the 10 mutants of the mend survive its cases (`make r32-mutants`, N4). The close request
  without its wait for the held frame (03): the held frame leaves in the first cycle of the end, before the request
  is armed, so by reading the wait never holds it. The request armed on every idle cycle instead of the first (05):
  its repeats find the group count at zero and change no output, but they keep the restructurer's clock running
  through the whole pause (1,903,141 clock edges against 104 in stream_end), which no bench check sees. With the
  close request in place, mutants 17 and 18 of release 3.1's mend (the held frame's own close) now survive too,
  since the request closes the same group a few cycles later (`make r31-mutants`, N5: 12 of 18). Sign-off's mutant
  check keeps two survivors in the new logic: on the respin the request's clear inverted (survivor 97, which
  full_flagged_join catches in the project's bench), and on the derivative the request's reset stuck (survivor 20
  of all, a request at reset, which finds the group count at zero).
- Release 3.1: 6 of the 18 mutants of release 3.1's mend survive the mends' cases (`make r31-mutants`, N5 on release
  3.2's sources; N2 found 4 of them on release 3.1's): the pause counter wrapping instead of holding at its last
  value (05), the close of the held frame without each of its guards ~fq_valid, ~deciding and out_free (12 to 14),
  and the held frame's own close of its group (17, 18), which release 3.2's close request now repeats. By reading,
  none can change an output: every frame-queue entry and every record emission but the one that the stream end
  itself causes comes within one analysis of a beat (296,101 cycles on the workload, at most 396,000 by the
  specification), far inside 2^21 cycles, so when the stream ends the queue is empty, no frame is being decided and
  the output register is free, and the held frame leaves in the first cycle of the end, which a wrapping counter
  also gives. This is not proved. The cases now drive TREADY low and a full ring at a stream end; none drives a core
  reset there.
- Sign-off's benches do not run the stream cases, since each lasts 2^21 cycles and sign-off asks that all runs of a
  bench take under 40 seconds together; they run in `make r31-bench` and in the respin's own bench. So sign-off's
  coverage leaves the stall close of the pixel input, the branch of its saturated pause counter and the close
  request's arming uncovered, beside the restructurer's default state, which no input reaches (scd 2.2: 99.36% of
  lines, 10 of 1,555 left; scd_l128 1.2: 99.37%, 10 of 1,587; S31). Sign-off's bench of the derivative holds none of
  the mends' cases either, since its table of expected outcomes would need new rows at three lane counts; they run at
  128 and 32 lanes in `make r31-bench`. Sign-off's mutant check on the derivative keeps the survivor of release 3.1's
  mend, the pause counter's compare stuck at 0 (survivor 98): its effect is that of mutant 01 of `make r31-mutants`,
  which stream_edge_full catches.
- The bound of 2^21 + 100 cycles at a stream end with TREADY high is checked in four cases (stream_end,
  stream_end_open, stream_end_drained, stream_end_wrap); the largest figure measured is 2^21 + 45 cycles, and the
  worst case is not shown. The key-frame bound with K = 0 rests on reading (design review, row 58). Not covered by
  any case: a core reset at a stream end, a rejected frame at a stream end, ignored beats keeping a stream alive, a
  held frame that becomes a key frame at the end, KEY_AT near a stream end, KEY_INTERVAL 0, a flagged or unanalysed
  frame between two flashes, and SAD2 near FLASH_SAD_THR (N1, N3).
- Release 3.1: a source whose pause between frames exceeds 2^21 cycles (1.77 ms at 1.188 GHz) ends the stream at
  each pause, as the specification says: the open mini-GOP then closes at the pause, so its records differ from
  those of the same frames without the pause.
- The respin's power and drop are estimates on the basis of release 1.3's, and the operating point rests on scale-2
  windows, which overstate the respin's pixel phase at scale 32 by about 1.2 mW by arithmetic (W2).
- Sign-off's bench cannot hold the gate assertions, since its bench may not reach inside the design; they run in
  the respin's own bench build of the same runs (`make lp-bench`). Sign-off's mutant check therefore sees the gates
  only through the outputs.
- The stale-index mutant of the window loader's block read (ta_idx for idx_block) is left out of the respin's own
  mutants, by reading; its proof did not close.
- The respin's own case of rejected starts (lp_reject_tb) shows that a rejected start beat within about 12 cycles
  of a frame's last pixel advances the open thumbnail index, so the frame's last tile reads and writes go into
  the thumbnail of the rejected frame's index. Release 1.3 does the same and the respin repeats it exactly. Weighed
  by reading the specification (Frame boundaries, Memory rotation, Frame control and counters) against release
  1.3's frame control: the specification has frame n use the memories of its own index, which those last accesses
  break, but no record or register read can show it. The rejected start either overruns frame n's analysis
  (flagged record) or leaves the record of a frame with h < 2 as it is, and its own flagged record gives the next
  frame h = 0, so neither thumbnail is read again before a frame of that index has written every tile afresh (tile
  row 0 is written with the other rows zero). No bench case checks the records of such a sequence, since the
  bench's model keeps every start clear of a frame's drain, so this rests on reading alone.
- The respin's register tree arrives about 21 ps earlier than release 1.3's, and its memory pins 29 to 67 ps earlier at
  SS, which the top's timing models carry. The arrival rule is absolute: four memory pins at FF sit later against the
  register mean than in release 1.3 (up to 6.9 ps, u_records), which sign-off's hold at FF (+7.8 ps) takes in.
- `make signoff-all` (six levels) has not passed from a clean checkout. In S27 (clean checkout of dcbde3e, 2 h 45
  min) five levels ended in SIGNOFF PASS with their own checks, but the kernel stopped release 1.3's sign-off, the
  sixth to start, for lack of memory; signed off alone afterwards in the same folder it passed (31 checks, 21 own
  checks). Commit 07f8e29 lets at most four sign-offs run at once; `make signoff-all` with that rule has not been
  run, and should take about four hours. No separate timed trial was run: the order, the jobs and the start rule
  of `make signoff` come from S23's times, and S25 and S26 recorded the three levels' times and peaks.
- Sign-off's mutant check still counts the respin's survivor 99 (17 of 20, within its bar of 14): the proof that
  settles it (run M3) is a project target, outside `make signoff` and CI.

- Power and static drop count the memories twice over: their typical Liberty at the workload's activity (36.2 mW)
  and the specification's fixed figures (8.8 mW). At the specification's figures alone the block would draw about
  18.6 mW. The figures are estimates (runs S2, S5).
- The kit has no layout for the memories, so the GDS holds them as black boxes that the top must fill.
- Sign-off's DRC runs on a seeded sample of windows (72 of 360), and its equivalence check leaves 52 of 35,222
  compare points, the window loader's weight products, to random simulation (run S6).
- `scd_l128`: power and drop are estimates on the same basis as `scd` (about 22.2 mW at the specification's
  figures alone, DS2). Hold at FF is +6.9 ps inside the block and +8.4 ps at the AXI4-Lite inputs (DS2), so the
  top must leave 10 ps. The layout has 60,538 placed cells against an estimate of about 58,600: the tree clocks
  the memories up to 29 ps after the register mean, and hold repair at their data inputs took 1,718 more buffers
  than in D2 (runs/d3_l128.rst). The scan-enable tree has 1,093 buffers, sized by the tree script that `scd`
  shares. LANES = 32 elaborates, lints and passes its short bench runs; it has no layout and no timing.
- Sign-off's mutant check still counts the derivative's two proved survivors as survivors, within its bars (DS2).
- Five levels side by side fitted the machine's memory with no room to spare (S23: 47.1 of 48.3 GB, its lock checks
  not applicable because of the clone's place), which is why `make signoff` now takes the three levels of the
  hand-off.
- The bench's candidates_per_cycle at 128 lanes is 0.980 by the specification's definition (2,401 candidates in
  2,450 lane-pair slots a pass); CANDIDATES rounds the count down at 128 lanes, which shows only after an
  aborted analysis.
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

## Hand-off views

`make views` writes the hand-off sets of all four releases: release 1.3 into `build/meco/views` (`make meco-views`
alone), release 1.2 into `build/spares/views`, release 1.1 into `build/splice/views` and release 1.0 into
`build/flow/views`. Each holds GDS, abstract (LEF), Liberty at SS and FF, the final netlist, SPEF and the
constraints of both modes. The abstracts, models and constraints are committed, in `views/release-1.3`,
`views/release-1.2`, `views/release-1.1` and `views/`, and each sign-off compares them with a rebuild.
`make l128-views` writes the same set of `scd_l128` 1.2 into `build/l128/views`, named after it, and `make lp-views`
the set of `scd` 2.2 into `build/lp/views`, named `scd` as release 1.3's; their abstracts, models and constraints are
committed in `views/release-3.2` and `views/release-3.2/scd_l128`. Those of release 3.1 (`views/release-3.1`), of
release 3.0 (`scd` 2.0, in `views/release-3.0`) and of `scd_l128` 1.0 (in `views/scd_l128`) stay as released and
rebuild from commits 9e095fc, dcbde3e and b04acd0. `doc/integration.rst` gives the top level's owner the pin
table, clocks, budgets, keep-out, power, scan, the spare cells and what each release changed for the top, chapters
for releases 3.2, 3.1 and 3.0 and a chapter for `scd_l128`.

## Building

The flow needs the installed sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
OpenROAD, OpenSTA, KLayout and Verilator, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command, in three parts side by side. Releases: sign-off's lock, design, bench, coverage and mutant checks, the lock, design and bench of release 1.1, the lock and design of releases 1.2 and 1.3, the flow through global placement and scan stitching, equivalence of that netlist with the RTL, the early sign-off on the placed DEF, the floorplan check with its failing case, and the frozen outline's failing case. Derivative (`make ci-l128`): the lock and design of `scd_l128`, its bench at 128 lanes and short runs at 32, its flow through scan stitching, the floorplan and pin-order checks with their failing cases, and the early sign-off. Respin (`make ci-lp`): the lock, design and bench of `scd_lp`, the bench of release 3.1's mend before and after it (`make r31-bench`) with its failing case, its flow through scan stitching, the floorplan and pin-order checks with their failing cases, the fit rule's failing case and the early sign-off |
| `make bench` | the twelve bench runs on the RTL |
| `make place`, `make route`, `make final` | the flow through detailed placement, routing, and GDS |
| `make views` | hand-off views of the four releases: GDS, LEF, SS and FF Liberty, netlist, SPEF and the SDC of each mode |
| `make signoff` | the hand-off from a clean checkout, side by side: release 1.3 (`scd_meco`), `scd_l128` and `scd_lp`, for each the flow or the ECO stages, the views, the sign-off command and the project's own checks on its final layout; for release 1.3 also its bench on both RTLs and its mutants, for the respin its bench with the gate assertions, proofs, mutants and reset check, and the bench of release 3.1's mend. Each sign-off starts in turn once 16 GB are free (`SIGNOFF_FREE_GB`), jobs by level in `SIGNOFF_JOBS_MECO` and the like, and each level prints its times, verdict and peak memory. `LP_SIGNOFF_OPTIONS=--release` runs the respin's sign-off with the release bars |
| `make signoff-all` | the same for all six levels, releases 1.0 to 1.2 included, at fewer jobs a level |
| `make signoff-lp` | the respin alone: its flow to GDS and views, its sign-off and its own checks (`make checks-lp`) |
| `make r31-src`, `make r31-bench`, `make r31-bench-bad`, `make r31-mutants`, `make r31-mutants-bad`, `make r32-mutants`, `make r32-mutants-bad` | release 1.3's sources with the mends of releases 3.1 and 3.2 (the reference tree of the respin's bench and the derivative's 64-lane equality), the mends' bench on twelve RTLs (four without either mend, four with release 3.1's, four with both) against `r31/expected.tsv` with its failing tables, and the mutants of each mend (12 of 18 and 8 of 10 caught, listed misses; outside `make signoff` and CI) with a mutant that changes nothing as each failing case |
| `make lp-src`, `make lp-synth`, `make lp-place`, `make lp-cts`, `make lp-route`, `make lp-final`, `make lp-views`, `make lp-picture` | the respin's sources, synthesis, layout stages, GDS, views and picture |
| `make lp-bench`, `make lp-bench-bad`, `make lp-gate-counts` | release 1.3's runs and the 1.1 and 1.3 cases on both RTLs with the gate assertions, their failing cases, and each memory's access and open cycles on the workload |
| `make lp-prove`, `make lp-prove-bad`, `make lp-mutants`, `make lp-mutants-bad`, `make lp-reset-x` | the gate proofs, the mutants of the enables and the four-state reset on the respin's RTL, each with its failing case |
| `make lp-prove-survivor`, `make lp-prove-survivor-bad` | the proof that sign-off's surviving mutant of the column-sum gate keeps the enable equal to the access, behind the pixel port, and its two failing cases (about 17 minutes on one thread) |
| `make checks-lp` | the project's own checks on the respin's layout and sign-off: floorplan, fit rule, pins, spares, abstract against release 1.3's, SLVT, reset, scan, views, margins, clock report, memory clock arrivals against release 1.3's, clock-tree cells and hold buffers, gate timing |
| `make lp-memory-arrivals`, `make lp-macro-places` | release 1.3's memory clock arrivals and memory places, the tables that the respin's flow takes |
| `make power-breakdown`, `make power-windows`, `make power-point-runs`, `make power-point`, `make power-trial` | power by class, unit and memory from a sign-off run (`POWER_RUN`), the windows of a frame, the windowed power checks and the 4Kp120 operating point (`POWER_LEVEL=meco` or `lp`), and the trial synthesis against the frozen core |
| `make signoff-l128` | the derivative alone: its flow to GDS and views, its sign-off and its own checks (`make checks-l128`: floorplan, pins, spares, scan, margins, clock report, view checks, side by side with release 1.3, survivor proofs, SLVT) |
| `make prove-l128-survivors`, `make prove-l128-survivors-bad` | the proofs of the derivative's two surviving mutants and of what they assume, and their failing cases |
| `make l128-pin-table`, `make l128-spare-table` | the derivative's pin table and spare-group table for the integration notes, from its abstract and its spare report |
| `make l128-src`, `make l128-lint`, `make l128-equal-64` | the derivative's sources, lint at 32, 64 and 128 lanes, and the 64-lane build proved equal to release 1.3's |
| `make l128-bench`, `make l128-bench-short`, `make l128-bench-64`, `make l128-mutants` | the derivative's bench at 128 lanes, short runs at 32, release 1.3's runs at 64, and the mutants of the pair logic |
| `make l128-synth`, `make l128-outline`, `make l128-place`, `make l128-route`, `make l128-final`, `make l128-views`, `make l128-picture` | the derivative's synthesis, outline and pin table from it, layout stages, GDS, views and picture |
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
| `flow/` | one Tcl script per layout stage, settings by stage, the frozen pin places, the ECO stages of releases 1.1 to 1.3, the spare group's table and the used spares, make rules; the derivative's settings, recorded outline, pin table and spare stage (`flow/l128_*`); the respin's settings, memory places, release 1.3's memory arrivals and the memory gates' branches (`flow/lp_*`) |
| `views/` | the committed abstract, timing models and constraints of release 1.0, of releases 1.1 to 1.3 in `views/release-1.1` to `views/release-1.3`, of release 3.0 in `views/release-3.0`, of `scd_l128` 1.0 in `views/scd_l128`, of release 3.1 (`scd` 2.1 and `scd_l128` 1.1) in `views/release-3.1`, and of release 3.2 (`scd` 2.2 and `scd_l128` 1.2) in `views/release-3.2` |
| `eco/` | release 1.1: the patches of RTL and bench, its design description, and the cells that its ECO removed; release 1.3 in `eco/meco`: the fix's patches of RTL and bench, its design description and the bench's expected verdicts |
| `lp/` | the respin `scd_lp`: its RTL patch, its own bench files (the gate checkers and a case of rejected starts), its design description and its make rules for bench, proofs, mutants and reset |
| `l128/` | the derivative `scd_l128`: its patches of RTL and bench, its design description, the bench's expected verdicts and its make rules |
| `r31/` | release 3.1's mend of the frame-type path: its patches of RTL and bench, applied after those of `scd_lp` and `scd_l128`, the mend's design description and expected verdicts, and the reference tree's make rules |
| `r32/` | release 3.2's mend of the stream end: its patches of RTL and bench, applied after release 3.1's; the mends' bench, its design description, expected verdicts and make rules are those in `r31/` |
| `tools/` | everything that names a tool: synthesis script, tool commands, versions |
| `checks/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail on |
| `formal/` | the proofs about the surviving mutants |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification, design review, integration notes, release notes |
| `runs/` | the runs table, run records, report excerpts and the layout picture |

## Notes

- The locked limits of `scd_l128` plan a cell ceiling of 117,200, twice the estimate of 58,600; the first full pass
  has 58,921 placed cells (D2).
- The locked limits plan 100,000 cells where the requirements plan about 50,000 (an estimate). The design has
  45,117 placed cells with LANES = 64 (run S1), so the size bar that follows from the plan binds nothing. This
  stood as a row of the project's own in the pending list until release 1.0 and names no open item.
- Sign-off's `[frozen]` `layers` names the layers that must stay as they were. `scd_meco` names every layer above
  the plan's, M5 to M9 and V4 to V8, so the plan's own layers, M1 to M4 and V1 to V3, are the only ones that may
  change, and the GDS comparison (`make check-meco-layers`) holds the change to them as well.


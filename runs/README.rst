====
Runs
====

Each run that decided something has a record beside this table. Setup slack is at SS in func mode, hold at FF
(the worst corner), both as the run's own timer gave them; sign-off figures are marked. Areas are standard-cell
area without fill and taps, and the utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 6 24 14 10 8 10 9 9 14

   * - run
     - what changed
     - stage reached
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - P1
     - first synthesis and placement of the whole RTL, LANES = 64
     - detailed placement
     - 0 ps (ideal clocks; -65.0 ps at global placement)
     - 0
     - not timed
     - none reported
     - not run
     - 54.6% placed, core 193.4 x 168.5 um
   * - C1
     - CI from a clean clone
     - scan stitching
     - early sign-off: sdc, constrained, exceptions pass
     - 
     - 
     - 
     - 
     - floorplan check passes
   * - R1
     - clock trees, routing, GDS
     - GDS
     - +30.3 ps (sign-off)
     - 0
     - +7.4 ps (sign-off)
     - 0
     - 1,621 markers
     - 7,706.9 um2, 56.4%
   * - R2
     - power-grid via stacks, one clock branch a memory
     - GDS
     - +36.5 ps (sign-off)
     - 0
     - +7.3 ps (sign-off)
     - 0
     - 0
     - 7,619.2 um2, 56.1%
   * - S1
     - whole sign-off on R2
     - sign-off
     - +36.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 45,117 placed cells
   * - S2
     - bench inputs by nonblocking copies; structure, gatesim, power, ir on R2
     - sign-off, four checks
     - 
     - 
     - 
     - 
     - 
     - IR drop 1.89%, 54.8 mW
   * - S3
     - whole sign-off on R2 with the bench of S2, recorded
     - SIGNOFF PASS
     - +36.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 7,619.2 um2, 56.1%
   * - S4
     - make signoff from a clean checkout, with its own build folder
     - SIGNOFF PASS; own checks pass after a Makefile fix
     - +36.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - final DEF identical to R2
   * - F1
     - frozen outline and pin places, keep-outs back in the final database, floorplan check on it
     - GDS
     - +36.5 ps (sign-off of R2)
     - 0
     - +7.3 ps
     - 0
     - 0
     - every DEF and the GDS identical to R2
   * - V1
     - hand-off views with the constraints of each mode and sign-off's extraction; view checks
     - views
     - 
     - 
     - 
     - 
     - 
     - views rebuild byte for byte
   * - S5
     - whole sign-off on F1 with the hand-off views, recorded; margins by class and clock report
     - SIGNOFF PASS
     - +36.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 33,704 um2 die, 56.1%
   * - M2
     - the two surviving mutants proved equal to the RTL by k-induction
     - formal proofs
     - 
     - 
     - 
     - 
     - 
     - 
   * - S6
     - release 1.0: make signoff from a clean checkout
     - SIGNOFF PASS, own checks pass
     - +36.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 33,704 um2 die, 56.1%
   * - S7
     - release bars (--release) on the build of S6
     - SIGNOFF PASS with --release
     - +36.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 33,704 um2 die, 56.1%
   * - E1
     - release 1.1: the splice-point change as one ECO stage on the final 1.0 database
     - GDS
     - +10.9 ps (the ECO's timer)
     - 0
     - +8.3 ps
     - 0
     - 0
     - 574 cells added, 79 removed, none moved
   * - S8
     - whole sign-off of release 1.1 (scd_splice), recorded
     - SIGNOFF PASS
     - +12.3 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 45,612 placed cells, 56.3%
   * - S9
     - releases 1.0 and 1.1: make signoff from a clean checkout
     - SIGNOFF PASS on scd and scd_splice; own checks pass on both layouts
     - +12.3 ps (1.1), +36.5 ps (1.0)
     - 0
     - +8.1 ps (1.1), +7.3 ps (1.0)
     - 0
     - 0
     - final DEFs as E1 and R2
   * - S10
     - release bars (--release) of release 1.1 on the build of S9
     - SIGNOFF PASS, release true
     - +12.3 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 
   * - E2
     - release 1.2: 55 spare-cell groups laid into the 1.1 final database
     - GDS
     - +10.9 ps (the flow's timer)
     - 0
     - +8.3 ps
     - 0
     - 0
     - 880 cells added, none removed, moved or resized; 56.7%
   * - S11
     - whole sign-off of a first 1.2 layout (41 groups), before the review
     - SIGNOFF FAIL on frozen, goals and record (configuration)
     - +11.7 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 45,612 + 656 cells
   * - S12
     - whole sign-off of release 1.2 (scd_spares), recorded
     - SIGNOFF PASS
     - +11.7 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 46,492 placed cells, 56.7%
   * - S13
     - releases 1.0, 1.1 and 1.2: make signoff from a clean checkout
     - SIGNOFF PASS on scd, scd_splice and scd_spares; own checks pass on all three layouts
     - +11.7 ps (1.2), +12.3 ps (1.1), +36.5 ps (1.0)
     - 0
     - +8.1 ps (1.2, 1.1), +7.3 ps (1.0)
     - 0
     - 0
     - final DEFs as E2, E1 and R2
   * - S14
     - release bars (--release) of release 1.2 on the build of S13
     - SIGNOFF PASS, release true
     - +11.7 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 
   * - E3
     - release 1.3: the core reset out of the start match, in metal on two 1.2 spares
     - GDS
     - +31.1 ps (the flow's timer)
     - 0
     - +8.3 ps
     - 0
     - 0 (31 dead-end markers on the stubs)
     - no cell added, removed, moved or resized; 9 nets; 56.7%
   * - S15
     - whole sign-off of release 1.3 (scd_meco), before its frozen layers were set right
     - SIGNOFF FAIL on frozen (layers) and record (no row yet)
     - +36.5 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 46,492 placed cells, 56.7%
   * - S16
     - whole sign-off of release 1.3 (scd_meco), recorded
     - SIGNOFF PASS, recorded
     - +36.5 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 46,492 placed cells, 56.7%
   * - S17
     - releases 1.0 to 1.3: make signoff from a clean checkout of b195e13
     - cut off by the machine's shutdown during release 1.3; SIGNOFF PASS on scd, scd_splice and scd_spares and
       their own checks before that
     - as S13
     - 0
     - as S13
     - 0
     - 0
     - no verdict on scd_meco
   * - S18
     - release bars (--release) of release 1.3 on the build of S17
     - SIGNOFF PASS, release true
     - +36.5 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 46,492 placed cells, 56.7%
   * - S19
     - releases 1.0 to 1.3: make signoff from a clean checkout of 56fa149
     - SIGNOFF PASS on scd, scd_splice, scd_spares and scd_meco; own checks pass on all four layouts
     - +36.5 ps (1.3, 1.0), +11.7 ps (1.2), +12.3 ps (1.1)
     - 0
     - +8.1 ps (1.3, 1.2, 1.1), +7.3 ps (1.0)
     - 0
     - 0
     - final DEFs and GDS as S20's and as the first pass's after each rerun
   * - S20
     - release bars (--release) of release 1.3 on a second clean checkout of 56fa149
     - SIGNOFF PASS, release true
     - +36.5 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 46,492 placed cells, 56.7%; no cell changed, 9 nets
   * - L1
     - trial synthesis of scd_l128, LANES = 128, R = 24
     - synthesis
     - met by synthesis's estimate after two RTL changes
     - 
     - 
     - 
     - 
     - 49,806 cells, 18,296 um2 with memories
   * - D1
     - first full pass of scd_l128, first RTL version
     - GDS; superseded by D2
     - +25.0 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 58,504 placed cells, 56.3%
   * - D2
     - first full pass of scd_l128 at RTL freeze (0ea05d4), outline recorded from its synthesis
     - GDS and views
     - +20.2 ps (+25.1 ps placed, ideal clocks)
     - 0
     - +7.2 ps
     - 39 gcell edges at global route
     - 0
     - 58,921 placed cells, 56.1%, die 38,323 um2
   * - DS1
     - whole sign-off of D2, both modes, SS, TT and FF
     - SIGNOFF FAIL on record alone (no row yet), 28 passed
     - +24.9 ps (sign-off)
     - 0
     - +5.9 ps (sign-off)
     - 0
     - 0
     - 58,921 placed cells, 56.1%
   * - S21
     - releases 1.0 to 1.3: make signoff with the sign-offs side by side, clean checkout of 829db5e
     - stopped: release 1.2's sign-off killed for lack of memory
     - 
     - 
     - 
     - 
     - 
     - 
   * - S22
     - releases 1.0 to 1.3: make signoff with the sign-offs started in turn at a lock, clean checkout of 0f8c91b
     - SIGNOFF PASS on all four, own checks pass; 98 minutes
     - +36.5 ps (1.3, 1.0), +11.7 ps (1.2), +12.3 ps (1.1)
     - 0
     - +8.1 ps (1.3, 1.2, 1.1), +7.3 ps (1.0)
     - 0
     - 0
     - final DEFs and GDS unchanged
   * - D3
     - scd_l128 without the loader's idle bottom clamp, on the frozen outline and pins
     - GDS and views
     - +20.0 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 60,538 placed cells, 56.4%, die 38,323 um2
   * - DS2
     - whole sign-off of D3, both modes, SS, TT and FF, recorded (--record)
     - SIGNOFF PASS, 29 passed; 55 minutes at 8 jobs
     - +24.3 ps (sign-off)
     - 0
     - +6.9 ps (sign-off)
     - 0
     - 0
     - 60,538 placed cells, 56.4%
   * - S23
     - all five levels: make signoff side by side, clean checkout of dc06d5e
     - SIGNOFF PASS on all five, own checks pass; 2 h 30 min
     - +24.3 ps (scd_l128), +36.5 ps (1.3, 1.0), +11.7 ps (1.2), +12.3 ps (1.1)
     - 0
     - +6.9 ps (scd_l128), +8.1 ps (1.3, 1.2, 1.1), +7.3 ps (1.0)
     - 0
     - 0
     - the releases' final DEFs, GDS and views equal S22's
   * - S24
     - release bars (--release) of scd_l128, clean checkout of b04acd0
     - SIGNOFF PASS, release true, 30 passed; 56 minutes at 8 jobs
     - +24.3 ps (sign-off)
     - 0
     - +6.9 ps (sign-off)
     - 0
     - 0
     - layout byte for byte S23's

   * - T1
     - trial synthesis of release 1.3's RTL and of the respin's, counted against the frozen core
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 38,718 cells, 56.49% with 2% spares (release 1.3's RTL 56.57%)
   * - W1
     - power of release 1.3 broken down, and over the two windows of a frame (sign-off's power check)
     - power, three runs
     - 
     - 
     - 
     - 
     - 
     - 55.01 mW workload, 52.68 mW at 4Kp120
   * - G1
     - the respin's flow on a first patch with same-cycle enables
     - GDS and views; arrival rule failed on u_thumb_1
     - +25.2 ps
     - 0
     - +7.8 ps
     - 0
     - 0 router violations
     - 45,657 placed cells, 56.4%
   * - G2
     - register-driven enables, tree aimed at release 1.3's final memory arrivals less 5 ps
     - GDS and views
     - +38.1 ps
     - 0
     - +7.7 ps
     - 0
     - 0 router violations
     - 45,067 placed cells, 56.3%
   * - GS1
     - whole sign-off of scd_lp on G2, recorded
     - SIGNOFF PASS, 29 passed; 41 minutes at 8 jobs
     - +43.3 ps (sign-off)
     - 0
     - +7.8 ps (sign-off)
     - 0
     - 0
     - 20.36 mW, drop 0.62%
   * - W2
     - the respin's power over the two windows of W1
     - power, two runs
     - 
     - 
     - 
     - 
     - 
     - 23.93 mW at 4Kp120, 54.6% below W1
   * - C2
     - CI from a clean clone of 06a1bee with an empty HOME, the respin's part added
     - scan stitching, all three parts
     - 
     - 
     - 
     - 
     - 
     - .ci/run exit 0 in 438 s

   * - S25
     - make signoff of the hand-off (scd_meco, scd_l128, scd_lp) from a clean checkout of 06a1bee, the respin with --release
     - SIGNOFF PASS on all three, release true for scd_lp; make failed on one own check of release 1.3 that could not run
     - +43.3 ps (scd_lp, sign-off)
     - 0
     - +7.8 ps (scd_lp, sign-off)
     - 0
     - 0
     - final DEF and GDS of all three equal G2's and S23's
   * - C3
     - CI from a clean clone of 433976e with an empty HOME
     - scan stitching, all three parts
     - 
     - 
     - 
     - 
     - 
     - .ci/run exit 0 in 378 s
   * - M3
     - proof of sign-off's surviving mutant of the respin (head_load) behind the pixel port
     - proof by k-induction, two failing cases
     - 
     - 
     - 
     - 
     - 
     - proved in 753 s; counterexamples at steps 13 and 137
   * - S26
     - make signoff of the hand-off (scd_meco, scd_l128, scd_lp) from a clean checkout of dcbde3e, the respin with --release
     - SIGNOFF PASS on all three, release true for scd_lp; every own check passed; make exit 0 in 1 h 57 min
     - +43.3 ps (scd_lp, sign-off)
     - 0
     - +7.8 ps (scd_lp, sign-off)
     - 0
     - 0
     - final DEF, GDS and views of all three equal S25's
   * - S27
     - make signoff-all (six levels) from a clean checkout of dcbde3e
     - five levels SIGNOFF PASS with own checks; release 1.3's sign-off stopped by the kernel for memory, then passed alone in the same folder; make exit 2
     - 
     - 
     - 
     - 
     - 
     - final files of the hand-off equal S26's
   * - C4
     - CI from a clean clone of 07f8e29 with an empty HOME
     - scan stitching, all three parts
     - 
     - 
     - 
     - 
     - 
     - .ci/run exit 0 in 294 s
   * - N1
     - the mend of release 3.1 (r31/rtl.patch, r31/bench.patch): seven cases on four RTLs without the mend and four with it
     - bench
     - 
     - 
     - 
     - 
     - 
     - 280 verdicts as written
   * - G3
     - scd 2.1: the respin with the mend, laid out anew from synthesis
     - GDS and views
     - +39.4 ps
     - 0
     - +8.2 ps
     - 0
     - 0 router violations
     - 46,086 placed cells, 56.6%
   * - D4
     - scd_l128 1.1: the derivative with the mend, laid out anew, with the fit rule at 57.5%
     - GDS and views
     - +17.8 ps
     - 0
     - +7.8 ps
     - 0
     - 0 router violations
     - 59,015 placed cells, 56.1%
   * - S28
     - make signoff with --release and --record together
     - refused by the sign-off command
     - 
     - 
     - 
     - 
     - 
     - 
   * - GS2, DS3
     - the recorded sign-offs of G3 and D4
     - cut off by the machine's shutdown
     - 
     - 
     - 
     - 
     - 
     - 
   * - S29
     - make signoff of the hand-off from an empty build folder, --record for scd_lp and scd_l128
     - SIGNOFF PASS on all three; checks-lp 35 of 37 (check-sdc-lp misses by 0.068 ps); make exit 2
     - +50.3 ps (scd_lp), +22.4 ps (scd_l128), sign-off
     - 0
     - +8.0 ps, +7.6 ps, sign-off
     - 0
     - 0
     - layouts and views equal G3's and D4's
   * - N2
     - mutants of the mend (make r31-mutants)
     - bench
     - 
     - 
     - 
     - 
     - 
     - 14 of 18 caught
   * - S30
     - make signoff from a clean checkout of 9e095fc, --release for scd_lp and scd_l128
     - SIGNOFF PASS on all three, release true on both blocks; own checks as in S29, checks-lp 35 of 37; make exit 2 in 2 h 22 min
     - +50.3 ps (scd_lp), +22.4 ps (scd_l128), sign-off
     - 0
     - +8.0 ps, +7.6 ps, sign-off
     - 0
     - 0
     - figures and final layouts equal S29's
   * - C5
     - CI from a clean clone of 931b119 with the documents, HOME unwritable (first try on 9e095fc failed: bench steps side by side)
     - scan stitching, all three parts
     - 
     - 
     - 
     - 
     - 
     - .ci/run exit 0 in 1,011 s
   * - G4
     - scd 2.2: the respin with both mends, laid out anew from synthesis
     - GDS and views
     - +25.2 ps
     - 0
     - +7.4 ps
     - 0
     - 0 router violations
     - 46,369 placed cells, 56.7%
   * - D5
     - scd_l128 1.2: the derivative with both mends, port nets held from detailed placement (first try lost a port buffer)
     - GDS and views
     - +17.8 ps
     - 0
     - +7.6 ps
     - 0
     - 0 router violations
     - 61,077 placed cells, 56.6%
   * - N3
     - the mends' bench on twelve RTLs (r32/bench.patch: nine cases; first try failed twelve verdicts, cases not composable)
     - bench
     - 
     - 
     - 
     - 
     - 
     - 528 verdicts as written
   * - S31
     - make signoff of the hand-off, --record for scd_lp and scd_l128
     - SIGNOFF PASS on all three; checks-lp 37 of 37, checks-l128 25 of 25; lp-bench and r31-bench failed on the interim cases; make exit 2 in 2 h 2 min
     - +32.2 ps (scd_lp), +23.6 ps (scd_l128), sign-off
     - 0
     - +7.3 ps, +6.9 ps, sign-off
     - 0
     - 0
     - layouts and views those of G4 and D5
   * - N4, N5
     - mutants of release 3.2's mend (make r32-mutants) and of release 3.1's on release 3.2's sources (make r31-mutants)
     - bench
     - 
     - 
     - 
     - 
     - 
     - 8 of 10 and 12 of 18 caught
   * - C6
     - CI from a clean clone of fc14b7f, HOME unwritable
     - scan stitching, all three parts
     - 
     - 
     - 
     - 
     - 
     - .ci/run exit 0 in 1,157 s
   * - S32
     - make signoff-l128 signoff-lp with --release on the working build of the final commit
     - SIGNOFF PASS with release true on both blocks, 30 passed; own checks all pass; make exit 0 in 2 h 1 min
     - +32.2 ps (scd_lp), sign-off
     - 0
     - +7.3 ps, sign-off
     - 0
     - 0
     - figures equal S31's
   * - C7
     - CI from a clean clone of 71f9134 (documents of release 3.2 only), HOME unwritable
     - scan stitching, all three parts
     - 
     - 
     - 
     - 
     - 
     - .ci/run exit 0 in 1,203 s

Records:

- p1_first_placement.rst: cell count by unit and the choice of LANES.
- m1_mutants.rst: the mutant runs on the RTL as Yosys reads it, and the survivors.
- r1_first_route.rst: power-grid DRC, clock port skew and parasitics.
- s1_signoff.rst: the whole sign-off run and what it left open.
- s2_gatesim_power.rst: the gate-level runs, power and static drop after the bench fix.
- s3_signoff.rst: the whole sign-off run that passed, and S4, the same from a clean checkout.
- f1_frozen_outline.rst: the frozen outline, its failing case, and the floorplan check on the final layout.
- v1_views.rst: the hand-off views and the checks that read them as the top does.
- s5_signoff.rst: the whole sign-off run on the final layout with the views, and the power basis.
- s5_margins.rst: the worst path of each class at SS and FF, and the skew between the clocks that the block
  tolerates.
- m2_survivors.rst: the two surviving mutants.
- s6_release.rst: release 1.0 from a clean checkout (S6) and the release bars on that build (S7).
- e1_splice_eco.rst: the ECO of release 1.1, its estimate, and its figures against release 1.0.
- s8_splice_signoff.rst: the whole sign-off of release 1.1, recorded.
- s9_release.rst: both releases from a clean checkout (S9) and the release bars of release 1.1 (S10).
- e2_spares.rst: the spare-cell stage of release 1.2, its estimate, its reach and the first metal-only fix timed in
  memory.
- s12_spares_signoff.rst: the whole sign-off of release 1.2, the first layout's run (S11) and the recorded one (S12).
- s13_release.rst: the three releases from a clean checkout (S13) and the release bars of release 1.2 (S14).
- e3_meco.rst: the metal-only change of release 1.3, its estimate, its layers and its timing against release 1.2.
- s15_meco_signoff.rst: the whole sign-off of release 1.3, the first run (S15) and the recorded one (S16).
- d1_l128.rst: the derivative's trial synthesis (L1), first full passes (D1, D2) and its sign-off (DS1).
- s21_build_time.rst: make signoff with the four sign-offs side by side, stopped for memory (S21) and whole in
  98 minutes (S22).
- s17_release.rst: the four releases from a clean checkout, cut off (S17) and whole (S19), and the release bars
  of release 1.3 on S17's build (S18) and on a second clean checkout (S20).
- d3_l128.rst: the derivative without the idle clamp (D3) and its recorded sign-off (DS2).
- s23_release_2_0.rst: the five levels from a clean checkout (S23) and the release bars of scd_l128 (S24).
- w1_power_basis.rst: the trial synthesis (T1), release 1.3's power basis and operating point (W1) and the respin's (W2).
- g2_scd_lp.rst: the respin's layouts (G1, G2) and its recorded sign-off (GS1).
- s25_release_3_0.rst: the hand-off from a clean checkout (S25) and CI on the last commit (C3).
- m3_lp_survivor.rst: the proof that settles the respin's surviving mutant of the column-sum gate (M3).
- s26_handoff_signoff.rst: the hand-off from a clean checkout with the Makefile fix (S26), all six levels (S27) and CI on the last build commit (C4).
- r31_release_3_1.rst: release 3.1: the mend's bench (N1) and mutants (N2), the layouts (G3, D4), the sign-offs
  (S28 to S30) and CI (C5).
- r32_release_3_2.rst: release 3.2: the stream-end close, the mends' bench on twelve RTLs (N3), the layouts (G4,
  D5), the mutants (N4, N5), the sign-offs (S31, S32) and CI (C6).

runs/signoff.csv holds the main figures of S5 (scd), S8 (scd_splice), S12 (scd_spares), S16 (scd_meco), DS2
(scd_l128) and GS1 (scd_lp) until release 3.1, and S29's rows of scd_lp and scd_l128 in release 3.1; since release
3.2 those two rows hold S31's, written by the sign-off command.

scd_lp_layout.png shows the final layout of scd 2.1, G3, by unit (``make lp-picture``), with the memories named.

scd_l128_layout.png shows the final layout of scd_l128 1.1, D4, by unit (``make l128-picture``), with the memories
named and the widened search channel.

The picture scd_layout.png shows the floorplan of F1 by unit, with the memories named; scd_routed.png shows R2
with the signal layers M2 to M7. scd_splice_eco.png shows what E1 changed (``make splice-picture``): the cells of
release 1.0 in grey and the memories darker, removed cells as orange outlines, new flip-flops in magenta, new gates
in blue and new buffers in green.
scd_spares.png shows E2 (``make spares-picture``): the cells of release 1.1 in grey and the memories darker, and
each spare group in a frame, with spare logic in blue, spare flip-flops in magenta and tie cells in green.
scd_meco.png shows E3 (``make meco-picture``): the region of the changed nets, with the cells of release 1.2 in
grey, the two spares used framed in magenta, the wiring cut away in red, the stubs left in orange and the new wiring
by layer, vias in black.


Runs
====

One row per run that decided something. Slacks are at SS (0.63 V, 100 C)
with 5% derates and the specification's uncertainty; before the clock tree
they use ideal clocks and placement parasitics. Area is the standard-cell
area (macros 14,163 um2 apart) as reported by the stage.

How the misses of the first whole sign-off (R08) were closed, and the worst
paths of the signed-off database, are summarized in ``closure.rst``. The
outline fixed at RTL freeze is recorded in ``frozen_outline.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold, ps
     - overflow
     - DRC
     - cells, area
     - record
   * - R01
     - 658d8f6
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 61,687 (WINDOW 5), 53,245 (WINDOW 3)
     - r01_trial_synthesis.rst
   * - R02
     - 178c7f2
     - global placement (WINDOW 5)
     - -31.3
     - -114
     - not timed
     - n/a
     - n/a
     - 9,292 um2
     - r02_placement_stall.rst
   * - R03
     - eedcfa5
     - detailed placement, scan stitched
     - +27.5
     - 0
     - -3.1 (ideal clocks)
     - n/a
     - n/a
     - 52,959 synthesized, 21,846 um2 with macros, 52.2%
     - r03_first_placement.rst
   * - R04
     - bc26d53
     - clock tree, setup and hold repair
     - +3.7
     - 0
     - +11.6
     - n/a
     - n/a
     - 22,689 um2, 7,023 hold buffers; skew 88.3 ps at SS
     - r04_clock_tree.rst
   * - R05
     - bc26d53
     - global route and repair
     - +12.1 (scan_en at 0)
     - 0
     - +15.0
     - 0
     - n/a
     - 459,250 um of wire
     - r05_global_route.rst
   * - R06
     - 3d51200
     - clock tree with balanced leaves, setup and hold repair
     - +3.7
     - 0
     - +14.7
     - n/a
     - n/a
     - 22,686 um2, 6,891 hold buffers; skew 64.8 ps at SS
     - r06_clock_balance.rst
   * - R07
     - e60b9d8
     - detailed route, fill, GDS (no ECO)
     - +12.7 (SS, scan_en at 0)
     - 0
     - +20.0 (SS); -14.6 with FF and scan_en free
     - 0
     - 9 (M4 spacing at abutted macros)
     - 22,721 um2, 361,122 um of wire
     - r07_detailed_route.rst
   * - R08
     - ffb15be
     - whole sign-off run on R07
     - +4.9
     - 0
     - -10.7 (func FF), -417 (shift)
     - 0
     - 9 markers, 1 short
     - 8,154 um2 cells, 54.3%, 77.4 mW
     - r08_first_signoff.rst
   * - R09
     - 7552213
     - ECO stage on R07's routed database
     - +44.8 (before)
     - 0
     - -174.1 before repair (chain hop at 160 ps)
     - n/a
     - stopped: DRT-1231 at a macro pin by an abutting macro
     - 11 slew and 348 hold buffers; no database written
     - r09_eco_trial.rst
   * - R10
     - 9113894, f7c058d, ea6e3f0 (ECO)
     - floorplan to GDS with macro gaps, ECO stage, whole sign-off
     - +16.4 (sign-off, SS)
     - 0
     - -0.05 (func FF), -16.0 (shift FF, chain hop)
     - 0
     - 0 (routing and DRC pass)
     - 8,188 um2 cells, 361,750 um of wire, 77.4 mW
     - r10_second_pass.rst
   * - R11
     - 34d2f8b to 290072a (ECO stage only)
     - floorplan to GDS with the ECO fixes of R10, whole sign-off with --record
     - +55.1 (sign-off, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - sign-off: 0; router's own report after the ECO route: 203, none found again in the saved layout
     - 8,216 um2 cells, 361,987 um of wire, 77.5 mW; every check passes, stale pending rows fail
     - r11_third_pass.rst
   * - R12
     - bc37898
     - whole sign-off on R11's database, pending list empty
     - +55.1 (sign-off, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (routing and DRC pass)
     - SIGNOFF PASS: 29 checks pass, 5 not applicable
     - r11_third_pass.rst
   * - R13
     - 387243f
     - one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, GDS and whole sign-off
     - +55.1 (sign-off, SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - sign-off: 0; router's own report after the ECO route: 203, as R11
     - SIGNOFF PASS: 28 checks pass, 6 not applicable (record with --record); layout byte-identical to R11's
     - r13_clean_signoff.rst
   * - R14
     - 387243f with ``runs/r14_trial_macro_clock.patch`` (trial)
     - memory clock drivers in the clock-tree stage; through detailed route, ECO route not ended in the record
     - +84.17 (detailed route, extracted, flow)
     - 0
     - +1.17 (detailed route, flow)
     - 0
     - detailed route: 0
     - 726 ECO cells, no clock change in the ECO stage
     - r14_trial_macro_clock.rst
   * - R15
     - 95a6ec5
     - memory clock drivers in the clock-tree stage; one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, GDS and whole sign-off
     - +60.7 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - sign-off: 0; router's own report after the ECO route: 0
     - 8,212 um2 cells, 361,927 um of wire, 77.5 mW; SIGNOFF PASS: 28 checks pass, 6 not applicable (record with --record)
     - r15_clean_signoff.rst
   * - R16
     - 999ab07
     - release run from a clean checkout; ``--release`` with ``--record`` stopped in a sign-off error after every stage and own check had passed, then ``make signoff SIGNOFF_FLAGS=--release`` rebuilt nothing and ran the checks
     - +60.7 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - sign-off: 0; router's own report after the ECO route: 0
     - layout equal to R15's; SIGNOFF PASS with the release bars: 29 checks pass, 5 not applicable, the 17 recorded figures equal
     - r16_release.rst
   * - R17
     - d824b29
     - release 1.0 from a clean checkout; ``make signoff`` with ``--record``, then with ``--release``, then ``make views``
     - +60.7 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - sign-off: 0; router's own report after the ECO route: 0
     - layout equal to R16's with the frozen outline; SIGNOFF PASS in both runs (28 and 29 checks pass), the 17 recorded figures equal; hand-off folder with manifest
     - r17_release_1_0.rst
   * - R18
     - d824b29
     - census of R17's clock-tree, global-route and final databases (no new build)
     - +9.64, +7.53, +60.7 (sign-off)
     - not counted
     - +3.4 (sign-off, FF)
     - not counted
     - not counted
     - 6,858, 7,205 and 7,907 hold buffers; 61,340 standard cells, 8,211.59 um2 in the final database
     - r18_baseline.rst
   * - R19
     - bc65b65
     - clock-tree stage only, nine trials on R17's placement
     - +2.27 (trial 8, clock-tree stage)
     - not counted
     - +11.57 (trial 8, flow at FF)
     - not routed
     - not routed
     - register spread at SS before repair 64.3 to 30.9 ps; 2,858 hold buffers at the clock tree (trial 8)
     - r19_clock_tree.rst
   * - R20
     - bc65b65
     - sign-off (no flags), stages from the clock tree on
     - +10.68 (sign-off)
     - 0
     - +10.59 (sign-off, FF)
     - not recorded
     - sign-off: 0
     - 57,053 cells, 7,894.55 um2; 3,652 hold buffers; SIGNOFF PASS
     - r20_clock_plan.rst
   * - R21
     - c0c10ea
     - sign-off with ``--record``, clean clone
     - +51.63 (sign-off)
     - 0
     - +10.31 (sign-off, FF)
     - none
     - sign-off: 0; router: 0
     - 57,060 cells, 7,895.45 um2; 3,642 hold buffers; SIGNOFF PASS
     - r21_ring_delay.rst
   * - R22
     - 46176a6
     - ECO stage to sign-off with ``--record`` on R21's routed database
     - +52.25 (sign-off)
     - 0
     - +10.31 (sign-off, FF)
     - none
     - sign-off: 0; router: 0
     - 57,060 cells, 7,895.49 um2; 3,642 hold buffers; SIGNOFF PASS
     - r22_setup_margin.rst
   * - R23
     - 46176a6
     - release 1.1: clean clone, sign-off with ``--record``, then ``--release``, then ``make views``
     - +52.25 (sign-off)
     - 0
     - +10.31 (sign-off, FF)
     - none
     - sign-off: 0; router: 0
     - 57,060 cells, 7,895.49 um2; 3,642 hold buffers; SIGNOFF PASS in both runs, ``runs/signoff.csv`` unchanged
     - r23_release_1_1.rst
   * - R24
     - 04aa477
     - release 1.1 rebuilt on a new machine to GDS, then sign-off
     - +52.25 (sign-off)
     - 0
     - +10.31 (sign-off, FF)
     - none
     - sign-off: 0; router: 0
     - the final DEF equals R23's; SIGNOFF PASS, figures unchanged
     - r24_rebuild_1_1.rst
   * - R25
     - 9a31cc5 to 03fed66
     - release 1.2's ECO stage on R24's database, five runs to detailed routing
     - not read
     - not read
     - +12 (stage, patch endpoints)
     - none
     - router: 305, 305, 271 (stopped by hand), 259, 305 left
     - 800, 800, 788, 784 and 643 cells added; no run reached sign-off
     - r25_margin_eco_route.rst
   * - R26
     - 03fed66
     - release 1.2's ECO stage with the nets over new cells routed again, to GDS and sign-off
     - +44.0 (sign-off)
     - 0
     - +4.26 (sign-off, FF)
     - none
     - sign-off: 0; router: 114
     - 643 cells added, 113 removed, 0 moved; SIGNOFF FAIL (equiv, rtl, gatesim, frozen, electrical, record)
     - r26_margin_eco_signoff.rst
   * - R27
     - fa16167
     - release 1.2's ECO stage, killed in detailed routing by the memory limit
     - not read
     - not read
     - +15 (stage estimate, patch endpoints)
     - none
     - router: 2,567 after the first pass
     - 904 cells added before repair, 143 removed
     - r27_margin_eco_oom.rst
   * - R28
     - fa16167
     - release 1.2's ECO stage to GDS and sign-off
     - +48.4 (sign-off)
     - 0
     - +7.6 (sign-off, FF, ``shift``)
     - none
     - router: 123
     - 143 removed, 0 moved; SIGNOFF FAIL on ``record`` alone (29 passed)
     - r28_margin_eco.rst
   * - R29
     - 7796494
     - release 1.3's full run to GDS and sign-off
     - +37.2 (sign-off)
     - 0
     - -80.5 (sign-off, SS, ``shift``, ``scan_en``)
     - none
     - none
     - 53,392 after synthesis; SIGNOFF FAIL on crossings, slack, electrical,
       record
     - r29_release_1_3_first.rst
   * - R30
     - 6415459, 7d1df87
     - R29's ECO stage again, finish, sign-off with ``--record``
     - +48.2 (sign-off)
     - 0
     - +10.94 (sign-off, FF)
     - none
     - none
     - 57,246 cells, 7,942.98 um2; SIGNOFF PASS, 28 passed
     - r30_release_1_3.rst

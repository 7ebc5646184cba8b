# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one pixel a cycle at 850 MHz, scores each pixel by the smaller eigenvalue of its structure tensor over a 3x3 window, keeps strict 3x3 maxima and the best six per 64x64 cell, and sends out those that lie clear of the tracker's current features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a fixed 106.65 x 413.37 um strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r23_route.png" width="110" alt="routed layout of gftt, run R23, release 1.1">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the review findings with their tests in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/runs.rst](runs/runs.rst), with the closure of the first sign-off's misses in [runs/closure.rst](runs/closure.rst).

## Status

Release 1.2 adds register 11, MARGIN, which moves the candidate border inward to `max(3, M)` so that no heap place or feature budget goes to a feature too near the frame edge for the tracker's patch. It is built as an ECO on release 1.1's routed database: the RTL and test changes are patches in `eco/` that make applies to a copy, `eco/cones.py` takes the changed cones from the resynthesized copy, and `eco/margin.tcl` puts them into the final database of release 1.1 with every start cell in place (the specification's section on the margin patch). Its sign-off configuration is `signoff/gftt_margin.toml`, with the same locked limits, a `[frozen]` table and its own goals.

Release 1.2 is not signed off, and release 1.1 stays the signed-off release. Landed and passing: the reviewed specification change (review tables M1 to M6 and E1 to E5 in the design review), the reference model, the test patch (two runs added, twelve in all, coverage 99.69% of lines and 99.63% of branches, mutants 30 of 30 and 19 of 20), the locked bench's ten runs on the patched RTL, and the patch (9 changed sinks, 73 new flops, 669 cone cells, 160 taps on start flops, 143 start cells removed, no start cell moved). Open, with their figures:

- The ECO's sign-off. Its only run to sign-off, R26 ([runs/r26_margin_eco_signoff.rst](runs/r26_margin_eco_signoff.rst)), ended in SIGNOFF FAIL: equivalence, RTL comparison and gate-level runs failed on 17 registers because two nets that the patch took from the database differed on rare words; frozen failed for want of an except list; 14 pins were 3 ps over the slew limit; setup at SS read +44.0 ps (5 ps below release 1.1's +52.25 allowed) and hold at FF +4.26 ps (target +10). Its DRC and routing checks passed, with 114 violations left in the router's own report. The fixes (cones copied whole, taps on the start flops, slew and hold repaired after legalization, the except list) are in commit fa16167. Its first run, R27, was killed by the machine's memory limit when a detailed route started by the project's own check chain ran beside it ([runs/r27_margin_eco_oom.rst](runs/r27_margin_eco_oom.rst)); the Makefile no longer lets a check rebuild stages. R28 reran it ([runs/r28_margin_eco.rst](runs/r28_margin_eco.rst)) and its sign-off ended `SIGNOFF FAIL gftt_margin (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults`. Every check but `record` passed, equivalence, frozen, gate-level runs, DRC, routing and the goals among them (cells moved 0, removed 143); `record` fails because `runs/signoff.csv` holds no `gftt_margin` figures yet, which a run with `--record` writes. Setup at SS is +48.4 ps (within 5 ps of release 1.1) and hold at FF +9.3 ps in `func` and +7.6 ps in `shift` (release 1.1's own target of +10 ps, missed).
- Detailed routing of the ECO: every run so far left about 100 to 300 router violations that it did not clear, with ``DRT-1231`` on two untouched scan inputs beside the patch ([runs/r25_margin_eco_route.rst](runs/r25_margin_eco_route.rst)).
- `runs/signoff.csv` has no `gftt_margin` figures, and no release run of 1.2 from a clean clone was made. The own checks on a routed ECO database (skew, Vt share, scan shift, four-state start-up) have not run; the floorplan and scan check passed on R26's database.

The integration notes carry release 1.1's figures (R23 and R24) and the MARGIN register for firmware. The test command `.ci/run` passed (14 steps, 0 failed, 15 min) in a clean clone of commit 7bf28f5 with an empty home folder. The machine was replaced before this work: R24 rebuilt release 1.1 here with the same final DEF and SIGNOFF PASS ([runs/r24_rebuild_1_1.rst](runs/r24_rebuild_1_1.rst)).

Release 1.1 is commit 46176a6 (RTL of commit 658d8f6, `WINDOW` 3, the same pins, outline and locked limits as release 1.0). In run R23 a clean clone of it, with `build/` a link to an empty folder, ran `make signoff SIGNOFF_FLAGS=--record`, then `make signoff SIGNOFF_FLAGS=--release`, then `make views`. Both sign-off runs ended in SIGNOFF PASS (`28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and, with the release bars, `29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`), with `signoff/pending` empty, and every own check passed ([runs/r23_release_1_1.rst](runs/r23_release_1_1.rst)). The record run left `runs/signoff.csv` unchanged, so the manifest names the commit without local changes. The commits after it change only documents. The test command `.ci/run` passed (11 steps, 0 failed, 11 min) in a clean clone of commit 6892bad with an empty home folder. Release 1.0 is commit d824b29 (run R17): the repository holds no tags, and a clean clone of that commit built with the same three commands rebuilds it.

Release 1.1 against its own targets, which are not the specification's limits and stay out of the sign-off configuration:

| figure | release 1.0 (R17) | target | release 1.1 (R23) | met |
|---|---|---|---|---|
| hold slack at FF, `func` and `shift` | +3.4 ps | at least +10 ps | +10.31 ps | yes |
| core-domain skew at SS (own check) | 75.8 ps | at most 60 ps | 51.7 ps | yes |
| port registers from the mean arrival (own check) | 48.3 ps | within 35 ps | 12.2 ps | yes |
| hold buffers in the final database | 7,907 | at most 3,953 | 3,642 | yes |
| standard-cell area | 8,211.59 um2 | below 8,211.59 um2 | 7,895.49 um2 | yes |
| workload power at TT | 77.48 mW | not above 77.48 mW | 77.10 mW | yes |
| setup slack at SS, `func` | +60.7 ps | at least +55 ps | +52.25 ps | no (see Open) |

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, core clock at SS | 1,176 ps with 35 ps uncertainty and 5% OCV | +52.25 ps (TT +216, FF +290) | R23, 46176a6 |
| hold at SS and FF, both modes | 10 ps uncertainty | +13.4 ps at SS, +10.31 ps at FF | R23, 46176a6 |
| core-domain skew | at most 80 ps | 51.7 ps at SS | R23, 46176a6 |
| port registers from the mean clock arrival | within 50 ps | 12.2 ps at SS | R23, 46176a6 |
| clock slew at register pins | 60 ps at TT | 23.4 ps | R23, 46176a6 |
| pixel cycles, four-camera workload | at least 95% | 98.13% | R23, 46176a6 |
| size | about 50,000 cells, `WINDOW` 3 to 7 | 52,946 cells after synthesis, 57,060 standard cells in the final database | R23, 46176a6 |
| die area, outline fixed at RTL freeze | at most 44,086 um2 | 44,086 um2 (core 102.33 x 409.05 um, 52.00%) | R23, 46176a6 |
| SLVT share | at most 32% of cells | 6.13% | R23, 46176a6 |
| scan | eight chains within one flop | 1,102 or 1,103 flops, shift simulation passes | R23, 46176a6 |
| static IR drop | at most 2% a rail | 0.80% at 77.10 mW (memory power estimated) | R23, 46176a6 |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, release bars | R23, 46176a6 |

Closed: specification, reference model and review tables, with the review of the clock plan of release 1.1; RTL and testbench (ten runs, mutants, coverage, gate-level runs); every stage from synthesis to GDS with the ECO stage; the clock plan of release 1.1 (one gate copy or free head under each tap, trimmed branches, the ring tree brought to the core's arrival, chains ordered by clock arrival after the tree, repair margins from measured comparisons; [runs/r18_baseline.rst](runs/r18_baseline.rst) to [runs/r22_setup_margin.rst](runs/r22_setup_margin.rst)); the project's own checks (scan shift, four-state start-up, skew, Vt share, floorplan and chain rules on the placed and the final database, cell list, reset proof); the hand-off views (`make views`), whose SDCs, one for each mode and corner, read back clock every register and match the sign-off's port figures within 1 ps.

Open and known weaknesses:

- Setup at SS in `func` is +52.25 ps against release 1.1's own target of +55 ps (R17 had +60.7 ps). Three runs missed it: R20's clock plan (+10.68 ps, set by the ring-to-core chain hop) and R21's delay ahead of the ring tree (+51.63 ps) were aimed at other paths that set the setup figure at the time, and only R22's setup repair margin (+52.25 ps) was aimed at the gate-enable path that sets it now, so one attempt has been aimed at that path. What limits it is the enable of `u_accept`'s clock gate copies, launched from a band 2 register about 529 ps into the tree at SS and captured at the copies' clock pins, one level below the taps at about 373 ps, through 19 logic cells and a net along the strip to seven copies. The fix lies in the RTL (the enable one stage earlier) or in feeding the gate copies later in the tree, which this release keeps fixed.
- Hold at FF is +10.31 ps against the +10 ps target, set by `u_heap.heap_set` into the heap memory, whose timing view is typical only.
- The memories have typical-only timing views (derated 10%) and estimated power, so the figures that rest on them are estimates. The Liberty views of the block carry the functional constraints only.
- The mutants check passes with one survivor, the core reset taken away from `u_line_buffer.ram_read`; `make check-reset-proof` proves it changes no signal while resets last two cycles or more, and no test within the specification can fail on it.
- The router's own checker, run by the probe `runs/probes/router_markers.tcl` on R15's final database, reported markers that moved with its gcell step (43, 1 and 106) and never recurred, while sign-off's routing check and the DRC of the GDS pass.

## Use

The project needs the tools of its machine: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, the ASAP7 kit in `$PDK_ROOT/asap7`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model, library build and list check, bench with coverage and mutants for both releases and the locked bench on release 1.2's RTL, reset proof, synthesis, placement, floorplan and scan check, early sign-off |
| `make lib synth place` | reduced cell list, synthesis, floorplan, power grid, placement and scan stitching |
| `make cts groute route eco finish` | clock tree, routing, ECO, fill, GDS and timing views |
| `make eco-src eco-synth eco-margin` | release 1.2: the patched copy in `build/eco/src`, its synthesis, and the ECO stage with fill, GDS and timing views in `build/eco/pnr` |
| `make signoff` | release 1.1's stages, own checks, reset proof and sign-off (`gftt`), then the ECO, its own checks, the locked bench on the patched RTL and the ECO's sign-off (`gftt_margin`); `SIGNOFF_FLAGS=--record` or `--release`, in separate runs |
| `make views` | the hand-off folder `build/handoff` of release 1.2's database with its manifest; `make views VIEWS_PNR=build/pnr VIEWS_SIGNOFF=gftt` gives release 1.1's |
| `make check-scan check-xprop check-vt check-skew check-floorplan check-cells check-reset-proof` | the project's own checks |
| `make picture` | a picture of a stage's database |
| `make census` | hold buffers by kind, clock-tree cells, standard cells and insertion delays of one database at one corner |

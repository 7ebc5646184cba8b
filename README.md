# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one pixel a cycle at 850 MHz, scores each pixel by the smaller eigenvalue of its structure tensor over a 3x3 window, keeps strict 3x3 maxima and the best six per 64x64 cell, and sends out those that lie clear of the tracker's current features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a fixed 106.65 x 413.37 um strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r30_route.png" width="110" alt="routed layout of gftt, run R30, release 1.3">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the review findings with their tests in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/runs.rst](runs/runs.rst), with the closure of the first sign-off's misses in [runs/closure.rst](runs/closure.rst).

## Status

Release 1.3 is signed off in run R30 on commit 6415459's stages with the constraints and finish stage of commit 7d1df87 ([runs/r30_release_1_3.rst](runs/r30_release_1_3.rst)): `SIGNOFF PASS gftt: 28 passed` with `--record` and `SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with the release bars, with `signoff/pending` empty. The figures below come from that run, recorded in `runs/signoff.csv` at commit c42b6b0, and `make views` collected the hand-off views, whose SDCs read back within 0.001 ps of the sign-off's 1,364 port figures. Release 1.3 holds:

- register 11, MARGIN, which moves the candidate border inward to `max(3, M)`, specified for release 1.2 and now laid out in a full run of the flow;
- the mend of both resets at their minimum: the core samples `rst_ring_n` on its own clock and takes no request or clear from the ring while it reads the pin low, so both resets give the reset configuration whenever the two pins are low together for at least two `clk_core` cycles (specification, Resets);
- `scan_en` timed in shift mode as a tester input with 3.0 ns outside the block, with a buffer at its pin and its hold repaired into the `clk_ring` flops: worst setup +3,635 ps and hold +69.1 ps at SS, +31.0 ps at FF over its 8,919 loads (`make scan-enable-timing`);
- the corrected documents on the ring node's performing edge, the 64-bit copy, unused register bits, the frames of the 95% pixel share, and `trk_ready`'s low time per tracked word.

Release 1.2 (MARGIN as an ECO on release 1.1's routed database) was never signed off and is not shipped. Its scripts, patch and sign-off configuration stay in `eco/` (`eco/gftt_margin.toml`), outside the build and CI, and run at commit b946abb. Release 1.1 is commit 46176a6 and release 1.0 commit d824b29: a clean clone of either, with `build/` a link to an empty folder, rebuilds it with `make signoff SIGNOFF_FLAGS=--record`, `make signoff SIGNOFF_FLAGS=--release` and `make views` (R23 and R17).

Release 1.3 against release 1.1's own targets, which are not the specification's limits and stay out of the sign-off configuration:

| figure | release 1.1 (R23) | target | release 1.3 (R30) | met |
|---|---|---|---|---|
| hold slack at FF, `func` and `shift` | +10.31 ps | at least +10 ps | +10.94 ps (`u_tensor.tensor_x[8]` to `u_score.tag[8]`) | yes |
| core-domain skew at SS (own check) | 51.7 ps | at most 60 ps | 46.7 ps | yes |
| port registers from the mean arrival at SS (own check) | 12.2 ps | within 35 ps | 19.5 ps | yes |
| hold buffers in the final database (census) | 3,642 | at most 3,953 | 3,359 (422 scan, 2,608 functional, 329 port) | yes |
| standard-cell area | 7,895.49 um2 | below 8,211.59 um2 | 7,942.98 um2 (57,246 cells) | yes |
| workload power at TT | 77.10 mW | not above 77.48 mW | 77.16 mW | yes |
| setup slack at SS, `func` | +52.25 ps | at least +55 ps | +48.2 ps | no (see Open) |

| target | specification | measured | run |
|---|---|---|---|
| setup, core clock at SS | 1,176 ps with 35 ps uncertainty and 5% OCV | +48.2 ps (TT +211, FF +291) | R30 |
| hold at SS, TT and FF, both modes | 10 ps uncertainty | +33.5 ps at SS, +20.6 at TT, +10.94 ps at FF | R30 |
| core-domain skew | at most 80 ps | 46.7 ps at SS, 33.5 ps at FF | R30 |
| port registers from the mean clock arrival | within 50 ps | 19.5 ps at SS, 9.6 ps at FF | R30 |
| pixel cycles, four-camera workload | at least 95% | 98.13% | R30 |
| size | about 50,000 cells, `WINDOW` 3 to 7 | 53,392 cells after synthesis, 57,246 standard cells in the final database | R30 |
| die area, outline fixed at RTL freeze | at most 44,086 um2 | 44,086 um2 (core 102.33 x 409.05 um) | R30 |
| SLVT share | at most 32% of cells | 6.18% | R30 |
| scan | eight chains within one flop | 1,111 or 1,112 flops, shift simulation passes (1,368 cycles) | R30 |
| shift, every port | 10 ns period, 3.0 ns outside | setup +3,635 ps, hold as above; `scan_en` included | R30 |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 passed) and with the release bars (29 passed) | R30 |

Closed: specification, reference model and review tables; RTL and bench (the locked testbench with the two margin runs patched in, 12 runs, coverage and mutants, and the locked testbench's ten runs unchanged on the same RTL); the reset-overlap test (`make check-reset-overlap`: 38 of 38 runs pass, and 18 of 38 fail on the RTL before the mend) and the four-state start-up with both pins at their minimum; every stage from synthesis to GDS; the project's own checks on the final database (cell list, floorplan and chain rules, skew, Vt share, scan shift, four-state start-up, reset proof, reset overlap, `scan_en` timing), all passing in R30.

The test command `.ci/run` passed (14 steps, 0 failed, 30 min beside the release run) in a clean clone of commit c42b6b0 with an empty home folder.

Open and known weaknesses:

- No clean-clone rebuild of release 1.3 was made. R30 is the build of the working checkout, whose stages ran from committed files of 6415459 (ECO stage rerun from the routed database) and whose finish stage ran again at 7d1df87's content; the stamps of the stages were rewritten by hand when the shift SDC left them, without rerunning a stage.
- Setup at SS in `func` is +48.2 ps against release 1.1's own target of +55 ps (R23 had +52.25 ps). The path runs from `u_accept.u_disc.rows_offset[1][0]` through a 42-load net to `u_accept.u_disc.spans_high[3][2]`. No attempt at this path was made in release 1.3.
- Hold at FF is +10.94 ps, 0.94 ps above the +10 ps target.
- `scan_en`'s hold into the `clk_ring` flops' SE pins is +31.04 ps at FF (+69.06 ps at SS) with the 10 ps uncertainty of the constraints. The shift constraints apply the 150 ps of clock-pin skew that the integration notes allow only to the ring-to-core chain hop, so a `clk_ring` edge more than about 31 ps later than `clk_core` takes this slack below 0; the integration notes (Test) ask the tester to hold `scan_en` for the lag less 31 ps. It was not repaired against the full skew in this release.
- The memories have typical-only timing views (derated 10%) and estimated power, so the figures that rest on them are estimates. The Liberty views of the block carry the functional constraints only.
- The mutants check passes with one survivor, the core reset taken away from `u_line_buffer.ram_read`; `make check-reset-proof` proves it changes no signal while resets last two cycles or more.
- The reset-overlap test's frame does not tell thresholds below about 2,000 from the reset value, because the budget ends the walk first.
- In shift mode the hold checks from either clock into the other's D pins are cut, because a scan flop takes SI while `scan_en` is high; the scan shift simulation covers the chains, and no test runs a functional crossing in shift.

## Use

The project needs the tools of its machine: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, the ASAP7 kit in `$PDK_ROOT/asap7`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model, library build and list check, the bench from the patched copy with coverage and mutants, the locked bench, reset proof, reset-overlap test, synthesis, placement, floorplan and scan check, early sign-off |
| `make lib synth place` | reduced cell list, synthesis, floorplan, power grid, placement and scan stitching |
| `make cts groute route eco finish` | clock tree, routing, ECO, fill, GDS and timing views |
| `make bench-src` | the bench in `build/src`: the locked testbench with `tests/bench/gftt_tb.patch` and the margin cases |
| `make signoff` | every stage, the own checks and the sign-off (`gftt`), with the locked bench as a run of its own; `SIGNOFF_FLAGS=--record` or `--release`, in separate runs |
| `make views` | the hand-off folder `build/handoff` of the final database with its manifest |
| `make check-scan check-xprop check-vt check-skew check-floorplan check-cells check-reset-proof check-reset-overlap scan-enable-timing` | the project's own checks |
| `make picture` | a picture of a stage's database |
| `make census` | hold buffers by kind, clock-tree cells, standard cells and insertion delays of one database at one corner |

# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one pixel a cycle at 850 MHz, scores each pixel by the smaller eigenvalue of its structure tensor over a 3x3 window, keeps strict 3x3 maxima and the best six per 64x64 cell, and sends out those that lie clear of the tracker's current features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a fixed 106.65 x 413.37 um strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r15_route.png" width="110" alt="routed layout of gftt, run R15, equal to release 1.0">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst), the review findings with their tests in [doc/design_review.rst](doc/design_review.rst), and the runs in [runs/runs.rst](runs/runs.rst), with the closure of the first sign-off's misses in [runs/closure.rst](runs/closure.rst).

## Status

Release 1.0 is commit d824b29 (RTL of commit 658d8f6, `WINDOW` 3), tagged `v1.0`. In run R17 a clean checkout of it, with `build/` empty, ran `make signoff SIGNOFF_FLAGS=--record`, then `make signoff SIGNOFF_FLAGS=--release`, then `make views`. Both sign-off runs ended in SIGNOFF PASS (`29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with the release bars), with `signoff/pending` empty, and every own check passed. Its layout and figures equal those of R15 and R16 ([runs/r17_release_1_0.rst](runs/r17_release_1_0.rst)). The test command `.ci/run` passed (11 steps, 0 failed, 21 min) in a clean clone of commit 1c72892 with an empty HOME; the commits after it change only the README.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, core clock at SS | 1,176 ps with 35 ps uncertainty and 5% OCV | +60.7 ps (TT +223, FF +305) | R17, d824b29 |
| hold at SS and FF, both modes | 10 ps uncertainty | +28.5 ps at SS, +3.4 ps at FF | R17, d824b29 |
| core-domain skew | at most 80 ps | 75.8 ps at SS | R17, d824b29 |
| port registers from the mean clock arrival | within 50 ps | 48.3 ps at SS | R17, d824b29 |
| clock slew at register pins | 60 ps at TT | 56.2 ps | R17, d824b29 |
| pixel cycles, four-camera workload | at least 95% | 98.13% | R17, d824b29 |
| size | about 50,000 cells, `WINDOW` 3 to 7 | 52,946 cells | R17, d824b29 |
| die area, outline fixed at RTL freeze | at most 44,086 um2 | 44,086 um2 (core 102.33 x 409.05 um, 52.00%) | R17, d824b29 |
| SLVT share | at most 32% of cells | 5.74% | R17, d824b29 |
| scan | eight chains within one flop | 1,102 or 1,103 flops, shift simulation passes | R17, d824b29 |
| static IR drop | at most 2% a rail | 0.80% at 77.5 mW (memory power estimated) | R17, d824b29 |
| sign-off, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, release bars | R17, d824b29 |

Closed: specification, reference model and review tables; RTL and testbench (ten runs, mutants, coverage, gate-level runs); every stage from synthesis to GDS with the ECO stage; the project's own checks (scan shift, four-state start-up, skew, Vt share, floorplan with the frozen outline, cell list, reset proof); the hand-off views (`make views`).

Open and known weaknesses:

- Little margin, not reworked: hold at FF +3.4 ps (`u_score.u_isqrt` stage 3 to stage 4, whose capture clock-gate branch arrives 46 ps after the launch branch), skew 75.8 ps against 80, and the pixel input registers (`u_pixel_input.in_data`) 48.3 ps before the mean arrival against 50. The flow leaves `scan_en` free, so hold repair also serves the shift paths: R06 needed 6,891 hold buffers, and of R04's 7,023 some 4,169 drive a scan input directly.
- The memories have typical-only timing views (derated 10%) and estimated power, so the figures that rest on them are estimates. The Liberty views of the block carry the functional constraints only.
- The mutants check passes with one survivor, the core reset taken away from `u_line_buffer.ram_read`; `make check-reset-proof` proves it changes no signal while resets last two cycles or more, and no test within the specification can fail on it.
- The stand-alone shift SDC of the hand-off counts its port budgets from the register nearest the mean arrival in its writing session (`u_line_buffer.g_row[2].current[65]`), not from the one that the sign-off picked at SS (`u_tensor.columns_b[33]`), so read back it gives +20.55 ps of hold on `pix_eol` where the sign-off read +31.7 ps. In the writing session `scan_en` is already held at 1 when the budgets are set, and only the 3,666 `clk_core` registers outside the clock-gated units then count as clock sinks (mean 477.1 ps at SS, in OpenROAD and in plain OpenSTA alike), while the sign-off's shift session counts all 8,592 (mean 491.2 ps). Release 1.0 hands off the SDC as written.
- The router's own checker, run by the probe `runs/probes/router_markers.tcl` on R15's final database, reported markers that moved with its gcell step (43, 1 and 106) and never recurred, while sign-off's routing check and the DRC of the GDS pass.

## Use

The project needs the tools of its machine: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, the ASAP7 kit in `$PDK_ROOT/asap7`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model, library build and list check, bench with coverage and mutants, reset proof, synthesis, placement, floorplan and scan check, early sign-off |
| `make lib synth place` | reduced cell list, synthesis, floorplan, power grid, placement and scan stitching |
| `make cts groute route eco finish` | clock tree, routing, ECO, fill, GDS and timing views |
| `make signoff` | every stage, the own checks and the reset proof, then the sign-off run (`SIGNOFF_FLAGS=--record` or `--release`, in separate runs) |
| `make views` | the hand-off folder `build/handoff` with its manifest |
| `make check-scan check-xprop check-vt check-skew check-floorplan check-cells check-reset-proof` | the project's own checks |
| `make picture` | a picture of a stage's database |

# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one frame at a time and one pixel a cycle at 850 MHz, computes central-difference gradients, sums their products over a 3x3 window, scores each pixel by the smaller eigenvalue of the structure tensor, keeps strict 3x3 maxima and the best six per 64x64 cell, and walks the candidates in descending score order against an occupancy grid that already holds the tracker's features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a 4:1 strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r15_route.png" width="110" alt="routed layout of gftt, run R15">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review findings with their tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is signed off at commit 999ab07: one `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of it (run R16; RTL of commit 658d8f6) ended in `SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with the release bars and `signoff/pending` empty. That checkout first built every stage to GDS, ECO included, and passed every own check in a `make signoff` with `--release --record`, which the sign-off command refused at its start because it takes the two flags only in separate runs; the second command rebuilt nothing. Its layout equals that of R15 (commit 95a6ec5, a clean `make signoff SIGNOFF_FLAGS=--record`, `SIGNOFF PASS`), and the release run's record check found its 17 figures equal to those that R15 wrote into `runs/signoff.csv`. The figures below are from R15's record and R16's checks, which agree; records are in [runs/](runs/runs.rst). The test command `.ci/run` passed (10 steps, 0 failed, 18 min) in a clean clone with an empty HOME at commit 885e2a9; the commit after it changes only the README.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1,176 ps, 35 ps uncertainty, 5% OCV | +60.7 ps at SS, +223 ps at TT, +305 ps at FF (sign-off, extracted) | R15, R16 | met |
| hold at SS and FF | 10 ps uncertainty | +28.5 ps at SS, +3.4 ps at FF, in both modes | R15, R16 | met |
| core-domain skew | at most 80 ps | 75.8 ps (own check, SS) | R15, R16 | met |
| port registers from the mean clock arrival | within 50 ps | 48.3 ps at SS (sign-off and own check) | R15, R16 | met |
| clock slew at register pins | 60 ps at TT | 56.2 ps | R15, R16 | met |
| pixel cycles, four-camera 192x64 workload | at least 95% | 98.13% | R15, R16 (bench `+test=workload`) | met |
| size | about 50,000 cells, WINDOW 3 to 7 | 52,946 cells synthesized (49,854 without buffers and ties) | R15, R16 | met |
| SLVT share | at most 32% of cells | 5.74% of the final cells | R15, R16 | met |
| utilization of the synthesized netlist | 52% | 52.00% | R11, R13, R15, R16 | met |
| outline | 4:1 strip | 102.33 x 409.05 um core (3.997) | R15, R16 | met |
| scan | eight chains balanced within one flop | 1,102 or 1,103 flops; shift simulation passes on the final database | R15, R16 | met |
| cell list | no cell outside the approved list | passes on the netlist and every database, final included | R15, R16 | met |
| routing | no marker, no open or short | sign-off's routing and DRC checks pass; the router's own report after the ECO route is empty | R15, R16 | met |
| static IR drop | at most 2% a rail | 0.80% (5.6 mV) on VDD and VSS at 77.5 mW of workload power, macro power estimated | R15, R16 | met |
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS: 28 pass, 6 not applicable with `--record` (R15); 29 pass, 5 not applicable with `--release` (R16) | R15, R16 | met |

Closed: the specification, reference model and review tables; the RTL, frozen at commit 658d8f6 (WINDOW 3); the self-checking bench (ten runs, all pass on the RTL and on the synthesized and final netlists; mutants and coverage pass in sign-off); equivalence of the final netlist with the synthesized one and with the RTL; crossings, structure, DRC, LVS, routing, macros, power grid, static IR drop, placement, parasitics, timing in both modes at SS, TT and FF, clocks, electrical rules, constraints; the library build and list check; synthesis, floorplan with gaps between the macros of a column, power grid, placement with tie cells and port buffers, scan stitching, clock tree, routing, the ECO stage and GDS; the own checks for scan shift, four-state start-up, skew, Vt share and floorplan, and the reset proof of the line buffer's read strobe.

Open and known weaknesses:

- The router's own checker, run afresh over the whole final database of R15 (`runs/probes/router_markers.tcl`), reports 43 markers at a gcell step of 2.428 um, 35 of them on one line at y = 55.0 um on M2; at 2.7 um it reports 1 and at 3.0 um 106, on other lines, and no marker recurs within 0.5 um under a second step. Sign-off's routing check runs the same checker at 2.428 and 3.0 um, finds the same 43 at the first, and reports no violation; its DRC of the GDS passes. Why the checker reports markers on those lines was not traced ([runs/r15_clean_signoff.rst](runs/r15_clean_signoff.rst)). Up to R13 the router's own report of the ECO route also ended with 203 markers that no later check found again; in R15, whose ECO stage changes no clock net, that report is empty.
- Hold at FF is +3.4 ps, skew 75.8 ps against 80 and the port registers 48.3 ps against 50: little margin. The FF hold path runs between two clock-gate branches of the score unit (`u_score.u_isqrt` stage 3 to stage 4), whose capture clock arrives 46 ps after its launch clock (sign-off's FF hold report), and the earliest port registers are the pixel input registers (`u_pixel_input.in_data`), 48.3 ps before the mean arrival at SS.
- The mutants check passes with one survivor in control logic: `u_core_reset.stage_2` stuck at 1 in the reset branch of `u_line_buffer.ram_read` (rtl/line_buffer.sv, line 221), that is, the core reset taken away from that register alone. No bench run can catch it within the specification: `make check-reset-proof` (`tests/formal/reset_proof.py`, in CI; [runs/reset_proof.rst](runs/reset_proof.rst)) proves, for each of the three bits, that without that reset every other signal of the line buffer, its outputs and RAM pins included, equals the original's in every cycle while every core reset lasts at least two cycles (the specification asks for four), and that the same proof leaves `return_valid` unproven once resets of one cycle are allowed. The survivor stays in sign-off's count; no test was added, since none within the specification can fail on it.
- The timing views of the memories are typical only, and their power is the specification's estimate.

A later RTL change needs a reason from a report, a review or a failing test.

## Use

The project needs the tools of its machine: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, the ASAP7 kit in `$PDK_ROOT/asap7`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-check, library build, list check, bench with coverage and mutants, reset proof of the line buffer, synthesis, placement, floorplan and scan check, early sign-off |
| `make lib` | reduced Liberty and LEF views from the kit (`flow/lib/build_lib.py`) |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make place` | floorplan, power grid, global placement, scan stitching, detailed placement |
| `make cts groute route eco finish` | clock tree, global and detailed routing, ECO, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every stage, the own checks on the final database and the reset proof, then the whole sign-off run (`SIGNOFF_FLAGS=--record` records its figures, `--release` applies the release bars; the two go in separate runs) |
| `make bench` | `signoff run signoff/gftt.toml --only lock,design,bench` |
| `make check-scan check-xprop check-vt check-skew check-floorplan check-cells check-reset-proof` | the project's own checks |
| `make picture` | a picture of a stage's database |

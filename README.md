# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one frame at a time and one pixel a cycle at 850 MHz, computes central-difference gradients, sums their products over a 3x3 window, scores each pixel by the smaller eigenvalue of the structure tensor, keeps strict 3x3 maxima and the best six per 64x64 cell, and walks the candidates in descending score order against an occupancy grid that already holds the tracker's features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a 4:1 strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r10_route.png" width="110" alt="routed layout of gftt, run R10">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review findings with their tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The latest whole sign-off run (`signoff run signoff/gftt.toml`, run R10, `make signoff` from a clean checkout of the scripts of commit 9113894 with the ECO stage of ea6e3f0, RTL of commit 658d8f6) ended in SIGNOFF FAIL with 24 checks passing; its open items are listed in [signoff/pending](signoff/pending), each with the ECO-stage fix that the next run carries. Other figures come from the runs named in the table; records are in [runs/](runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1,176 ps, 35 ps uncertainty, 5% OCV | +16.4 ps at SS (sign-off, extracted) | R10 | met |
| hold at SS and FF | 10 ps uncertainty | func: -0.05 ps at FF on one scan-input path; shift: -16.0 ps at FF on the ring-to-core chain hop (150 ps margin) | R10 | open |
| core-domain skew | at most 80 ps | 73.8 ps (sign-off and own check, SS) | R10 | met |
| port registers from the mean clock arrival | within 50 ps | 46.9 ps at SS (sign-off and own check) | R10 | met |
| clock slew at register pins | 60 ps at TT | 68.7 ps on 4 of 8,820 pins | R10 | open |
| pixel cycles, four-camera 192x64 workload | at least 95% | 98.13% | R10 (bench `+test=workload`) | met |
| size | about 50,000 cells, WINDOW 3 to 7 | 52,946 cells synthesized (49,854 without buffers in R08) | R10, R08 | met |
| SLVT share | at most 32% of cells | 5.77% of the final cells | R10 | met |
| utilization of the synthesized netlist | 52% | 52.00% | R10 | met |
| outline | 4:1 strip | 102.33 x 409.05 um core (3.997) | R10 | met |
| scan | eight chains balanced within one flop | 1,102 or 1,103 flops; shift simulation passes on the final database | R10 | met |
| cell list | no cell outside the approved list | passes on the netlist and every database, final included | R10 | met |
| routing | no marker, no open or short | routing and DRC checks pass | R10 | met |
| static IR drop | at most 2% a rail | 0.80% (5.6 mV) at 77.4 mW of workload power, macro power estimated | R10 | met |
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; electrical (scan-output buffers), slack (hold at FF), clocks (slew) and record fail | R10 | open |

Closed: the specification, reference model and review tables; the RTL, frozen at commit 658d8f6 (WINDOW 3); the self-checking bench (ten runs, all pass on the RTL and on the synthesized and final netlists; mutants and coverage pass in sign-off); equivalence of the final netlist with the synthesized one and with the RTL; crossings, structure, DRC, LVS, routing, macros, power grid, static IR drop, placement, parasitics, constraints; the library build and list check; synthesis, floorplan with gaps between the macros of a column, power grid, placement with tie cells and port buffers, scan stitching, clock tree, routing, the ECO stage and GDS; the own checks for scan shift, four-state start-up, skew, Vt share and floorplan.

Open: the items in `signoff/pending`. The ECO stage now carries a fix for each (scan-output buffers, 200 ps of hold uncertainty on the chain hop, 25 ps of hold uncertainty on the port registers, a driver of its own for a memory clock pin far from its leaf). Run R11 applied them to a fresh routed database (clean after detailed routing), but its ECO route stopped once with DRT-1231 on a scan-enable pin that the stage had not touched, and the route that ran again in the same session ended with 203 markers, most between clock nets and the rails ([runs/r11_third_pass.rst](runs/r11_third_pass.rst)); the sign-off figures above therefore stay those of R10, and the ECO stage's clock change and its retry need rework. `make signoff` ran from a clean checkout for R10, with the ECO stage updated between stages as the record says. A later RTL change needs a reason from a report, a review or a failing test.

## Use

The project needs the tools of its machine: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, the ASAP7 kit in `$PDK_ROOT/asap7`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-check, library build, list check, bench with coverage and mutants, synthesis, placement, floorplan and scan check, early sign-off |
| `make lib` | reduced Liberty and LEF views from the kit (`flow/lib/build_lib.py`) |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make place` | floorplan, power grid, global placement, scan stitching, detailed placement |
| `make cts groute route eco finish` | clock tree, global and detailed routing, ECO, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every stage, the own checks on the final database, then the whole sign-off run (`SIGNOFF_FLAGS=--record` records its figures) |
| `make bench` | `signoff run signoff/gftt.toml --only lock,design,bench` |
| `make check-scan check-xprop check-vt check-skew check-floorplan check-cells` | the project's own checks |
| `make picture` | a picture of a stage's database |

# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one frame at a time and one pixel a cycle at 850 MHz, computes central-difference gradients, sums their products over a 3x3 window, scores each pixel by the smaller eigenvalue of the structure tensor, keeps strict 3x3 maxima and the best six per 64x64 cell, and walks the candidates in descending score order against an occupancy grid that already holds the tracker's features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a 4:1 strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r11_route.png" width="110" alt="routed layout of gftt, run R11">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review findings with their tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is signed off: one `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 387243f (run R13; RTL of commit 658d8f6) built every stage to GDS, ECO included, passed every own check on the final database and ended in `SIGNOFF PASS gftt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (the record check does not apply in a run that records), with `signoff/pending` empty. Its layout and figures are byte for byte those of run R11, whose database the whole sign-off R12 had already passed (`SIGNOFF PASS gftt: 29 passed`, record check included). The figures below are from `runs/signoff.csv`, written by R11 and rewritten unchanged by R13; records are in [runs/](runs/runs.rst). The test command `.ci/run` passed (9 steps, 0 failed, 21 min) in a clean clone with an empty HOME at commit 2cc930f; later commits change only the README and records under `runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1,176 ps, 35 ps uncertainty, 5% OCV | +55.1 ps at SS, +218 ps at TT, +303 ps at FF (sign-off, extracted) | R11, R13 | met |
| hold at SS and FF | 10 ps uncertainty | +27.2 ps at SS, +1.8 ps at FF, in both modes | R11, R13 | met |
| core-domain skew | at most 80 ps | 78.5 ps (sign-off and own check, SS) | R11, R13 | met |
| port registers from the mean clock arrival | within 50 ps | 49.9 ps at SS (sign-off and own check) | R11, R13 | met |
| clock slew at register pins | 60 ps at TT | 54.0 ps | R11, R13 | met |
| pixel cycles, four-camera 192x64 workload | at least 95% | 98.13% | R11, R13 (bench `+test=workload`) | met |
| size | about 50,000 cells, WINDOW 3 to 7 | 52,946 cells synthesized (49,854 without buffers and ties) | R11, R13 | met |
| SLVT share | at most 32% of cells | 5.73% of the final cells | R11, R13 | met |
| utilization of the synthesized netlist | 52% | 52.00% | R11, R13 | met |
| outline | 4:1 strip | 102.33 x 409.05 um core (3.997) | R11, R13 | met |
| scan | eight chains balanced within one flop | 1,102 or 1,103 flops; shift simulation passes on the final database | R11, R13 | met |
| cell list | no cell outside the approved list | passes on the netlist and every database, final included | R11, R13 | met |
| routing | no marker, no open or short | sign-off's routing and DRC checks pass | R11, R13 | met |
| static IR drop | at most 2% a rail | 0.80% (5.6 mV) at 77.5 mW of workload power, macro power estimated | R11, R13 | met |
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable (R12); 28 pass, 6 not applicable with `--record` (R13) | R12, R13 | met |

Closed: the specification, reference model and review tables; the RTL, frozen at commit 658d8f6 (WINDOW 3); the self-checking bench (ten runs, all pass on the RTL and on the synthesized and final netlists; mutants and coverage pass in sign-off); equivalence of the final netlist with the synthesized one and with the RTL; crossings, structure, DRC, LVS, routing, macros, power grid, static IR drop, placement, parasitics, timing in both modes at SS, TT and FF, clocks, electrical rules, constraints; the library build and list check; synthesis, floorplan with gaps between the macros of a column, power grid, placement with tie cells and port buffers, scan stitching, clock tree, routing, the ECO stage and GDS; the own checks for scan shift, four-state start-up, skew, Vt share and floorplan.

Open and known weaknesses:

- The router's own report of the ECO route (R11, and R13 again) ends with 203 markers: 160 spacing and 3 end-of-line markers, nearly all on clock nets, 6 cut spacing markers and 34 shorts, 25 of them between two signal nets, mostly nets that the ECO stage added. The router's own checker, run afresh over the whole saved database (`runs/probes/router_markers.tcl`), finds none of the 203 again, and sign-off's routing and DRC checks find no marker, open or short; why the router's last iteration reports them was not found. The incremental route had stopped once with DRT-1231 on a scan-enable pin that the ECO stage had not touched, and ran again in the same session ([runs/r11_third_pass.rst](runs/r11_third_pass.rst)).
- The memory clock drivers for the east column are added by the ECO stage, not by the clock-tree stage, which still hangs those memories on leaves 45 to 78 um away. A trial that builds them in the clock-tree stage (R14, [runs/r14_trial_macro_clock.rst](runs/r14_trial_macro_clock.rst)) matched the signed-off flow through detailed routing; its ECO route had not ended when it was recorded, and the change is not in the signed-off flow.
- Hold at FF is +1.8 ps, skew 78.5 ps against 80 and the port registers 49.9 ps against 50: little margin.
- The timing views of the memories are typical only, and their power is the specification's estimate.

A later RTL change needs a reason from a report, a review or a failing test.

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

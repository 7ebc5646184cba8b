# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one frame at a time and one pixel a cycle at 850 MHz, computes central-difference gradients, sums their products over a 3x3 window, scores each pixel by the smaller eigenvalue of the structure tensor, keeps strict 3x3 maxima and the best six per 64x64 cell, and walks the candidates in descending score order against an occupancy grid that already holds the tracker's features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a 4:1 strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r07_route.png" width="110" alt="routed layout of gftt">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review findings with their tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. Figures come from the runs named in the table (records in [runs/](runs/runs.rst)); the RTL and bench figures are from commit 8227b18.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1,176 ps, 35 ps uncertainty, 5% derate | +3.7 ps after the clock tree, +12.1 ps at global route (placement parasitics) | R06, R05 | not yet on extracted parasitics |
| hold at SS and FF | 10 ps uncertainty | +14.7 ps after the clock tree | R06 | not yet on extracted parasitics |
| core-domain skew | at most 80 ps | 64.8 ps at SS, 42.8 ps at FF | R06 | met at placement parasitics |
| port registers from the mean clock arrival | within 50 ps | 32.5 ps | R06 | met at placement parasitics |
| pixel cycles, four-camera 192x64 workload | at least 95% | 98.13% | bench `+test=workload` | met on RTL |
| size | about 50,000 cells, WINDOW 3 to 7 | 52,959 cells at WINDOW 3 | R01, R03 | met |
| SLVT share | at most 32% of cells | 6.7% of placed cells | R03 | met at placement |
| utilization of the synthesized netlist | 52% | 52.00% | R03 | met |
| outline | 4:1 strip | 102.33 x 409.05 um core (3.997) | R03 | met |
| scan | eight chains balanced within one flop | 1,102 or 1,103 flops; shift simulation passes | R03 | met |
| cell list | no cell outside the approved list | passes on the netlist and every database so far | R03 to R06 | met to the clock tree |
| global-route overflow | none | 0 | R05 | met |
| static IR drop | at most 2% a rail | not run | | open |
| sign-off in both modes at every corner | SIGNOFF PASS | not run on a routed design | | open |

Closed: the specification, reference model and review tables; the full RTL with all 13 macros; the self-checking bench (ten runs, all pass on the RTL and on the synthesized and placed netlists from random and all-ones starts; mutants 30 of 30 and 19 of 20 in control logic; coverage 99.7% of lines and 99.6% of branches); the library build and list check; synthesis; floorplan, power grid, placement and scan stitching; the clock tree; the own checks for scan shift, start-up from unknown state, skew, Vt share and floorplan.

The RTL is frozen at commit 658d8f6 (WINDOW 3); the outline is that of the frozen netlist, and a later RTL change needs a reason from a report, a review or a failing test.

Open: detailed routing, the ECO stage, GDS and the whole sign-off run. The whole run has not been made yet, so no item stands in `signoff/pending`.

## Use

The project needs the tools of its machine: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, the ASAP7 kit in `$PDK_ROOT/asap7`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-check, library build, list check, bench with coverage and mutants, synthesis, placement, floorplan and scan check, early sign-off |
| `make lib` | reduced Liberty and LEF views from the kit (`flow/lib/build_lib.py`) |
| `make synth` | synthesis in OpenROAD-flow-scripts |
| `make place` | floorplan, power grid, global placement, scan stitching, detailed placement |
| `make cts groute route eco finish` | clock tree, global and detailed routing, ECO, fill and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every stage, the own checks on the final database, then the whole sign-off run |
| `make bench` | `signoff run signoff/gftt.toml --only lock,design,bench` |
| `make check-scan check-xprop check-vt check-skew check-floorplan check-cells` | the project's own checks |
| `make picture` | a picture of a stage's database |

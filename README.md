# gftt: good-features-to-track corner selector

`gftt` selects the features that the tracker of a visual-inertial odometry chip follows. It takes 8-bit pixels from four 1280x800 global-shutter cameras, one frame at a time and one pixel a cycle at 850 MHz, computes central-difference gradients, sums their products over a 3x3 window, scores each pixel by the smaller eigenvalue of the structure tensor, keeps strict 3x3 maxima and the best six per 64x64 cell, and walks the candidates in descending score order against an occupancy grid that already holds the tracker's features. It is one flat level on a reduced ASAP7 cell list, with 13 SRAM macros, in a 4:1 strip between the frame-buffer reader (west) and the tracker (east).

<img src="runs/r07_route.png" width="110" alt="routed layout of gftt">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review findings with their tests in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The first whole sign-off run (`signoff run signoff/gftt.toml`, run R08, on the routed design of R07 without the ECO stage, scripts of commit ffb15be) failed on the items listed in [signoff/pending](signoff/pending). Other figures come from the runs named in the table; records are in [runs/](runs/runs.rst).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup at SS | 1,176 ps, 35 ps uncertainty, 5% OCV | +4.9 ps at SS, +156 ps at TT, +232 ps at FF (sign-off, extracted) | R08 | met |
| hold at SS and FF | 10 ps uncertainty | func: +22.2 ps at SS, -10.7 ps at FF (16 ring-input endpoints); shift: -417 ps on crossings into synchronizers | R08 | open |
| core-domain skew | at most 80 ps | 76.2 ps (sign-off and own check) | R08, R07 | met |
| port registers from the mean clock arrival | within 50 ps | 43.4 ps | R07 | met |
| clock slew at register pins | 60 ps at TT | 88.6 ps on 12 of 8,820 pins | R08 | open |
| pixel cycles, four-camera 192x64 workload | at least 95% | 98.13% | bench `+test=workload` | met |
| size | about 50,000 cells, WINDOW 3 to 7 | 52,959 cells synthesized (49,854 without buffers) | R01, R08 | met |
| SLVT share | at most 32% of cells | 5.81% of the final cells | R07 | met |
| utilization of the synthesized netlist | 52% | 52.00% | R03 | met |
| outline | 4:1 strip | 102.33 x 409.05 um core (3.997) | R03 | met |
| scan | eight chains balanced within one flop | 1,102 or 1,103 flops; shift simulation passes on the final database | R07 | met |
| cell list | no cell outside the approved list | passes on the netlist and every database, final included | R03 to R07 | met |
| routing | no marker, no open or short | 9 M4 spacing markers where abutted macros meet; 1 short of a VDD rail into the heap macro | R08 | open |
| static IR drop | at most 2% a rail | 0.79% (5.5 mV) at 77.4 mW of workload power, macro power estimated | R08 | met |
| sign-off in both modes at every corner | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; routing, slack, clocks and electrical fail | R08 | open |

Closed: the specification, reference model and review tables; the RTL, frozen at commit 658d8f6 (WINDOW 3); the self-checking bench (ten runs, all pass on the RTL and on the synthesized and final netlists from random and all-ones starts; mutants 30 of 30 and 19 of 20 in control logic; coverage 99.7% of lines and 99.6% of branches); equivalence of the final netlist with the synthesized one and with the RTL; crossings, structure, DRC, LVS, macros, power grid, static IR drop, placement, parasitics, constraints; the library build and list check; synthesis, floorplan, power grid, placement, scan stitching, clock tree, routing and GDS; the own checks for scan shift, four-state start-up, skew, Vt share and floorplan.

Open: the items in `signoff/pending`, each with its cause and fix; the ECO stage, which is written but has not run on the routed database; a `make signoff` from a clean checkout. A later RTL change needs a reason from a report, a review or a failing test.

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

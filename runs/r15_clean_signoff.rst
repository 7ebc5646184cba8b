R15: memory clock drivers in the clock-tree stage, one ``make signoff`` from a clean checkout
=============================================================================================

The R14 trial moved the memory clock drivers from the ECO stage into the
clock-tree stage and matched the signed-off flow through detailed routing,
but its ECO route was not seen to end. Commit 95a6ec5 takes the change of
``cts.tcl`` and ``eco.tcl`` from that trial into the flow and keeps the
detailed route on twelve threads, as in R13. A clean clone of that commit,
with ``build/`` a link to an empty folder, ran one command on a new machine
of the same kind (15 cores, 47 GB)::

    make signoff SIGNOFF_FLAGS=--record

No file of the checkout was edited during the run. RTL of commit 658d8f6,
as in R13.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 13:07
     - 52,946 cells (``synth_cells``), as R13
   * - floorplan, power grid
     - 13:09
     - as R13
   * - global placement, scan, detailed placement
     - 13:18
     - as R13
   * - clock tree
     - 13:24
     - five memories get a driver (below); setup +9.64 ps, hold +14.63 ps
       (flow's own figures, SS and FF); skew 76.90 ps
   * - global route
     - 13:42
     - no overflow; setup +7.53 ps, hold +15.00 ps
   * - detailed route
     - 14:39
     - 0 markers (50 min, 12 threads, 25,977 MB peak); extracted setup
       +84.17 ps, hold +1.17 ps, as the trial on eight threads
   * - ECO
     - 15:45
     - 726 new or resized cells, no memory clock driver; route 833, 193,
       193, 3, then 0 markers (48 min, 26,017 MB peak); setup +89.35 ps, hold
       +14.30 ps
   * - finish and views
     - 15:50
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC; setup
       +57.26 ps, hold +28.53 ps at SS
   * - own checks
     - about 16:04
     - all pass (below)
   * - sign-off
     - 16:40
     - ``SIGNOFF PASS`` (2,175 s)

The whole command took 3 h 36 min and ended with exit status 0. Its peak
memory was not measured; the router's own figures are given above.

The clock-tree stage's lines for the memories::

    clock: u_accept.g_grid_ram\[0\].u_ram.u_macro 45.2 um from clkbuf_leaf_49_clock_tree_3_4 gets clock_macro_buffer_0
    clock: u_accept.g_grid_ram\[1\].u_ram.u_macro 50.1 um from clkbuf_leaf_37_clock_tree_3_5 gets clock_macro_buffer_1
    clock: u_accept.g_grid_ram\[2\].u_ram.u_macro 57.0 um from clkbuf_4_5_0_clock_tree_3_6 gets clock_macro_buffer_2
    clock: u_accept.g_grid_ram\[3\].u_ram.u_macro 77.2 um from clkbuf_1_0__f_clock_tree_3_7 gets clock_macro_buffer_3
    clock: u_accept.u_ends_ram.u_macro 78.4 um from clkbuf_1_1__f_clock_tree_3_7 gets clock_macro_buffer_4
    clock: u_accept.u_list_ram.u_macro on clknet_leaf_75_clock_tree_3_3, 17.8 um from its driver

The other seven memories lie 4.3 to 26.5 um from their leaf drivers and join
the leaf as before.

ECO route
---------

In R11 and R13 the ECO stage added these five drivers on the routed
database and took up the leaf wires to the memories. Its incremental route
stopped once with DRT-1231 and then ended with 203 markers in the router's
own report, 160 of them spacing markers on clock nets. In R15 the ECO stage
changes no clock net. Its route read::

    [INFO DRT-0199]   Number of violations = 833.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

with no DRT-1231, and ``6_eco_drc.rpt`` is empty. The ECO stage took 66
minutes in place of 115.

Own checks on the final database, from the run's log::

    check_cells: PASS: 11 files, 1317596 instances, 143 macros, 0 outside the list (0 masters)
    floorplan check: pass
    clk_core  SS        8592    442.6    518.5    491.2    75.8    139     -48.3  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    clk_core  FF        8592    281.8    331.9    313.3    50.1    139     -31.2  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    check_skew: PASS: build/pnr/6_final.odb
    check_vt: PASS: SLVT 5.74% of cells, at most 32%
    scan_shift: PASS: 8 chains, 1359 shift cycles
    xprop: PASS

Sign-off, the last lines of the run::

    PASS  ir           2 of 2 items passed, 1734 s
    PASS  routing      6 of 6 items passed, 2175 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS gftt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command rewrote ``runs/signoff.csv`` with the figures below.

Figures against R13
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R13
     - R15
   * - setup at SS, TT, FF (sign-off)
     - +55.1, +218, +303 ps
     - +60.7, +223, +305 ps
   * - hold at SS, TT, FF, both modes (sign-off)
     - +27.2, +10.7, +1.8 ps
     - +28.5, +11.6, +3.4 ps
   * - core-domain skew at SS (own check)
     - 78.5 ps
     - 75.8 ps
   * - port registers from the mean arrival at SS
     - 49.9 ps
     - 48.3 ps (sign-off and own check)
   * - clock slew at register pins, TT (sign-off)
     - 54.0 ps
     - 56.2 ps
   * - IR drop, VDD and VSS (sign-off)
     - 0.80%
     - 0.80%, 0.80% (5.59 and 5.61 mV)
   * - workload power at TT (sign-off)
     - 77.48 mW
     - 77.48 mW
   * - cell area, wire (sign-off)
     - 8,216 um2, 361,987 um
     - 8,212 um2, 361,927 um
   * - SLVT share (own check)
     - 5.73%
     - 5.74%
   * - router's report after the ECO route
     - 203 markers
     - 0

The clock slew at TT rose by 2.2 ps, at the same register pin
(``u_pixel_input.in_data[3]``); its cause was not traced.

Fresh check of the final database
---------------------------------

The probe ``runs/probes/router_markers.tcl`` ran the router's checker over
the whole of R15's ``6_final.odb`` (4 threads) after the run. It took
under four minutes and found 43 markers, against 37 in R11's final database::

    router report: 0 markers {}
    fresh check:   43 markers {'Metal Spacing': 5, 'Lef58EolKeepOut': 34, 'Corner Spacing': 2, 'Lef58SpacingEndOfLine': 1, 'Min Width': 1}

35 of them lie on one line at y = 55.0 um, all on M2 (R11: 25 of 37 on
that line), where sign-off's routing check, which runs the same checker,
reports no violation. What the probe
sees on that line was not found; it is the same open question as in R11,
now without the router's 203 markers beside it.

The probe was then run again on the same database at three gcell steps
(``PROBE_STEP``; 4 threads each), and ``compare_markers.py`` set each result
beside the others::

    STEP 2.428 um  MARKERS 43   35 on M2 at y = 55.0 um
    STEP 2.7 um    MARKERS 1    on M2 at y = 318.2 um
    STEP 3.0 um    MARKERS 106  25 on M2 at y = 340.0 um, 18 at 227.0, 16 at 151.0, 13 at 38.0
    2.428 against 3.0, 2.428 against 2.7, 3.0 against 2.7: router markers found again by the fresh check: 0

No marker recurs within 0.5 um under a second grid: what the checker reports
depends on the grid that it runs over, and the lines of markers move with it.
Sign-off's routing check logs the same: in its folder of R15
(``routing/tile17*.log`` and ``tile21*.log``) the checker ran over three strips
at a 2.428 um step and found 24, 16 and 3 markers, the probe's 43 at the same
places (43 of 43 found again), and at a 3.0 um step 3, 4 and 4, none of them
among the probe's 106 at that step over the whole die; the check reported no
violation.
Sign-off's DRC of the GDS also passes. Why the checker finds markers on these
lines was not traced.

The routed block of R15 (``make picture`` on ``6_final.odb``; macros
orange, pins red, signal wires blue):

.. image:: r15_route.png
   :width: 150

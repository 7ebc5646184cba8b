R13: one ``make signoff`` from a clean checkout, every stage to GDS and the whole sign-off
=========================================================================================

A clean clone of commit 387243f, with ``build/`` a link to an empty folder,
ran one command::

    make signoff SIGNOFF_FLAGS=--record

It built the reduced library, synthesis, floorplan, power grid, placement
with scan stitching, clock tree, global and detailed routing, the ECO stage,
fill and the hand-off views, ran the own checks on the final database, then
``signoff run signoff/gftt.toml --record``. No file of the checkout was
edited during the run. RTL of commit 658d8f6; flow scripts as in R11 and
R12 (no stage input changed since commit 290072a).

The machine ran another job beside it from the end of the ECO stage on (a
trial's detailed route on eight threads); the stages keep their pinned thread
counts, so that changes only their times.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 05:47
     - 52,946 cells (``synth_cells``), 8,820 flops
   * - floorplan, power grid
     - 05:49
     - as R11
   * - global placement, scan, detailed placement
     - 05:57
     - as R11
   * - clock tree
     - 06:03
     - setup +9.61 ps, hold +14.66 ps (flow's own figures, SS and FF)
   * - global route
     - 06:19
     - no overflow; setup +7.27 ps, hold +15.00 ps
   * - detailed route
     - 07:10
     - 0 markers at the end (51 min, 12 threads, 25,944 MB peak)
   * - ECO
     - 09:05
     - 720 new or resized cells; DRT-1231 on ``u_score.tag[494]$_DFF_P_/SE``
       in the first route, second route in the same session ended at 203
       markers, as in R11
   * - finish and views
     - 09:09
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - own checks
     - 09:21
     - all pass (below)
   * - sign-off
     - 10:04
     - ``SIGNOFF PASS`` (2,569 s)

The whole command took 4 h 20 min of wall-clock time, with 26.8 GB of peak
resident memory (``/usr/bin/time -v``), and ended with exit status 0.

Own checks on the final database, from the run's log::

    check_cells: PASS: 11 files, 1317774 instances, 143 macros, 0 outside the list (0 masters)
    floorplan check: pass
    clk_core  SS        8592    442.1    520.6    492.3    78.5    139     -49.9  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    check_skew: PASS: build/pnr/6_final.odb
    check_vt: PASS: SLVT 5.73% of cells, at most 32%
    scan_shift: PASS: 8 chains, 1359 shift cycles
    xprop: PASS

Sign-off, the last lines of the run::

    PASS  ir           2 of 2 items passed, 2240 s
    PASS  routing      6 of 6 items passed, 2569 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS gftt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them; the other five have the reasons given in
R12. The command rewrote ``runs/signoff.csv`` with the same content as R11's
record, byte for byte.

Repeatability
-------------

The final DEF (``6_final.def``), the final netlist (``6_final.v``) and the
ECO route's marker report (``6_eco_drc.rpt``) are byte-identical to those of
R11 (``cmp``), and every sign-off figure equals R11's: setup +55.1 ps at SS,
+218 ps at TT and +303 ps at FF; hold +27.2 ps at SS, +10.7 ps at TT and
+1.8 ps at FF in both modes; clock skew 78.5 ps; 8,216 um2 of cells (54.4%
with the macros); 361,987 um of wire; 77.5 mW; IR drop 0.80% (5.6 mV). R11's
layout picture (``r11_route.png``) is therefore also R13's. The flow is
repeatable at its pinned thread counts, and the database that R11 reached in
three ``make`` invocations is the one that a single ``make signoff`` of the
final commit builds.

The ECO route's 203 markers, and the DRT-1231 stop before them, are those of
R11, and the probe of ``r11_third_pass.rst`` applies to them unchanged.

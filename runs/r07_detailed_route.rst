R07: detailed routing of the balanced clock tree
================================================

The global route of R06's clock tree (``build/pnr_b``, commit 3d51200's
scripts) had no overflow, 458,295 um of wire and a hold slack of +14.9 ps;
its one failing setup path (-22.0 ps) is again the ``scan_in[4]`` pin to the
first ``clk_ring`` flop, which exists only while the flow leaves ``scan_en``
free.

The first detailed route, on eight threads with the router's default of 64
iterations, converged quickly and then stalled:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
   * - 0
     - 10,342
   * - 1
     - 718
   * - 2
     - 259
   * - 3
     - 14
   * - 4 to 16
     - 9 (all M4 metal spacing)

From the fifth iteration on it repeated guide-tile and stubborn-tile passes
of about two minutes each without removing a marker, and the database is
written only when the router ends, so the run was stopped at the sixteenth
iteration after 66 minutes. The router now stops after ten iterations
(``-droute_end_iter 10``) and runs on twelve threads; the markers left then
are read from ``5_route_drc.rpt``.

The second detailed route, with those settings, took 53 minutes and gave the
same markers iteration by iteration (10,342, 718, 259, 14, then 9 to the
end). From ``build/pnr_b/logs/5_route.log``::

    Total wire length = 361122 um.
    Total number of vias = 536571.
    worst slack max 44.83
    worst slack min -14.59

(extracted parasitics, SS and FF together, ``scan_en`` free). The finishing
stage, with ``scan_en`` at 0 and the SS parasitics alone, reported +12.7 ps
of setup and +19.97 ps of hold.

All nine markers are M4 spacing at the lower edge of a macro that abuts
another in its column, for example::

    violation type: Metal Spacing
      srcs: net:u_line_buffer.g_line_ram\[2\].u_ram.read_data\[0\] inst:u_suppress.g_score_ram\[0\].u_ram.u_macro
      bbox = (18.8560, 154.2240) - (18.8800, 154.2720) on Layer M4

Each macro's ``read_data[0]`` pin lies 0.224 um above its lower edge, and its
access wire on M4 comes within the spacing rule of the obstruction of the
macro abutting below. The plan's abutment leaves no room for that wire: the
fix is a gap of a few M4 tracks between macros in a column, in the
floorplan, for the next run. The markers stand in ``signoff/pending``.

The ECO stage (``flow/eco.tcl``) was not run on this database for lack of
time; the finishing stage read ``5_route.odb`` directly (``FINISH_INPUT``).

.. image:: r07_route.png
   :width: 150

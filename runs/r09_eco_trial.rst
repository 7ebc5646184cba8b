R09: first run of the ECO stage on the routed database of R07
==============================================================

The ECO stage (``flow/eco.tcl``, scripts of commit 7552213) ran on the routed
database of R07 (``build/pnr_b/5_route.odb``, macros abutting in their
columns) with the route stage's SPEF at SS and FF, ``scan_en`` free and
160 ps of hold uncertainty from ``clk_ring`` to ``clk_core`` on the chain hop.

Before repair, from ``build/pnr_b/6_eco_before.rpt`` and the log::

    worst slack max 44.83
    worst slack min -174.07
    u_score...passed[250]$_DFF_P_/D  320.00 1451.56 -1131.56 (VIOLATED)

The 23 pins over the slew limit are those of R08. Their net is driven by one
``TIELOx1`` with 47 loads spread over the block: synthesis leaves one tie cell
for each constant. The placement stage now gives each load a tie cell of its
own (``repair_tie_fanout``) for the next pass.

Repair, from the log::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 317 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 348 hold buffers.
    eco: 359 new or resized cells

The incremental detailed route then ran its first iteration over the whole
block (14 minutes on eight threads, 24 GB, 502 markers at 90%) and stopped::

    [ERROR DRT-1231] Pin u_accept.g_grid_ram\[2\].u_ram.u_macro/rd_out[0] does not have access point
    Error: eco.tcl, 75 DRT-1231

The pin is the lowest data pin of a macro that abuts the one below it, the
place of the nine M4 spacing markers of R07: the router of R07 reached it
only with a marker, and the incremental route finds no access point at all.
No ECO database was written.

Diagnosis and decision: the ECO stage cannot finish on a floorplan with
abutting macros. The second pass (R10) starts again from the floorplan with
gaps of 1.0 to 1.5 um between the macros of a column, the tie cells, port
buffers and shift-mode exceptions, and runs the ECO stage on its own routed
database.

R11: third pass, with the scan input of the ring chain on clk_ring and the ECO fixes of R10
==========================================================================================

A clean checkout of commit 34d2f8b (``build/`` a link to an empty folder)
ran ``make groute``; the checkout was then updated to commits that change
only the ECO stage (ea6e3f0, b333e7d, c4a8189), and ``make signoff`` went on
from detailed routing. After the first ECO try (below) the checkout was
updated to 290072a, and ``make signoff SIGNOFF_FLAGS=--record`` went on
from the ECO stage. From 34d2f8b to 290072a only ``flow/eco.tcl``, the
Makefile's sign-off flags, ``signoff/pending`` and documents changed, so
every stage's inputs are those of commit 290072a. RTL of commit 658d8f6.

Changes against R10
-------------------

- Functional constraints: the scan input of the chain that starts on
  ``clk_ring`` flops is timed on ``clk_ring`` (R10's global-route miss of
  -59.2 ps on ``scan_in[4]``).
- ECO stage: scan-output buffers, 200 ps of hold uncertainty on the chain
  hop, a BUFx12 of its own for each memory clock pin more than 30 um from its
  leaf driver, and 25 ps of hold uncertainty on the registers that the data
  inputs reach.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's own timing at SS and FF, ``scan_en`` free after the tree)
   * - placement
     - same floorplan as R10
   * - global route
     - no overflow; setup +7.3 ps, hold +15.0 ps (R10: -59.2 ps on
       ``scan_in[4]``)
   * - detailed route
     - markers 10,249 in the first iteration, 0 at the end; setup +79.5 ps,
       hold +1.3 ps (extracted)
   * - ECO, first try
     - a 25 ps hold margin on every path: 7,958 endpoints, 7,712 hold
       buffers; stopped before its route
   * - ECO
     - 8 scan-output buffers; 5 memory clock drivers (the east column above
       the candidate store, 45 to 78 um from their leaf drivers); 297 port
       registers at 25 ps; 10 slew nets (14 buffers); 606 hold endpoints
       (693 buffers); 720 new or resized cells

The incremental route of the ECO stage reached 799 and then 200 markers, and
in its third iteration stopped::

    [ERROR DRT-1231] Pin u_score.tag\[494\]$_DFF_P_/SE does not have access point
    eco: u_score.tag\[494\]$_DFF_P_/SE has no access point, the wire of net4095 is taken up and the route runs again

The pin is a scan-enable pin of a flop that the ECO stage did not change; its
net is a branch of the ``scan_en`` buffer tree. The stage took up that net's
wire and ran the route again in the same session (1,017 markers after the
first iteration).

The second route in the same session went 1,017, 405, 410, 206, then 203
markers, and stayed at 203 to the router's 64th iteration (42 minutes). From
``build/pnr/6_eco_drc.rpt``: 160 metal spacing, 34 shorts, 6 cut spacing and
3 end-of-line markers, most of them between clock nets of the tree (for
example ``clknet_0_u_score.gated_clk_band_4``, ``clock_tree_3_1``) and the
VDD and VSS rails or their neighbours. The first route of R10's ECO stage,
with 350 new cells and no clock change, ended with none.

Sign-off runs the router's checker afresh with the technology LEF's rules
and traces every wire, via and pin of the final layout; it found no marker,
no open and no short in this layout (below), and notes that nets with a
non-default rule were held to the LEF's spacing, not to that rule's.

The 203 markers were then sorted by their sources: 157 metal spacing
markers and 3 end-of-line markers on clock nets (106 of them against the
VDD or VSS rails), 3 spacing markers between other nets and the rails, 6
cut spacing markers, and 34 shorts, 25 of them between two signal nets, most
of them a net that the ECO stage had added (for example ``net2302`` and
``net11821`` on M2 at 49.96, 191.11 um). The shorts are not misses of the
non-default rule, so the first reading above (all 203 misses of that rule)
was wrong. A probe (``runs/probes/router_markers.tcl``) then ran the router's
own checker over the whole of the saved ``6_final.odb`` (4 threads, 3 min
47 s), and ``runs/probes/compare_markers.py`` set its markers beside the
203::

    router report: 203 markers {'Short': 34, 'Metal Spacing': 160, 'Lef58CutSpacingTable': 6, 'Lef58EolKeepOut': 3}
    fresh check:   37 markers {'Metal Spacing': 4, 'Lef58EolKeepOut': 28, 'Min Width': 3, 'Lef58SpacingEndOfLine': 1, 'Corner Spacing': 1}
    router markers found again by the fresh check: 0

None of the router's 203 markers is found again in the saved layout,
``6_eco.odb`` gave the same answer in the box around the first short, and
the comparison found all 203 when the router's report was set beside itself.
Of the fresh check's own 37 markers, 25 lie on one line at y = 55.0 um;
sign-off runs the same checker in strips at two gcell grids and reports no
violation. Why the router's last iteration reports markers that its own
checker does not find in the database that it wrote was not found. Next:
take the memory clock drivers into the clock-tree stage, so that the ECO
route changes no clock net, and run a route that follows DRT-1231 in a
session of its own.

After the ECO stage: setup +84.7 ps and hold +12.8 ps in the flow's own
figures (with the extra hold uncertainty of the chain hop and the port
registers); the finishing stage placed 650,001 fill cells and read setup
+49.9 ps and hold +27.3 ps at SS with ``scan_en`` at 0.

Own checks on the final database, all pass::

    check_cells: PASS: 11 files, 1317774 instances, 143 macros, 0 outside the list (0 masters)
    floorplan check: pass
    clk_core  SS        8592    442.1    520.6    492.3    78.5    139     -49.9  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    clk_core  FF        8592    281.4    332.3    314.2    51.0    139     -32.5  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    check_vt: PASS: SLVT 5.73% of cells, at most 32%
    scan_shift: PASS: 8 chains, 1359 shift cycles
    xprop: 3705 samples, 0 unknown control output values, pix_ready high in 2740 core cycles

Sign-off
--------

``signoff run signoff/gftt.toml --record`` (from ``make signoff
SIGNOFF_FLAGS=--record``), 1,340 s::

    SIGNOFF FAIL gftt (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of the three failed checks passes; each fails only on the pending
rows of R10, under which nothing fails any more, for example::

    fail pending/hold/func/FF: nothing fails under the pending row gftt:slack:hold/func/FF: remove the row
    slew/func/TT pass 53.951 ps (at most 60), u_pixel_input.in_data[3]$_DFF_P_/CLK; 0 of 8820 pins over
    port_buffers pass 0 ports meet logic with no buffer or pad between
    hold/func/FF pass 0.001783 ns (at least 0), u_score.u_isqrt.g_stage[3].g_more.rest[22]$_DFF_P_/QN to ...
    hold/shift/FF pass 0.001783 ns (at least 0), ...
    rules pass 0 violations
    shorts pass 0 shorts

Figures (``runs/signoff.csv``): setup +55.1 ps at SS, +218 ps at TT and
+303 ps at FF; hold +27.2 ps at SS, +10.7 ps at TT and +1.8 ps at FF in both
modes; clock skew 78.5 ps; port registers 49.9 ps from the mean arrival;
clock slew 54.0 ps at TT; IR drop 0.80% (5.6 mV) at 77.5 mW; 8,216 um2 of
cells (54.4% with the macros); 361,987 um of wire. The pending rows were then
removed (commit bc37898), and the whole sign-off ran again on the same
database (R12).

The routed block of R11 (``make picture`` on ``6_final.odb``; macros
orange, pins red, signal wires blue):

.. image:: r11_route.png
   :width: 150

R12: the whole sign-off on R11's database, with the pending list empty
--------------------------------------------------------------------

``signoff run signoff/gftt.toml --out build/signoff/final`` in the same
checkout, updated to commit bc37898 (empty ``signoff/pending``, R11's
``runs/signoff.csv``; no stage input changed), 1,361 s::

    PASS  electrical   13 of 13 items passed, 551 s
    PASS  slack        36 of 36 items passed, 565 s
    PASS  clocks       16 of 16 items passed, 904 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1361 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, with the command's reasons: frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no view is
listed), levels (no hardened block), faults (none listed). The DRC deck ran
on 93 of the die's 462 windows, as the command chooses them; the memories are
black boxes taken as their LEF pins, with typical timing views only.


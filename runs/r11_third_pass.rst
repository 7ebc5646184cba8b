R11: third pass, with the scan input of the ring chain on clk_ring and the ECO fixes of R10
==========================================================================================

A clean checkout of commit 34d2f8b (``build/`` a link to an empty folder)
ran ``make groute``; the checkout was then updated to commits that change
only the ECO stage (ea6e3f0, b333e7d, c4a8189), and ``make signoff`` went on
from detailed routing. After the first ECO try (below) the checkout was
updated to 290072a, which again changes only the ECO stage and the
documents, and ``make signoff SIGNOFF_FLAGS=--record`` went on from the ECO
stage. Every stage's inputs are therefore those of commit 290072a. RTL of
commit 658d8f6.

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

Diagnosis so far (read from the report, not tested): the memory clock
drivers move three upper-level clock nets, which carry the tree's
non-default rule, and the route that runs again in the same session after
DRT-1231 starts from the first attempt's partial wiring. Next: take the
memory clock drivers into the clock-tree stage, where the tree is routed
with everything else, and run a route that follows DRT-1231 in a session of
its own.

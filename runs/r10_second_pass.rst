R10: second pass from the floorplan, with the ECO stage, and a whole sign-off run
================================================================================

``make signoff`` in a clean checkout of commit 9113894 (``build/`` a link to
an empty folder), updated before the ECO stage to f7c058d and, after the ECO
stage stopped at once (see below), to 9113894 + f7c058d + the ECO fix of
ea6e3f0 (cherry-picked as 12933e7); ``make signoff`` then went on from the
ECO stage. Synthesis, floorplan to detailed route used the scripts of
9113894, whose stages are those of f7c058d. RTL of commit 658d8f6.

Changes against R07/R08
-----------------------

- Floorplan: the macros of a column stand 1.0 to 1.5 um apart, the rows are
  cut 1.6 um above and below each macro, and every macro edge keeps at least
  0.06 um from the rails of the whole rows beside it. The first placement of
  this pass stopped in ``check_placement`` (DPL-0033): ``tapcell`` had put 35
  tap and end cells in the gaps, which it does not see as blockages; cutting
  the rows fixed it (commit 9113894).
- Placement: a tie cell for each constant load (46 ``TIELOx1``) and port
  buffers (65 inputs, 62 outputs).
- Shift constraints: reset pins with a bound and no hold check; ``clk_ring``
  paths into ``clk_core`` D pins without hold.
- Clock tree: balancing buffers are BUFx8, or BUFx12 behind a BUFx12 leaf.

The floorplan check, changed to test the gaps, fails on the abutting
floorplan of R07 (``PNR_BUILD_DIR=build/pnr_b``), 18 failures, the first::

    FAIL u_suppress.g_score_ram\[2\].u_ram.u_macro and u_suppress.g_score_ram\[1\].u_ram.u_macro stand 0.000 um apart, not 1.0 to 1.5 um
    FAIL the gap between u_suppress.g_score_ram\[2\].u_ram.u_macro and u_suppress.g_score_ram\[1\].u_ram.u_macro is open to cells
    floorplan check: 18 failures

and passes on this pass (``floorplan check: pass``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's own timing at SS and FF, ``scan_en`` free after the tree)
   * - floorplan
     - columns need 390.6 um (west) and 398.0 um (east) of 409.05 um; every
       macro edge 0.066 um or more from a rail
   * - placement
     - setup +53.5 ps, hold +18.2 ps (ideal clocks), 21,859 um2
   * - clock tree
     - 54 leaves balanced; 6,929 hold buffers; setup -5.4 ps (``scan_in[4]``),
       hold +14.7 ps; 22,704 um2
   * - global route
     - no overflow, 458,651 um; setup -59.2 ps on ``scan_in[4]`` to the first
       ``clk_ring`` flop (see below); 348 hold buffers
   * - detailed route
     - 42 minutes on 12 threads; markers 10,260, 647, then 2, 2, 0; 361,574 um;
       setup +78.7 ps, hold +1.5 ps (extracted)
   * - ECO
     - 11 slew nets (15 buffers), 306 hold endpoints (335 buffers), 350 new
       or resized cells; incremental route 546, 175, 168, then 0 markers;
       afterwards setup +79.3 ps, hold +4.7 ps with 160 ps on the chain hop
   * - finish
     - 650,928 fill cells; setup +11.6 ps, hold +20.5 ps (SS, ``scan_en`` at 0)

The ECO stage first stopped at its route (``[ERROR STA-0562] tee
-output_drc is not a known keyword or flag``): ``tee`` took the router's
flag for its own. The route now runs inside a procedure (commit ea6e3f0).

The global-route setup miss is the path from ``scan_in[4]`` through its port
buffer to the SI pin of the first ``clk_ring`` flop of chain 4. The
constraints timed it on the core clock, whose input delay counts the core
tree's 599 ps of latency into a path that ends on a ring flop. The
functional constraints now time that chain's scan input on ``clk_ring``
(commit 34d2f8b, for R11); this pass kept the old constraints.

Own checks on the final database, all pass::

    check_cells: PASS: 11 files, 1317946 instances, 143 macros, 0 outside the list (0 masters)
    floorplan check: pass
    clk_core  SS        8592    445.0    518.8    491.8    73.8    139     -46.9  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    clk_core  FF        8592    282.5    331.4    313.8    48.9    139     -31.3  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    check_vt: PASS: SLVT 5.77% of cells, at most 32%
    scan_shift: PASS: 8 chains, 1359 shift cycles

and the four-state start-up simulation of the synthesized netlist.

Sign-off
--------

``signoff run signoff/gftt.toml --out build/signoff/gftt`` (from ``make
signoff``, without ``--record``), 2,745 s::

    SIGNOFF FAIL gftt (not signed off): 24 passed; failed: routing, electrical, record; open: slack, clocks

Against R08, the routing markers and the short, the slew misses, three of
the eleven unbuffered ports (both resets and ``scan_in[4]``) and the
shift-mode crossing misses are gone.
Routing and DRC pass (the two routing failures are the pending rows of R08,
under which nothing fails any more). Setup is +16.4 ps at SS. What fails::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail hold/func/FF: -4.7e-05 ns (at least 0), scan_in[6] to u_heap.spare_entry[2]$_DFFE_PP_/SI; 1 of 18888 endpoints miss
    fail hold/shift/FF: -0.016039 ns (at least 0), u_config_cdc.u_ring.transfer_set[19]$_DFFE_PP_/QN to u_heap.head_y[4][1]$_DFFE_PP_/SI; 2 of 18896 endpoints miss
    fail slew/func/TT: 68.7 ps (at most 60), u_pixel_input.in_data[3]$_DFF_P_/CLK; 4 of 8820 pins over
    fail exceptions: 11, recorded as 8 (within 0.02)   (record: figures moved since R08; the run did not record)

Diagnosis and the fixes in the ECO stage for R11 (commits b333e7d, c4a8189):

- ``buffer_ports`` leaves out the scan outputs, which the functional
  constraints hold at 0 through their AND gates; the ECO stage now buffers
  each one after its gate.
- The chain hop from the last ``clk_ring`` flop to the first ``clk_core``
  flop needs 23 hold buffers; the flow repaired it for 160 ps, and sign-off
  read it 16.0 ps short of 150 ps at FF. The flow now repairs it for 200 ps.
- A port path at FF that the flow read at 15 ps or more was 0.05 ps short at
  sign-off: the ECO stage's hold margin goes from 15 to 25 ps.
- The four pixel-port flops share a leaf with the ends memory's clock pin,
  78 um away in the north-east corner (and the leaf beside it with
  ``g_grid_ram[3]``, 76.5 um away): the clock tree hangs each memory pin on
  the nearest leaf of its own tree, and the east column is far from most
  leaves. The ECO stage gives every memory clock pin more than 30 um from its
  leaf driver a BUFx12 of its own beside that driver, fed from its input; on
  R10's database that is the five memories of the east column above the
  candidate store, 45 to 78 um away. The clock-tree stage itself should place
  those drivers in the next pass.

The routed block (``make picture`` on ``6_final.odb``; macros orange, pins
red, signal wires blue), with the gaps between the macros of each column:

.. image:: r10_route.png
   :width: 150

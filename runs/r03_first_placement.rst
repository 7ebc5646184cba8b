R03: first placement of the full design at 1,176 ps
===================================================

Synthesis of WINDOW 3 (52,959 cells, 8,820 scan flops, 11.1% SLVT) was
floorplanned from 52% utilization into a core of 102.33 x 409.05 um (aspect
3.997), with the two macro columns, the heap beside the suppression logic and
the pins on their edges. Timing-driven global placement, stitching into eight
chains, ``repair_design`` and detailed placement followed, at 4 threads.

Scan stitching stopped twice on the way, on the macros (their masters count
as sequential) and on the ``dont_touch`` that global placement leaves on
``scan_en``; both were fixed in the scripts. The floorplan check then failed
on every synchronizer, because the second stage's D sits behind an inverter
(the scan flop has only QN); the check now follows inverters, and all eight
chains place each first stage directly before its second stage.

From ``build/pnr/logs/3_place.log``::

    scan: chain 4 scan_in[4] -> scan_out[4], 1102 flops, 228 clk_ring flops first
    scan: 8820 flops in 8 chains, 8 tie-offs removed
    worst slack max 27.53
    worst slack min -3.06
    tns max 0.00
    Design area 21846 um^2 52% utilization.

The setup slack of +27.5 ps meets the aim for this stage (no worse than
-59 ps). Hold is not meaningful before the clock tree. The list check passed
on the synthesized netlist and on every database of the run, and the
floorplan check passed (utilization 52.00% of the synthesized netlist, pin
sides and layers, macro orientation, eight chains of 1,102 or 1,103 flops).

.. image:: r03_place.png
   :width: 150

The picture (``make picture``) shows the west column of pixel-line and
score-line memories, the east column with the candidate store at the south,
the tracker pin gap, the grid and heads-and-tails memories, the heap memory
in the channel, and the standard cells' density in the channel between them.

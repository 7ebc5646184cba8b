R25: the margin ECO's first routes leave about 300 violations
=============================================================

R25 is five runs of the ECO stage (``make eco-margin``) on R24's final
database of release 1.1, from 22:35 to 02:08 UTC, each changing the stage
after reading the one before. The patch (``eco/cones.py``) found 9 changed
sinks, the D pins of the eight ``u_ring_node.ring_out_data`` flops and of
``u_suppress.sup_candidate``, and 73 new flops (24 on ``clk_ring``, 49 on
``clk_core``). Every run added the patch, removed the logic left without
loads, hung the new flops on their units' leaves, put them into the chains
and repaired hold at the patch's own endpoints without an error. None of them
ended in a clean route.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - placement of the new cells
     - router
   * - A
     - 669 cone cells, 143 cells removed, 800 added
     - mean of the connected pins, legalized
     - stopped by ``DRT-1231`` on the scan inputs of
       ``u_tensor.tensor_y[8]`` and ``u_line_buffer.in_y[8]``, which the
       patch did not touch
   * - B
     - as A
     - as A
     - retried after taking up those two nets' wires, then 305 violations
       from the fourth iteration to the 64th
   * - C
     - as A, one scan enable buffer for each clock's new flops, at most eight
       new flops a leaf, two free sites beside each new cell
     - as A
     - 1,594 and 271 violations, the same ``DRT-1231``; stopped by hand for D
   * - D
     - as C
     - 8 x 8 um bins take new cells up to a tenth of their free area
     - 259 violations from the fifth iteration on
   * - E
     - 525 cone cells below 66 nets taken from the database, 113 removed,
       643 added
     - as D
     - 305 violations; the wires of the 242 nets that they named were taken
       up, and the next route read 1,495 and 367, then ``DRT-1231`` again;
       stopped by hand for R26

Run B's report gave 142 shorts, 92 spacing and 57 end-of-line keep-out
violations, nearly all on M2 and M1, 300 of them within x = 30 to 60 um and
y = 140 to 200 um. In run A, 600 of the 800 new cells had landed there,
beside the configuration registers and the roots of the band 3 free tree and
the ``u_tensor`` band 3 gate. The nets most often named were the power rails
(64), the scan enable nets whose new loads had made them rerouted whole, and
the clock roots of that corner. Run D's report named the new flops
themselves in 50 of its shorts, with the wires of nets that the patch had not
touched::

    violation type: Short
        srcs: net:net4068 inst:u_suppress.margin_y_end\[9\]$_DFF_P_
        bbox = (52.1280, 156.7440) - (52.2590, 156.7620) on Layer M2

The cause is in the start database. The ECO removes the fillers, and the new
cells stand where fillers stood, under M1 and M2 wires that the release's
router ran over them. Those nets keep their wires, so the new pins short
them, and the router's repair around them did not clear the shorts in 60
iterations. Spreading the cells (D) and shrinking the patch (E) lowered the
count only a little, because they do not take those wires away. The two
``DRT-1231`` pins sit at x = 48.4 um in the same corner.

The fix that followed, in R26: after detailed placement the stage lists every
net with an M1 or M2 shape or a V1 or V2 via within 50 nm of a new cell
(``eco/overlap_nets.py``) and takes up those wires as well, so that the router
routes them again around the new pins.

Not checked in R25: no run reached the sign-off, so frozen, equivalence,
timing and the own checks were not read on any of its databases.

R06: balancing the early leaves of the clock tree
=================================================

R04 missed the core-domain skew (88.3 ps at SS against 80 ps) and put the
pixel port registers 53.0 ps before the mean arrival (against 50 ps).
Grouping the SS clock arrivals of R04 by unit showed where the spread comes
from::

    u_score        2433 flops  min 511.8  mean 530.0  max 548.3   (gated)
    u_tensor       1074 flops  min 478.8  mean 527.0  max 543.4   (gated)
    u_accept       1418 flops  min 479.6  mean 524.7  max 537.0   (gated)
    u_line_buffer  1657 flops  min 460.0  mean 500.1  max 520.5
    u_pixel_input   256 flops  min 461.2  mean 500.8  max 520.2
    u_heap         1012 flops  min 475.8  mean 489.1  max 517.7

The three gated units arrive 25 to 40 ps later than the free ones, because
each clock gate's copy adds its own delay and the tree builder does not
balance the gated branches against the free ones. The earliest registers are
the line buffer's and the pixel port's at the north end.

Fix in ``flow/cts.tcl``: after the tree is built, every leaf net whose
registers arrive more than 30 ps before the mean at SS gets one more BUFx4 at
its root. The same placed database (R03) was taken through the new clock
tree in a separate build folder.

.. list-table::
   :header-rows: 1

   * - figure (``check_skew.tcl`` on ``4_cts.odb``)
     - R04
     - R06
   * - clk_core skew at SS, ps
     - 88.3
     - 64.8
   * - clk_core skew at FF, ps
     - 52.5
     - 42.8
   * - worst port register from the mean at SS, ps
     - -53.0 (pix_data[5])
     - -32.5 (scan_in[6])
   * - leaf nets given a balancing buffer
     - 0
     - 85
   * - hold buffers
     - 7,023
     - 6,891
   * - setup / hold slack after repair, ps
     - +3.7 / +11.6
     - +3.7 / +14.7
   * - check_skew.tcl
     - FAIL (3 findings)
     - PASS

The run goes on to routing from this tree.

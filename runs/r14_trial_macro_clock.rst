R14 trial: memory clock drivers built by the clock-tree stage
=============================================================

A trial, not on the signed-off flow. In R11 and R13 the ECO stage gives each
memory clock pin that lies more than 30 um from its leaf driver a BUFx12 of
its own and reroutes that clock net on the routed database; its incremental
route then ended with 203 markers in the router's own report (157 of them
spacing markers on clock nets). The trial moves that step into the clock-tree
stage, so that the new drivers are placed, legalized and routed with the
rest of the tree, and the ECO stage changes no clock net.

Change (``runs/r14_trial_macro_clock.patch``, against commit 387243f):

- ``flow/cts.tcl``: a memory whose nearest register-tree leaf driver lies
  more than 30 um away gets a BUFx12 (``clock_macro_buffer_N``) fed from that
  driver's input and placed beside it, before the latency balance and the
  repairs; nearer memories join the leaf as before.
- ``flow/eco.tcl``: skips a memory already driven by such a buffer; its own
  drivers, if any are still needed, get other names.
- ``flow/route_detail.tcl``: eight router threads in place of twelve, so that
  the trial could run beside R13's sign-off; the detailed route's figures are
  therefore not bit-comparable with R13's.

The trial started from R11's placed database (stage inputs unchanged up to
placement) in a checkout of its own.

Figures against R13 (same placement)
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - R13
     - trial
   * - clock tree: memories given a driver
     - none (ECO stage: 5)
     - 5: ``u_accept.g_grid_ram[0..3]`` and ``u_accept.u_ends_ram``, 45.2 to
       78.4 um from their leaf drivers
   * - clock tree: setup, hold (flow, SS and FF)
     - +9.61 ps, +14.66 ps
     - +9.64 ps, +14.63 ps
   * - clock tree: skew (``report_clock_skew``)
     - 76.90 ps
     - 76.90 ps
   * - global route
     - no overflow; +7.27 ps, +15.00 ps
     - no overflow; +7.53 ps, +15.00 ps
   * - detailed route (extracted)
     - 0 markers; +79.51 ps, +1.34 ps (12 threads, 51 min)
     - 0 markers; +84.17 ps, +1.17 ps (8 threads, 80 min)

ECO stage of the trial
----------------------

The trial's ECO stage added no memory clock driver (none is more than 30 um
from its driver now), buffered the eight scan outputs, set the 25 ps of hold
uncertainty on 297 port registers and made 726 new or resized cells (R13:
720, with 5 memory clock drivers). Before its repair the flow read setup
+84.17 ps and hold -196.51 ps (the chain hop at 200 ps of uncertainty; R13:
-195.75 ps). Its incremental route read 833 markers after the first iteration and 193
after the second (R13: 799 and 200, then DRT-1231 in the third), and was in
its third iteration, 45 minutes in, when this record was written; its end,
the router's final markers and the later stages were not seen in this trial.

Reading
-------

Up to detailed routing the trial matches R13 within 5 ps of setup and 0.2 ps
of hold, with the same skew and no overflow, so building the memory drivers
in the clock-tree stage costs nothing there. Whether it removes the markers
of the ECO route is not yet known: that needs the trial's ECO route to end,
and then a whole ``make signoff`` of the changed flow before it can replace
the signed-off one. Until then the signed-off flow stays that of commit
387243f, and the README keeps this as an open weakness.

The change of ``cts.tcl`` and ``eco.tcl`` was taken into the flow at commit
95a6ec5, with the detailed route kept on twelve threads, and R15 signed it
off from a clean checkout (``r15_clean_signoff.rst``).

gftt integration
================

The ``gftt`` block selects good features to track in the frames of four
1280 x 800 tracking cameras. It takes one 8-bit pixel a cycle, scores every
pixel by the smaller eigenvalue of its structure tensor over a 3 x 3 window,
keeps the best corners of each 64 x 64-pixel cell and sends out those that
lie clear of the tracker's current features, up to a budget a frame. It is
one flat level on the approved ASAP7 cell list with 13 SRAM macros, and it
runs at 850 MHz. The function is specified in ``doc/plan.rst``, and the ports,
registers and transfers in ``doc/interface.rst``.

The block is a strip four times as tall as wide. It sits between the
frame-buffer reader to the west and the tracker to the east, with the
configuration ring and the test pins on the south edge. The outline is
derived from the synthesized netlist at 52% utilization, so it moves slightly
with every synthesis. For the netlist of the first placement (52,959 cells)
the core is 102.33 x 409.05 um and the die, with a margin of 2.16 um on every
side, is 106.65 x 413.37 um.

Views
-----

``make finish`` runs the flow from synthesis to the final views, and
``make signoff`` builds the same views, runs the cell-list and skew checks and
then the sign-off. The views are written to the place-and-route build folder
(``PNR_BUILD``, ``build/pnr`` by default).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - notes
   * - layout
     - ``6_final.gds``
     - standard cells and wiring. The SRAM macros have no layout in the kit
       and stay black boxes under their own names.
   * - abstract
     - ``gftt.lef``
     - pins and obstructions, with the occupied layers blocked
   * - timing, per corner
     - ``gftt_SS.lib``, ``gftt_TT.lib``, ``gftt_FF.lib``
     - Liberty models from the final netlist and parasitics under the
       functional constraints, written without the driving cell
   * - netlist
     - ``6_final.v``
     - without fillers, tap cells and decaps, with the scan chains stitched
   * - parasitics, per corner
     - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - The platform has one set of extraction rules, so the three files
       hold the same values.
   * - constraints, functional mode
     - ``6_final.sdc`` (from ``flow/sdc/gftt_func.sdc``)
     - ``scan_en`` held at 0
   * - constraints, shift mode
     - ``flow/sdc/gftt_shift.sdc``
     - ``scan_en`` held at 1, both clocks at 10 ns
   * - placement
     - ``6_final.def``
     -

The macros have a typical timing view only, which the constraints derate by
10% in place of the 5% used for the standard cells. The RTL ties ``scan_out``
low, because the chains are stitched after placement, so only the final
netlist carries the chains.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
   * - ``clk_core``
     - 1,176 ps (850 MHz)
     - 10 ns, from the tester clock
   * - ``clk_ring``
     - 5 ns, asynchronous to ``clk_core``
     - 10 ns, from the same tester clock

The two clocks have no fixed phase relation. Every level that crosses between
them goes through a two-flop synchronizer, except the 56-bit configuration
copy, which is held while its request is high. The constraints bound each
crossing to 1,176 ps without a hold check and use no clock groups. The clock
uncertainty is 35 ps for setup and 10 ps for hold in both modes.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each must be held low for at
least four cycles of its own clock, and it may fall and rise at any time. A
pin feeds only the first flop of a two-flop synchronizer in its own domain,
so the constraints bound the pin path to 1,176 ps without a hold check. The
two resets can be applied alone or together, and the order in which they end
is free.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - core alone
     - The frame in progress is abandoned, and every pixel up to the next
       ``pix_sof`` is discarded. The grid memories are cleared, and
       ``pix_ready`` rises about 260 ``clk_core`` cycles after the pin rises.
       The core reloads the configuration committed on the ring, and the
       frame numbers of every camera start again at 0. The ring keeps
       running.
   * - ring alone
     - The ring registers read their reset values, and a packet cut by the
       reset is dropped. The core keeps running with its loaded copy, so the
       configuration in use differs from the registers until the next
       commit.
   * - both
     - Every register takes its reset value, and the first frame runs with
       the reset configuration.

Ready outputs fall two edges after the pin is first sampled low, and traffic
taken in those cycles may be lost.

Pins
----

Pins are placed by group on the die edge, at least three routing tracks
apart. Pins on the west and east edges are on M4, and pins on the south edge
are on M5. A pin gap on the west or east edge is 0.144 um a pin plus 1 um at
each end, rounded up to whole microns.

.. list-table::
   :header-rows: 1
   :widths: 34 10 36 20

   * - pins
     - count
     - edge
     - layer
   * - pixel port (``pix_*``)
     - 15
     - west, in a 5 um gap at the north end of the core, above the
       pixel-line memories
     - M4
   * - tracker and feature ports (``trk_*``, ``feat_*``)
     - 87
     - east, in a 15 um gap between the candidate store and the grid
       memories
     - M4
   * - configuration ring (``ring_*``)
     - 22
     - south, between the macro columns
     - M5
   * - clocks and resets
     - 4
     - south, between the macro columns
     - M5
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 17
     - south, between the macro columns
     - M5

The south pins lie between the keep-outs of the two memory columns, a span
of 56.64 um. Signals and clocks are routed on M2 to M7. M1 carries only the
cells' own shapes and the rails, and M8 and M9 carry power only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails,
M5 and M6 straps, M7 risers between M6 and M8, and a mesh of 1.6 um straps at
a 21.6 um pitch on M8 and M9. The supply pins are on the M9 straps of the
mesh, and the chip grid connects to them from above. Each macro has its supply
pins as M4 bars and gets M5 straps of its own.

The block is analysed for a static IR drop of at most 2% of each rail, with
2 mW for each macro and 4 mW for the 2048 x 39 memory, 28 mW of macro power in
all. This budget is shared with the chip's own drop.

Scan
----

Every flop is a scan flop. The flops form eight chains, stitched by location
after placement, and chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
The lengths differ by one flop at most. The 8,820 flops of the first
placement give 1,103 flops on chains 0 to 3 and 1,102 on chains 4 to 7.
``scan_en`` selects shift in every flop and is the test enable of every clock
gate, so the gated units shift with it.

Each flop passes its inverted output to the next scan input, because the scan
flop has QN only, so a bit is inverted at every flop along a chain. Each
``scan_out[k]`` is driven through an AND gate with ``scan_en`` and is low
outside shift. The two stages of a synchronizer are adjacent in their chain,
the first directly before the second, so no chain ends on a first stage.

In shift the tester drives ``clk_core`` and ``clk_ring`` from one 100 MHz
clock, and every port is timed with 3.0 ns outside the block against its
domain's clock. All ``clk_ring`` flops sit at the start of one chain (228
flops on chain 4 in the first placement), so exactly one hop runs from a ``clk_ring``
flop to a ``clk_core`` flop. The chip may leave at most 150 ps of skew
between the two clock pins during shift, and that hop is repaired for hold
against this skew.

Port timing
-----------

Port delays are the time taken outside the block in functional mode, counted
from the mean arrival of the port's clock at the block's registers. The minimum
delay of every port is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and
every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - outside the block
     - period
   * - ``pix_*``, in and out
     - ``clk_core``
     - 470 ps
     - 1,176 ps
   * - ``trk_*`` and ``feat_*``, in and out
     - ``clk_core``
     - 590 ps
     - 1,176 ps
   * - ``ring_*``, in and out
     - ``clk_ring``
     - 2.5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` (no data in this mode)
     - ``clk_core``; the ``scan_in`` of the chain that starts on ``clk_ring``
       flops on ``clk_ring``
     - 590 ps
     - 1,176 ps (5 ns on ``clk_ring``)

Every input pin meets a flop with at most a small gate before it, and every
output pin is driven by a flop.

System rules
------------

The neighbours of the block must keep the following rules, which are
specified in ``doc/interface.rst`` and ``doc/plan.rst``.

* Every frame starts with ``pix_sof``. After a core reset the pixel source
  restarts at a frame start.
* The tracker sends exactly one tracked set for every frame, and an empty set
  is one word outside the frame. A frame without its set holds
  ``pix_ready`` low until a core reset.
* After a ring reset alone the host commits its configuration again.

Sign-off status
---------------

The sign-off status is recorded in the README.

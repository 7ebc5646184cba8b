gftt integration
================

The ``gftt`` block selects good features to track in the frames of four
1280 x 800 tracking cameras. It takes one 8-bit pixel a cycle, scores every
pixel by the smaller eigenvalue of its structure tensor over a 3 x 3 window,
keeps the best corners of each 64 x 64-pixel cell and sends out those that
lie clear of the tracker's current features, up to a budget a frame. It is
one flat level on the approved ASAP7 cell list with 13 SRAM macros, and it
is signed off at 850 MHz at SS (0.63 V, 100 C). The function is given in the
specification, and the ports, registers and transfers in the interface
description.

The figures below are those of release 1.3, measured on the final database of
run R30. Release 1.3 is the RTL of release 1.1 with the MARGIN register (see
Candidate margin), the core's hold-off of the ring's handshakes while it samples
``rst_ring_n`` low (see Resets) and ``scan_en`` timed as an input of the shift
mode (see Test), laid out in a full run of the flow. The outline, pins,
floorplan and locked limits are those of release 1.1. A figure or table that
names an earlier run was not measured again on release 1.3. Release 1.2 added
MARGIN as an ECO on release 1.1's database. It was never signed off and is not
shipped.

Outline and placement
---------------------

The outline was fixed at RTL freeze and no longer follows synthesis. It is
the outline of the frozen netlist at 52% utilization.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - extent, um
     - size, um
   * - die
     - (0, 0) to (106.65, 413.37)
     - 106.65 x 413.37
   * - core
     - (2.16, 2.16) to (104.49, 411.21)
     - 102.33 x 409.05
   * - margin
     - 2.16 on every side
     -

The die area is 44,085.9 um2 in R30, against a limit of 44,086 um2 in the
specification. The block is a strip four times as tall as wide and is placed
between the frame-buffer reader to the west and the tracker to the east, with
the configuration ring and the test pins to the south.

Every view assumes orientation R0 (N). The abstract declares no symmetry, so
the block must not be mirrored or rotated. The pins lie on the platform's M4
and M5 tracks, at 0.012 um plus a multiple of 0.048 um from the block's
origin, so an origin on a multiple of 0.048 um in x and y keeps them on the
chip's tracks when the chip uses the platform's track definitions.

The block needs no halo from the chip. Its margin holds no cell, and the
abstract obstructs every layer from M1 to M9 over the full width from y = 0
to y = 411.233 um, so the chip routes nothing across the block. The strip
from y = 411.233 um to the north die edge is not obstructed. No wire of R30's
DEF has its centre line above y = 411.233 um. The chip must leave room for
its wires to reach each pin span at the die edge, on M4 at the west and east
edges and on M5 at the south edge.

The keep-outs inside the block are held in the database and need nothing from
the chip. Every memory has a soft placement blockage 4.32 um wide along its pin
side, the gaps between the memories of a column are hard blockages, and the
rows are cut over each memory from 1.6 um below it to 1.6 um above it.

Pins
~~~~

Pins are 0.024 um wide and reach 0.084 um into the die from its edge. They are
placed by group, at least three tracks apart. The spans below are the pin
centres in R30's DEF, the same as in release 1.1. The floorplan reserves a
5 um gap at the west edge (y = 407.21 to 410.21 um), a 15 um gap at the east
edge (y = 169.76 to 182.76 um) and the span between the keep-outs of the two
memory columns at the south edge (x = 23.20 to 79.84 um).

.. list-table::
   :header-rows: 1
   :widths: 36 9 11 9 35

   * - pins
     - count
     - edge
     - layer
     - span, um
   * - pixel port (``pix_*``)
     - 15
     - west
     - M4
     - y = 407.244 to 409.260
   * - tracker and feature ports (``trk_*``, ``feat_*``)
     - 87
     - east
     - M4
     - y = 170.364 to 182.748
   * - ``clk_core``
     - 1
     - south
     - M5
     - x = 23.340
   * - ``scan_in``
     - 8
     - south
     - M5
     - x = 23.484 to 24.492
   * - configuration ring (``ring_*``)
     - 22
     - south
     - M5
     - x = 52.140 to 56.748
   * - ``scan_en``, ``scan_out``
     - 9
     - south
     - M5
     - x = 52.284 to 56.460
   * - ``rst_core_n``, ``rst_ring_n``
     - 2
     - south
     - M5
     - x = 55.596 and 53.004
   * - ``clk_ring``
     - 1
     - south
     - M5
     - x = 56.892
   * - ``VDD``, ``VSS``
     - 5 straps each
     - top
     - M9
     - see Power

Signals and clocks are routed on M2 to M7 inside the block. M8 and M9 carry
power only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Each strap is a VDD and VSS
pair at the given spacing, and widths, spacings, pitches and offsets are in
um.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - direction
     - width
     - spacing
     - pitch
     - offset
   * - M1, M2
     - rails along the rows
     - horizontal
     - 0.018
     -
     - 0.27 (row)
     -
   * - M5
     - straps
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - straps
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - risers between M6 and M8
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - 2.7
   * - M8
     - mesh
     - horizontal
     - 1.6
     - 1.6
     - 21.6
     - 5.4
   * - M9
     - mesh and supply pins
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - 5.4
   * - M5 over each memory
     - memory straps
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 1.0

The rails reach the M5 straps through stacked vias from M2. The via arrays
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a
cut pitch of 0.114 um. Each memory has its supply pins as M4 bars across its
body, which its own M5 straps connect to the core M6 straps.

The chip's grid connects to the block from above, onto the ten M9 straps that
form the supply pins. They run from y = 2.151 to 411.219 um.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - M9 straps, left edge x in um, 1.6 um wide
   * - ``VSS``
     - 6.76, 28.36, 49.96, 71.56, 93.16
   * - ``VDD``
     - 9.96, 31.56, 53.16, 74.76, 96.36

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - workload power at TT, four-camera workload
     - 77.16 mW
     - R30
   * - static IR drop, ``VDD``
     - 0.80% (5.6 mV)
     - R30
   * - static IR drop, ``VSS``
     - 0.80% (5.62 mV)
     - R30

The worst drop on both nets lies at ``u_accept.u_ends_ram``, at the north end
of the east memory column. The chip's budget is 2% of the supply on each rail,
and the block takes 0.80 of those 2 points, which is 40% of the budget. The
remaining 1.2% (about 8.4 mV at 0.7 V) is left for the chip's grid down to the
M9 straps.

Both figures rest on estimates of the memories' power. The sign-off takes
each memory's power from its Liberty view and adds the specification's
estimate of 2 mW for each memory and 4 mW for the 2048 x 39 memory
(``u_accept.u_list_ram``), 28 mW in all. In R30, 59.56 mW of the
77.16 mW is memory power and 6.31 mW is clock power. The Liberty share was
given for R16 only, 2.42 mW for each memory (31.5 mW for the 13), and is not
reported separately for release 1.3.

Clocks
------

The block has two clocks, which have no fixed phase relation in functional
mode.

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

The constraints define both clocks with a 50% duty cycle and an uncertainty
of 35 ps for setup and 10 ps for hold, in both modes. Every level that
crosses between the clocks goes through a two-flop synchronizer, except the
64-bit configuration copy, which is held while its request is high. Each
crossing is bounded to 1,176 ps without a hold check, and no clock groups are
used.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the rising clock edge at the register clock
pins, measured from the clock pin with the extracted parasitics of R30. Each
pin's arrival is taken midway between its early and late arrival, which
removes the symmetric 5% derate of the constraints. The spread is the
latest arrival less the earliest.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops
     - mean, ps
     - earliest, ps
     - latest, ps
     - spread, ps
   * - ``clk_core``
     - SS
     - 8,643
     - 492.3
     - 466.5
     - 513.3
     - 46.7
   * - ``clk_core``
     - FF
     - 8,643
     - 311.5
     - 296.9
     - 330.3
     - 33.5
   * - ``clk_ring``
     - SS
     - 252
     - 501.6
     - 487.9
     - 515.2
     - 27.4
   * - ``clk_ring``
     - FF
     - 252
     - 303.0
     - 290.0
     - 314.6
     - 24.6

The 13 memory clock pins hang on the ``clk_core`` tree and arrive from
490.0 to 533.9 ps at SS (mean 514.8 ps) and from 310.9 to 349.4 ps at FF
(mean 330.9 ps), on average 22 and 19 ps after the flops, since each hangs
on a buffer of its own beside a leaf driver.

The skew limit of the core domain is 80 ps and applies to the midway
arrivals above. With the derate left in, the late arrivals of ``clk_core`` at
SS spread over 51.6 ps (496.4 to 548.1 ps) and the early arrivals over
41.8 ps. These are not skew figures, because the derate stretches every path
of the tree by the same 5%.

The figures come from ``flow/report_clocks.tcl``, one corner a session,
because with the fast views loaded beside the slow ones the fast scene can
take slow delays::

    PNR_BUILD_DIR=<scratch> LIB_DIR=<lib> CLOCK_DATABASE=<pnr>/6_final.odb \
      CLOCK_SPEF=<pnr>/6_final_SS.spef TIMING_CORNER=SS \
      openroad -exit -no_init -threads 4 flow/report_clocks.tcl

and the same with ``FF``. The script stops with an error when a clock reaches
no register. Its ``clk_core`` and ``clk_ring`` figures equal those of the
block's own skew check in R30 at both corners, which takes the same midway
arrival of every flop. That check limits the spread of ``clk_core`` only.

What the chip delivers
~~~~~~~~~~~~~~~~~~~~~~

The block was timed with each clock pin driven by a ``BUFx4_ASAP7_75t_L``,
as every other input. With the block's own load behind each pin in R30, this
gives the transitions below. The chip must deliver a transition no slower than
these at each clock pin, or time the block again with its own driver.

.. list-table::
   :header-rows: 1

   * - pin
     - corner
     - load, fF
     - rise, ps
     - fall, ps
   * - ``clk_core``
     - SS
     - 1.20 to 1.51
     - 13.4
     - 14.3
   * - ``clk_core``
     - FF
     - 1.44 to 1.74
     - 7.3
     - 7.3
   * - ``clk_ring``
     - SS
     - 9.40 to 9.54
     - 40.0
     - 35.3
   * - ``clk_ring``
     - FF
     - 9.48 to 9.62
     - 16.9
     - 16.3

The ``clk_ring`` pin carries 9.01 fF of wire, because the first of the
buffers ahead of its tree stands 94.5 um north of the pin.

Port budgets are counted from the mean arrival at the block's registers (see
Port timing), so the chip balances its own registers on each port against
the mean insertion delay above, not against the pin.

In functional mode ``clk_ring`` is asynchronous to ``clk_core``, and the chip
needs no phase relation between them. Both clocks must run while either reset
is low, because every reset in the block is synchronous.

In shift mode the tester's one 100 MHz clock drives both pins together. The
skew between the two pins, measured at the block, must not exceed 150 ps in
either direction. The block's own difference in insertion delay between the
two trees is already in its timing.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_ring_n`` the
``clk_ring`` domain. Both are active low. Each pin must be held low for at
least four cycles of its own clock while that clock runs, and it may fall and
rise at any time relative to the clock. The chip must assert both after
power-up, because no flop has a reset pin and the block has no reset of its
own.

Each pin feeds a two-stage synchronizer (``reset_sync``) in its own domain,
and ``rst_ring_n`` also feeds one on ``clk_core``, through which the core
ignores the ring's handshakes while the ring is in reset. The constraints bound
the path from the pin to each first stage to 1,176 ps without a hold check. Assertion and release both pass the two
stages, so the domain's logic acts on a change of its pin two edges after the
edge that first samples it. The ready and valid outputs fall at that edge,
and traffic taken in the cycles before it may be lost.

The two resets can be applied alone or together, and the order in which they
end is free. Together means that both pins are low at once for at least two
``clk_core`` cycles, as they are when both fall in the same cycle and each is
held for its minimum. Both resets then give the reset configuration in the
first frame, whatever a transfer in flight or the power-up state held. After a core reset the pixel source must restart at a frame
start, because every pixel up to the next ``pix_sof`` is discarded. After a
ring reset alone the host must commit its configuration again, because the
core keeps its loaded copy while the ring registers read their reset values.
A frame whose tracked set never arrives holds ``pix_ready`` low until a core
reset. The interface description (Transfers) and the specification (Resets)
give the full outcome of each case.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - output
     - module
     - while its domain is in reset
   * - ``pix_ready``
     - ``pixel_input``
     - low. It rises about 260 ``clk_core`` cycles after ``rst_core_n``
       rises, once the grid memories are cleared and a configuration copy
       is loaded.
   * - ``trk_ready``
     - ``accept_unit``
     - low, and it stays low until a frame starts
   * - ``feat_valid``
     - ``accept_output``
     - low, and it stays low until the next frame's words
   * - ``feat_data``
     - ``accept_output``
     - not reset. It is reloaded from internal registers while
       ``feat_valid`` is low and carries no meaning then.
   * - ``ring_in_ready``
     - ``ring_node``
     - low. It is high no later than 4 ``clk_ring`` cycles after
       ``rst_ring_n`` rises, unless the ring output is held.
   * - ``ring_out_valid``
     - ``ring_node``
     - low
   * - ``ring_out_first``
     - ``ring_node``
     - low
   * - ``ring_out_data``
     - ``ring_node``
     - not reset. It holds the last byte forwarded, and is unknown after
       power-up.
   * - ``scan_out``
     - ``gftt``, AND gate with ``scan_en``
     - low whenever ``scan_en`` is low, in either reset or none

A core reset leaves the ring outputs running, and a ring reset leaves the
``pix_*``, ``trk_*`` and ``feat_*`` ports running.

Test
----

Every flop is a scan flop. The 8,895 flops form eight chains, stitched by
location after placement and ordered again by clock arrival once the clock
tree is built, and chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - chains
     - flops
     - order
   * - 0 to 3
     - 1,112
     - ``clk_core`` flops
   * - 4
     - 1,112
     - the 252 ``clk_ring`` flops first, in clock arrival order, then 860
       ``clk_core`` flops
   * - 5 and 6
     - 1,112
     - ``clk_core`` flops
   * - 7
     - 1,111
     - ``clk_core`` flops

The order of every chain, flop by flop, is written to ``scan_chains.txt`` in
the place-and-route build folder by the clock-tree stage, and the hand-off
carries that file. Exactly one
hop in the chains runs from a ``clk_ring`` flop to a ``clk_core`` flop. The
two stages of every synchronizer are adjacent in their chain, the first
directly before the second, so no chain ends on a first stage.

The chains shift at 100 MHz, with both clock pins on the tester clock (see
Clocks). A full load takes 1,112 shift cycles. In the shift constraints every
port is timed with 3.0 ns outside the block against its domain's clock.

``scan_en`` selects the scan input of every flop and is the test enable of
every clock gate, so the gated units of the tensor, score and acceptance
logic shift with it. It must be low in functional mode, where the constraints
hold it at 0. In capture the clock gates follow their functional enables.
Each ``scan_out[k]`` is driven through an AND gate with ``scan_en``, so it is
low outside shift.

In the shift constraints ``scan_en`` is timed like the other inputs, 3.0 ns
outside the block against ``clk_core``, up to the SE pins of the scan flops,
the SE pins of the 16 clock gates and the scan-out gates. Nothing holds it
or its loads at 1. OpenSTA times no path into a pin under case analysis,
and the scan flop's checks on D do not depend on SE, so a case analysis
would only hide the scan enable paths. With SE held at 1, the condition of
the clock gate's falling arc in the ASAP7 Liberty is also true, and OpenSTA
then disables the unconditional arc that carries the rising edge, so the
registers behind the gates would go untimed. A chip that times shift in
OpenSTA with the kit's Liberty must not hold ``scan_en`` or its loads at 1
for the same reason.

In R30 the sign-off and ``flow/scan_enable_timing.tcl``
(``make scan-enable-timing``), which times each of the 8,919 loads of
``scan_en`` and fails when one is untimed, give the same ``scan_en`` slacks.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - corner
     - slack, ps
     - worst load
   * - SS
     - setup +3,635.21
     - SE pin of a ``u_score.u_radicand_tree`` flop
   * - FF
     - setup +3,870.33
     - ``scan_out[0]``
   * - SS
     - hold +69.06
     - SE pin of ``u_ring_node.slot_data[0][7]`` (``clk_ring``)
   * - TT
     - hold +42.71
     - SE pin of ``u_ring_node.slot_data[0][7]``
   * - FF
     - hold +31.04
     - SE pin of ``u_ring_node.slot_data[0][7]``

The hold of ``scan_en`` into the ``clk_ring`` flops is timed against
``clk_core`` with the 10 ps hold uncertainty of the constraints, and without
the 150 ps of skew allowed between the clock pins (see Clocks). A ``clk_ring``
edge that reaches its pin later than the ``clk_core`` edge takes the
difference off this slack. Where ``clk_ring`` can lag by more than 31 ps, the
tester must hold ``scan_en`` after each clock edge for at least the lag less
31 ps, in place of the minimum input delay of 0 in the shift constraints.

The other worst slacks of the shift mode in R30's sign-off are hold +33.45 ps
at SS and +10.94 ps at FF, on the same register paths as in the functional
mode (see Left to the chip).

The scan flop has an inverted output only, and each flop passes it to the
next scan input, so a bit is inverted at every flop along a chain. A bit
leaves chains 0 to 6 (1,112 flops) with its own value, and chain 7
(1,111 flops) inverted against the value shifted in.

Views
-----

``make views`` collects the hand-off views of the final database in
``build/pnr`` (``VIEWS_PNR``) into ``build/handoff`` (``HANDOFF``), with the
verdict of the sign-off run ``gftt`` (``VIEWS_SIGNOFF``), and rebuilds nothing.
The source constraints of both modes need a helper of the sign-off tool to set
their port budgets, so the SDC of each mode is written out of a session of its
own on the final database, and it stands alone. The session reads the mode's
source SDC unchanged. The shift SDC holds neither ``scan_en`` nor its loads at
1 (see Test), so the registers behind the clock gates see the tester clock in
the written SDC as well. Each mode has one SDC for each corner, written with
that corner's Liberty and parasitics.

A stand-alone SDC counts the port budgets from the register that was nearest
the mean clock arrival in the writing session (``-reference_pin``). The
sign-off picks this register in one session for each corner, and picks
another register at each corner. A budget counted from another register than
the sign-off's changes the port figures, because the two registers reach the
capture register through different parts of the tree (in R17 by up to
2.8 ps at FF with the register picked at SS). Each SDC names the sign-off's
register of its corner. R30's sign-off picked the registers below, the same
in both modes.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - corner
     - ``clk_core``
     - ``clk_ring``
   * - SS
     - ``u_score.total_delay[310]``
     - ``u_config_cdc.u_ring.transfer_set[14]``
   * - TT
     - ``u_tensor.u_product_c.u_level.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.sum[34]``
     - ``u_ring_node.slot_data[0][5]``
   * - FF
     - ``u_line_buffer.g_row[1].ahead[119]``
     - ``u_config_cdc.u_ring.transfer_set[40]``

Each SDC is read back into OpenSTA with the final netlist, the approved
Liberty and the SPEF of its corner and the memory Liberty, one corner a
session, and compared with the sign-off's reports of the same mode and
corner by ``flow/views_compare.py``. The figure of a port is its worst setup
or hold slack among the endpoints whose worst path starts or ends at the
port, since the sign-off reports one path for each endpoint. The target
fails when an SDC sources a file or names an object that the netlist does not
have, and on any of the following:

* a port figure that differs from the sign-off's by more than 1 ps,
* a port figure that only one of the two has,
* a register that sees no rising clock edge, or a clock that reaches another
  number of flops than in the sign-off.

The table gives the read-back of R30. Every register sees a rising clock
edge, each clock reaches the same flops as in the sign-off, and the 1,364 port
checks differ from the sign-off's by at most 0.001 ps. The full table, port by
port, is written to ``compare.txt`` in ``VIEWS_BUILD``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``clk_core`` flops
     - ``clk_ring`` flops
     - unclocked registers
     - port figures
   * - func
     - SS, TT, FF
     - 8,643
     - 252
     - 0
     - 218, 218, 219
   * - shift
     - SS, TT, FF
     - 8,643
     - 252
     - 0
     - 236, 236, 237

Some ports have no figure in R30's sign-off reports, so none to compare.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ports
     - reason
   * - ``clk_core``, ``clk_ring``
     - clock pins
   * - ``scan_en`` (functional mode)
     - held at 0, so no path starts there
   * - ``scan_out`` (functional mode)
     - held at 0 through the scan-out gates
   * - ``trk_data[9]`` and ``[24]``, and ``trk_cam[1]`` at SS and TT, in
       both modes
     - the ``u_accept.trk_word_*`` register that each reaches has a worse
       path from ``trk_valid``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``6_final.odb``, ``6_final.def``, ``6_final.gds``
     - routed database, placement and layout
   * - ``gftt.lef``
     - abstract
   * - ``6_final.v``
     - netlist without fillers, tap cells and decaps
   * - ``gftt_SS.lib``, ``gftt_TT.lib``, ``gftt_FF.lib``
     - timing models
   * - ``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``
     - parasitics
   * - ``gftt_func_SS.sdc``, ``gftt_func_TT.sdc``, ``gftt_func_FF.sdc``
     - stand-alone constraints of the functional mode, one for each corner
   * - ``gftt_shift_SS.sdc``, ``gftt_shift_TT.sdc``, ``gftt_shift_FF.sdc``
     - stand-alone constraints of the shift mode, one for each corner
   * - ``approved.txt``, ``dropped.tsv``
     - approved cells, and the dropped cells with the rule that dropped each
   * - ``scan_chains.txt``
     - scan chains and their flops
   * - ``MANIFEST.txt``
     - size and SHA-256 of every file, the commit, and the verdict line of
       the sign-off run

The verdict is taken from the sign-off report (``SIGNOFF_OUT``). The target
fails when the report is missing or unreadable, or when the database, the GDS
or a mode's source SDC differs from the file that sign-off read.

The Liberty views carry the functional constraints only, with ``scan_en`` held
at 0. Shift timing must be checked with the shift SDC of the corner, the
netlist and the SPEF.

Port timing
~~~~~~~~~~~

The table gives the worst constraint of each port group against the rising
edge at the clock pin. Clock-to-output is given for the fastest and the
slowest pin at 4 fF. It is printed by
``python3 flow/port_timing.py gftt_SS.lib gftt_FF.lib --sdc gftt_func_SS.sdc``
in the hand-off folder. All times are in ps, from the Liberty views of R30.

.. list-table::
   :header-rows: 1
   :widths: 16 16 9 9 14 9 9 14 10

   * - ports
     - clock
     - setup SS
     - hold SS
     - output SS
     - setup FF
     - hold FF
     - output FF
     - budget
   * - ``pix_*``
     - ``clk_core``
     - 34.8
     - 376.1
     - 805.9 to 808.7
     - -1.8
     - 243.4
     - 484.7 to 489.2
     - 470
   * - ``trk_*``
     - ``clk_core``
     - -164.5
     - 333.9
     - 670.1 to 677.2
     - -140.6
     - 235.7
     - 400.8 to 401.2
     - 590
   * - ``feat_*``
     - ``clk_core``
     - -88.3
     - 312.7
     - 626.2 to 710.2
     - -96.3
     - 224.8
     - 379.8 to 420.0
     - 590
   * - ``ring_*``
     - ``clk_ring``
     - 162.7
     - 355.1
     - 636.7 to 717.8
     - 41.2
     - 232.8
     - 374.1 to 415.0
     - 2,500
   * - ``scan_*``
     - ``clk_core``, ``clk_ring``
     - -239.9
     - 362.0
     -
     - -191.3
     - 235.2
     -
     - 590
   * - ``rst_*``
     - ``clk_core``, ``clk_ring``
     - -372.4
     -
     -
     - -237.8
     -
     -
     - 1,176 (max delay)

The budget is the port delay outside the block from the functional SDC,
counted from the mean clock arrival at the registers, so it does not compare
directly with the Liberty figures, which include the clock tree. The scan
outputs have no arc in the functional views.

No port path starts or ends at a memory, so none of these figures rests on
the memories' typical-only timing model. That model makes only the memory
paths inside the block estimates.

Port timing
-----------

Port delays are the time taken outside the block in functional mode, counted
from the mean arrival of the port's clock at the block's registers (492.3 ps
for ``clk_core`` and 501.6 ps for ``clk_ring`` at SS in R30). The minimum
delay of every port is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and
every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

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
     - ``clk_core``, and ``clk_ring`` for ``scan_in[4]``, whose chain starts
       on ``clk_ring`` flops
     - 590 ps
     - 1,176 ps (5 ns on ``clk_ring``)
   * - ``rst_core_n``, ``rst_ring_n``
     - own domain's clock
     - 0, bounded to 1,176 ps inside the block without a hold check
     -
   * - data and scan ports, shift mode
     - own domain's clock
     - 3.0 ns
     - 10 ns

Every input pin meets a flop with at most a small gate before it, and every
output pin is driven by a flop. The ``clk_core`` port registers lie within
19.5 ps of the mean arrival at SS in R30 (9.6 ps at FF), against the
specification's limit of 50 ps. The farthest at SS is
``u_heap.heap_set[1][88]``, the first flop of chain 2, at 472.8 ps. The
``clk_ring`` port registers lie within 13.7 ps at SS. In shift mode
``scan_en`` makes every flop a port register, and the ``clk_core`` flops lie
within 25.8 ps of the mean at SS.

Candidate margin
----------------

The register MARGIN sets a margin ``M`` in pixels, which keeps candidates
away from the frame edges. With the border ``E = max(3, M)``, a candidate lies
at ``E <= x <= W - 1 - E`` and ``E <= y <= H - 1 - E`` (the specification,
Candidates). MARGIN is part of the shipped design from release 1.3. It was
specified for release 1.2, which is not shipped. Releases 1.0 and 1.1 behave
as ``M = 0``, so ``E`` is 3.

.. list-table::
   :header-rows: 1
   :widths: 8 14 38 14 26

   * - reg
     - name
     - bits
     - reset value
     - read
   * - 11
     - MARGIN
     - 7:0, margin ``M`` in pixels
     - 0x00
     - the byte as written

MARGIN joins the committed set with the other fields, under the same rules
for commits, transfers and resets. A write changes only the byte register,
and a commit carries it to the core. The new margin applies from the first
frame that starts after the core has loaded the committed set, and a frame
that is streaming in keeps its own margin. A frame never mixes the margin of
one copy with the other fields of another (the interface description,
Registers and Colliding requests).

The tracker cuts a patch around each feature that it follows, so the chip's
firmware should set ``M`` to at least half the tracker's patch size. No place
in the heap or the feature budget then goes to a feature that the tracker
cannot follow.

Releases 1.0 and 1.1 ignore writes to register 11, and release 1.3 applies
them at the next commit. Software written for release 1.0 or 1.1 must
therefore leave register 11 at 0x00 or write at most 3, because every ``M``
up to 3 gives exactly the candidates of ``M = 0``. The size check does not
read MARGIN, so a margin with ``2E >= W`` or ``2E >= H`` is not refused. It
leaves no candidate position, and every frame then sends only the empty-frame
word.

Left to the chip
----------------

The following were not checked at block level and are the chip's to check.

* The memories. Their timing views are typical only, which the constraints
  derate by 10% in place of the 5% used for the standard cells, and their
  power is the estimate given under Power. The kit has no layout for them,
  and R30's DRC and LVS took the five memory cells as black boxes by their
  LEF pins. Timing with the real memory views, the IR drop with their real
  power, and DRC and LVS with their layouts are the chip's.
* The skew between ``clk_core`` and ``clk_ring`` at the block's pins during
  shift, which must stay within 150 ps (see Clocks). The one hop from a
  ``clk_ring`` flop to a ``clk_core`` flop was repaired against this skew.
  The hold of ``scan_en`` into the ``clk_ring`` flops was not, and it leaves
  31 ps at FF for a late ``clk_ring`` (see Test).
* Extraction at other RC corners. The platform has one set of extraction
  rules, so the SPEF of every corner holds the same values, and the block was
  timed at SS, TT and FF with those parasitics only.
* The clock transitions at the pins, against those under Clocks, and any
  driver other than the ``BUFx4_ASAP7_75t_L`` that the block was timed with.
* Dynamic IR drop. The block's drop was analysed statically only.
* Antenna on the chip's wires to the block's pins, since the sign-off's
  antenna check did not apply to the block.
* Test patterns and fault coverage. No pattern was generated at block level,
  and of the test logic only the shift through every chain was simulated on
  the final database.
* The router's checker, run afresh over the final database of R15, reported
  markers on lines that moved with its gcell step. It was not run on
  release 1.3's database, whose detailed route and ECO route ended with no
  violation and whose routing check and DRC of the GDS pass in R30.
* The small margins. Hold at FF is +10.94 ps in R30, in both modes, on the
  path from ``u_tensor.tensor_x[8]`` through one inverter into
  ``u_score.tag[8]``. Hold at SS is +33.45 ps, on the chain hop from
  ``u_suppress.in_score[15]`` into the scan input of ``u_score.tag[330]``.
  Setup at SS is +48.16 ps, below release 1.1's own target of +55 ps, on the
  path from ``u_accept.u_disc.rows_offset[1][0]`` through 27 cells into
  ``u_accept.u_disc.spans_high[3][2]``, which starts on the band 4 clock gate
  copy of ``u_accept`` and ends on the band 5 copy. The ``clk_core`` skew
  (46.7 ps against 80 ps) and the port registers (19.5 ps against 50 ps) are
  well inside their limits.
* The core reset length. The read strobe of the line buffer
  (``u_line_buffer.ram_read``) has a reset whose removal no test within the
  specification detects. A proof shows the block unchanged without it for
  every core reset of at least two cycles, and not for resets of one cycle,
  so the chip must keep the four-cycle minimum. This mutant is the one that
  survives the sign-off's mutants check in R30 (19 of 20 control mutants
  caught).

Sign-off status
---------------

Release 1.3 passed sign-off in R30, in a record run (28 checks passed, none
failed). The sign-off status of the block is recorded in the README.

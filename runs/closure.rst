Closure: R08's misses and the worst paths of the signed-off database
=====================================================================

R08 took the routed database of R07, finished without the ECO stage, through
the whole sign-off and ended in ``SIGNOFF FAIL gftt (not signed off): 24
passed; failed: routing, slack, clocks, electrical``. R10 and R11 closed every
miss, R12 was the first ``SIGNOFF PASS`` (on R11's database), and R15 and R16
passed from clean checkouts with the layout that is signed off. Each figure
below names the run whose record or report gives it.

Burn-down of R08's misses
-------------------------

Most fixes live in the ECO stage, which could not run on R07's floorplan. In
R09 its incremental route stopped at DRT-1231 on the pin of a memory that
abutted the one below it, so the gaps between the memories came first. R08's
record names only some of its failed items (2 of the 4 failed slack items, 1
of the 2 failed clock items and 2 of the 7 failed electrical items), and the
others are marked "not recorded".

.. list-table::
   :header-rows: 1
   :widths: 11 17 22 24 8 18

   * - class
     - R08
     - cause
     - fix, script and stage
     - closed
     - R15 and R16
   * - routing, spacing
     - 9 M4 spacing markers (R08)
     - The memories of a column abutted. Each memory's ``read_data[0]`` pin
       lies 0.224 um above its lower edge, and its M4 access wire came within
       the spacing rule of the memory below (R07).
     - Gaps of 1.0 to 1.5 um between the memories of a column, closed to
       cells by blockages (``flow/floorplan.tcl``, floorplan stage), tested
       by ``flow/check_floorplan.tcl``.
     - R10
     - 0 violations, 0 of 62,574 signal nets open (R16)
   * - routing, short
     - 1 short, VDD to the obstruction of ``u_heap.u_heap_ram.u_macro`` on
       M2 at (48.465, 67.778) um (R08)
     - An M2 followpin rail of the power grid ran across the heap memory in
       the channel (R08).
     - Rows are cut from 1.6 um below to 1.6 um above every memory, so the
       followpin rails of ``flow/pdn.tcl`` stop at it, and every memory edge
       stays at least 0.06 um from the rails beside it
       (``flow/floorplan.tcl``, floorplan stage).
     - R10
     - 0 shorts (R16)
   * - DRC of the GDS
     - passed, count not recorded (R08)
     - Not a miss.
     - None.
     - n/a
     - 0 violations of 258 rules on 93 of the die's 462 windows (R16)
   * - setup, func
     - +4.9 ps at SS, +156 ps at TT, +232 ps at FF (R08)
     - Not a miss.
     - None aimed at it. The records do not trace the gain.
     - n/a
     - +60.7 ps at SS, +223 ps at TT, +305 ps at FF (R15, R16)
   * - setup, shift
     - not recorded
     - Not named as a miss.
     - None.
     - n/a
     - +6,075 ps at SS, +6,342 ps at TT, +6,491 ps at FF (R16)
   * - hold, func
     - -10.7 ps at FF, ``ring_in_data[6]`` to
       ``u_ring_node.slot_data[0][6]``, 16 of 18,888 endpoints; +22.2 ps at
       SS (R08)
     - No hold repair had run on routed parasitics, since R07 was finished
       without the ECO stage. After that repair, a port path that the flow
       read at 15 ps or more was 0.05 ps short at sign-off (R10).
     - Hold repair with a 15 ps margin on the route stage's parasitics, and
       25 ps of hold uncertainty in place of 10 ps on the 297 registers that
       the data inputs reach (``flow/eco.tcl``, ECO stage).
     - R11 (R10: -0.05 ps, ``scan_in[6]`` to ``u_heap.spare_entry[2]`` SI)
     - +28.5 ps at SS, +11.6 ps at TT, +3.4 ps at FF (R15, R16)
   * - hold, shift
     - -417.4 ps at SS, ``u_config_cdc.u_ring.clear_request[0]`` to
       ``u_config_cdc.u_core.u_ring_sync.stage_1[0]`` D, 60 of 18,901
       endpoints (R08)
     - The shift constraints timed the ring-to-core crossings for hold with
       the chain hop's 150 ps margin, although in shift every flop takes SI
       and those D paths carry no data (R08). The hop itself, repaired for
       160 ps, then missed by 16.0 ps at FF (R10).
     - Hold cut from ``clk_ring`` to the D pins of ``clk_core`` flops and
       from the reset pins (``flow/sdc/gftt_shift.sdc``). The hop is repaired
       for 200 ps (``flow/eco.tcl``, ECO stage).
     - R10 for the crossings, R11 for the hop
     - +28.5 ps at SS, +11.6 ps at TT, +3.4 ps at FF (R15, R16)
   * - clocks, slew at register pins
     - 88.6 ps at TT (at most 60) on ``u_pixel_input.in_data[3]``, 12 of
       8,820 pins; the second failed item not recorded (R08)
     - R06's balancing buffer, a BUFx4, drove a whole leaf (R08). With a
       BUFx8 the pixel port's leaf still reached 68.7 ps, because it also
       drove the ends memory's clock pin 78 um away (R10).
     - The balancing buffer is at least a BUFx8 (``flow/cts.tcl``,
       clock-tree stage). A memory clock pin more than 30 um from its leaf
       driver gets a BUFx12 of its own, in the ECO stage for R11 and since
       R15 in the clock-tree stage (``flow/cts.tcl``), where it is placed and
       routed with the tree. ``flow/eco.tcl`` still gives one to a memory that
       is more than 30 um away at that stage.
     - R11
     - 56.2 ps, 0 of 8,820 pins over (R15, R16)
   * - clocks, skew and port registers
     - skew 76.2 ps, port registers not recorded (R08)
     - Not a miss.
     - None.
     - n/a
     - skew 75.8 ps, port registers 48.3 ps before the mean arrival at SS
       (R15, R16)
   * - electrical, slew
     - 23 pins over at SS in func, worst 1.44 ns (at most 0.32) on
       ``u_score.u_radicand_tree...passed[250]`` D (R08)
     - Synthesis leaves one tie cell for each constant, and one TIELOx1
       drove 47 pins spread over the block (R09).
     - A tie cell for every load (``repair_tie_fanout`` in
       ``flow/place_detail.tcl``, placement stage), and slew repair with a
       10% margin on routed parasitics (``flow/eco.tcl``, ECO stage).
     - R10
     - 0 pins over, worst 284.6 ps on ``u_heap.update_entry[25]`` D at SS
       (R16)
   * - electrical, capacitance
     - not recorded
     - Not named as a miss.
     - None.
     - n/a
     - 0 pins over, worst 15.49 fF at FF (at most 23.04) (R16)
   * - electrical, fanout
     - not recorded
     - Neither the Liberty files nor the constraints set a fanout limit, so
       sign-off has no fanout item (R16).
     - None.
     - n/a
     - no item (R16)
   * - electrical, ports
     - 11 ports reach logic with no buffer, among them ``rst_core_n``,
       ``rst_ring_n``, ``scan_in[4]`` and ``scan_out[0]`` (R08)
     - Placement buffered no port (R08). ``buffer_ports`` then left out the
       eight scan outputs, which the functional constraints hold at 0 through
       their AND gates (R10).
     - ``buffer_ports -inputs -outputs`` (``flow/place_detail.tcl``,
       placement stage), and a BUFx4 after each scan-output gate
       (``flow/eco.tcl``, ECO stage).
     - R11 (R10: the 8 scan outputs)
     - 0 ports (R16)

Two findings lie outside R08's misses. The router's own report after the ECO
route ended with 203 markers in R11 and R13, none of which a fresh check of
the saved layout found again, and it is empty in R15 and R16, where the ECO
stage changes no clock net.

Worst paths of the signed-off database
--------------------------------------

The rows below come from the sign-off's own timing reports of R16
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt`` and
``timing/shift/FF/hold.rpt`` in its output folder). The sign-off times the
final database in OpenSTA with its own extracted parasitics for each corner
and the mode's constraints (``flow/sdc/gftt_func.sdc`` or
``flow/sdc/gftt_shift.sdc``), and reports the five worst paths of each path
group with the clock paths expanded. The endpoint slack list written beside
each report (``sta.tsv``) ranks every endpoint, and in all three cases its
five worst endpoints are the five of the ``clk_core`` group in the report.
Every row is therefore read from the sign-off's reports, and no timing session
of another kind was run. The worst slacks equal the recorded figures (+60.7 ps
setup at SS, +3.4 ps hold at FF).

Clock arrivals are at the register clock pins as the reports give them, late
for the launch of a setup path and early for its capture, and the other way
round for hold. For a port path the launch clock is that of the input delay's
reference register, and the data time counts from the end of the input delay.

.. list-table:: Setup at SS, mode ``func``
   :header-rows: 1
   :widths: 18 24 7 10 11 10 20

   * - startpoint
     - endpoint
     - slack, ps
     - unit
     - clock at launch, capture, ps
     - data, ps (cells)
     - limit
   * - ``pix_valid``
     - ``u_pixel_input.row[9]$_SDFFE_PN0P_/D``
     - +60.7
     - ``u_pixel_input``
     - 524.8, 445.2
     - 512.1 (16)
     - logic depth of the counter, pin far up the strip, early capture clock
   * - ``pix_valid``
     - ``u_pixel_input.column[10]$_SDFFE_PN0P_/D``
     - +63.2
     - ``u_pixel_input``
     - 524.8, 446.1
     - 510.8 (16)
     - as above
   * - ``pix_valid``
     - ``u_pixel_input.column[9]$_SDFFE_PN0P_/D``
     - +71.3
     - ``u_pixel_input``
     - 524.8, 445.1
     - 501.2 (15)
     - as above
   * - ``pix_valid``
     - ``u_pixel_input.row[8]$_SDFFE_PN0P_/D``
     - +71.3
     - ``u_pixel_input``
     - 524.8, 445.2
     - 501.6 (15)
     - as above
   * - ``u_accept.u_lists.entry_code[0]$_DFFE_PP_``
     - ``u_accept.u_clock_gate.u_icg_band_7/ENA`` (clock-gating check)
     - +73.0
     - ``u_accept``
     - 526.6, 352.3
     - 829.3 (flop and 20)
     - logic depth, the enable's wire along the strip, gating check at the
       gate's own clock pin

The four pixel-port paths start at ``pix_valid``, whose 470 ps of input delay
count from the clock of ``u_tensor.columns_b[33]`` (524.8 ps), the register
nearest the mean arrival. The pin sits at the north end of the west edge
(y = 409.1 um), and the row and column counters of ``u_pixel_input`` were
placed about 217 um south of it (``row[9]`` at y = 192.2 um), so the pin
reaches the first gate through two buffers in 87.5 ps. The accept and advance
terms then pass 13 or 14 gates, among them a ripple chain of seven OR2x2
(175.6 ps), which reads as the carry chain of the counters' increment.
The capture clock arrives at 445.2 ps on a leaf of band 3, 79.6 ps before the
reference register, and the report credits no reconvergence pessimism to the
trunk that the two clock paths share::

                              0.4700    0.9948 ^ input external delay
     1   13.7676    0.0144    0.0287    1.0279 ^ wire681/Y (BUFx16f_ASAP7_75t_R)
     1   12.5219    0.0303    0.0543    1.0823 ^ place3806/Y (BUFx6f_ASAP7_75t_SL)
     2    1.7691    0.0217    0.0398    1.2079 v _57875_/Y (AO21x1_ASAP7_75t_SL)
     2    1.9527    0.0166    0.0252    1.3835 v _57884_/Y (OR2x2_ASAP7_75t_SL)
                    0.0118    0.0001    1.5069 v u_pixel_input.row[9]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                    0.0159    0.0008    1.6212 ^ u_pixel_input.row[9]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    1.5862   clock reconvergence pessimism

In the fifth path ``u_accept.u_lists.entry_code[0]`` reaches its loads through
two placement buffers that drive 38 and 21 pins (168.6 ps, 127.5 ps of it in
a BUFx2), and 17 gates follow before the enable of the acceptance unit's clock
gate. The enable runs along the strip to the band copies of the gate. Its last wire,
from ``wire3986`` at y = 184.4 um to the band 7 copy at y = 361.5 um, adds
50.3 ps and leaves 151 ps of slew at ``ENA``. The gating check captures at the
gate's own clock pin (352.3 ps), ahead of the gate and the three buffer levels
that a register clock passes in a band's local tree, so it sees the clock
174.3 ps before the launching register does, and the gate needs 91.0 ps of setup::

     4   24.4258    0.0129    0.0248    1.3056 ^ wire3986/Y (BUFx16f_ASAP7_75t_SL)
                    0.1511    0.0503    1.3559 ^ u_accept.u_clock_gate.u_icg_band_7/ENA (ICGx1_ASAP7_75t_R)
                    0.0445    0.0119    1.5283 ^ u_accept.u_clock_gate.u_icg_band_7/CLK (ICGx1_ASAP7_75t_R)
                             -0.0910    1.4288   library setup time

.. list-table:: Hold at FF, mode ``func``
   :header-rows: 1
   :widths: 24 24 7 10 11 10 14

   * - startpoint
     - endpoint
     - slack, ps
     - unit
     - clock at launch, capture, ps
     - data, ps (cells)
     - limit
   * - ``u_score.u_isqrt.g_stage[3].g_more.rest[22]$_DFF_P_``
     - ``u_score.u_isqrt.g_stage[4].g_more.rest[22]$_DFF_P_/D``
     - +3.4
     - ``u_score``
     - 299.3, 345.4
     - 41.4 (flop, INVx1)
     - clock-gate branch skew, band 6 to band 5
   * - ``u_tensor.u_column_a.g_stage[0].g_pass.x_rest[11]$_DFF_P_``
     - ``u_tensor.u_column_a.sum[15]$_DFF_P_/SI``
     - +3.7
     - ``u_tensor``
     - 293.7, 345.8
     - 48.6 (flop, hold buffer)
     - as above, scan hop
   * - ``u_score.u_radicand.g_stage[0].g_keep.total[12]$_DFF_P_``
     - ``u_score.u_radicand.g_stage[1].g_keep.total[12]$_DFF_P_/D``
     - +4.6
     - ``u_score``
     - 294.9, 344.6
     - 46.4 (flop, INVx1)
     - as above
   * - ``u_tensor.magnitude_y[16]$_DFF_P_``
     - ``u_tensor.mixed[13]$_DFF_P_/SI``
     - +5.2
     - ``u_tensor``
     - 294.7, 346.2
     - 47.3 (flop)
     - as above, scan hop
   * - ``u_score.u_radicand_tree.u_level.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.passed[43]$_DFF_P_``
     - ``u_score.u_radicand_tree.u_level.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.sum[44]$_DFF_P_/D``
     - +5.4
     - ``u_score``
     - 299.7, 344.4
     - 42.2 (flop, NOR2x1)
     - as above

.. list-table:: Hold at FF, mode ``shift``
   :header-rows: 1
   :widths: 24 24 7 10 11 10 14

   * - startpoint
     - endpoint
     - slack, ps
     - unit
     - clock at launch, capture, ps
     - data, ps (cells)
     - limit
   * - ``u_score.u_isqrt.g_stage[3].g_more.rest[22]$_DFF_P_``
     - ``u_score.u_isqrt.g_stage[4].g_more.rest[22]$_DFF_P_/D``
     - +3.4
     - ``u_score``
     - 299.3, 345.4
     - 41.4 (flop, INVx1)
     - clock-gate branch skew, band 6 to band 5
   * - ``u_tensor.u_column_a.g_stage[0].g_pass.x_rest[11]$_DFF_P_``
     - ``u_tensor.u_column_a.sum[15]$_DFF_P_/SI``
     - +3.7
     - ``u_tensor``
     - 293.7, 345.8
     - 48.6 (flop, hold buffer)
     - as above, scan hop
   * - ``u_score.u_radicand.g_stage[0].g_keep.total[12]$_DFF_P_``
     - ``u_score.u_radicand.g_stage[1].g_keep.total[12]$_DFF_P_/D``
     - +4.6
     - ``u_score``
     - 294.9, 344.6
     - 46.4 (flop, INVx1)
     - as above
   * - ``u_tensor.magnitude_y[16]$_DFF_P_``
     - ``u_tensor.mixed[13]$_DFF_P_/SI``
     - +5.2
     - ``u_tensor``
     - 294.7, 346.2
     - 47.3 (flop)
     - as above, scan hop
   * - ``u_score.u_radicand_tree.u_level.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.passed[43]$_DFF_P_``
     - ``u_score.u_radicand_tree.u_level.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.g_level.g_more.u_next.sum[44]$_DFF_P_/D``
     - +5.4
     - ``u_score``
     - 299.7, 344.4
     - 42.2 (flop, NOR2x1)
     - as above

The shift mode's hold report at FF equals the functional one line for line.
The shift constraints change the clock periods and the crossings, not the
clock tree or the checks between core flops.

In every hold row a register on the band 6 copy of its unit's clock gate
launches into a register on the band 5 copy. The clock-tree stage assigns a
register to a band by its height in taps 51.13 um apart, and the boundary
between these two bands lies at y = 308.95 um. The launching registers sit at
y = 309.2 to 319.1 um and the capturing ones at y = 304.0 to 308.9 um, some of
them a row apart. The two clock paths part at ``clock_tree_1_1_buffer``, and
the band 5 branch, whose tap buffers carry more load, already reaches its gate
copy 41.6 ps after the band 6 branch in the score unit. At the registers the
capture clock arrives 44.7 to 52.1 ps after the launch clock, and 22.2 ps of
that is credited back as common-path pessimism. With the 5% derates taken out
of the separate branches, the band 5 branch is about 9 to 16 ps later, so most
of the skew that the hold check sees is the derate on the 122 to 152 ps that
each clock runs alone. The data paths are one or two cells (41.4 to 48.6 ps).
Rows 2 and 4 are scan hops into ``SI``, and only row 2 carries a hold
buffer::

     4   11.9334    0.0100    0.0248    0.2209 ^ clock_tree_3_6_buffer/Y (BUFx12_ASAP7_75t_L)
     1    1.3486    0.0110    0.0215    0.2425 ^ u_score.u_clock_gate.u_icg_band_6/GCLK (ICGx1_ASAP7_75t_R)
                    0.0093    0.0002    0.2993 ^ u_score.u_isqrt.g_stage[3].g_more.rest[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1    1.6051    0.0124    0.0095    0.3403 v _56277_/Y (INVx1_ASAP7_75t_R)
     4   13.9774    0.0126    0.0355    0.2605 ^ clock_tree_3_5_buffer/Y (BUFx12_ASAP7_75t_L)
     1    1.6107    0.0126    0.0236    0.2841 ^ u_score.u_clock_gate.u_icg_band_5/GCLK (ICGx1_ASAP7_75t_R)
                    0.0100    0.0007    0.3454 ^ u_score.u_isqrt.g_stage[4].g_more.rest[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0222    0.3332   clock reconvergence pessimism

None of the fifteen paths passes through a memory, so the memories' 10% derate
for their typical-only views limits none of them. In the slack list of the
functional mode at SS the worst setup endpoint on a memory is at +178.1 ps
(``u_accept.g_grid_ram[3].u_ram.u_macro/wd_in[55]``).

The register positions above are read from the final DEF of R16, and the
nominal branch delays are derived from the reports' arrivals by taking out the
derates of the constraints (0.95 early, 1.05 late). Neither was checked in a
separate timing session.

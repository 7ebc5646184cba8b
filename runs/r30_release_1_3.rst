R30: release 1.3 to sign-off
============================

R30 reran R29's ECO stage from its routed database (commit 6415459) with the
three fixes of R29's record, then the finish stage (commit 7d1df87), on the
working checkout with ``build/`` a link to a folder of its own, on a machine
of 15 cores and 47 GB. No clean clone was made: the stages up to detailed
routing are R29's, built from commit 7796494, whose flow scripts and
functional constraints are unchanged at 7d1df87. When the shift SDC left the
stage stamps (no stage reads it), the stamps were rewritten with the new list
and the databases touched, without rerunning a stage.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - figures
   * - ECO stage (``flow/eco.tcl``)
     - 20:36
     - ``scan_en`` buffered at its pin; 27 slew violations under the 25%
       margin repaired (27 buffers, 5 resized); setup +69.49 ps and hold
       +12.01 ps after repair, 325 hold buffers, 373 new or resized cells;
       after the ECO route +48.16 ps and +10.94 ps on fresh extraction, no
       slew violator
   * - finish, first
     - 20:42
     - sign-off failed ``structure``: the port's net was ``scan_en_pin``
       while the buffer's output net kept the name ``scan_en``, so the
       written Verilog had the buffer drive the port and ``hold7388.A``
       undriven
   * - finish, again
     - 20:58
     - the port's net takes the port's name (``finish: net scan_en_pin on
       port scan_en renamed to scan_en``)
   * - sign-off
     - 21:19
     - stopped at ``slack``: hold in shift -17.8 ps at SS from
       ``u_config_cdc.u_core.clear_acknowledge[1]`` into the ring's
       synchronizer D pin, 5 endpoints; the shift SDC now cuts hold from
       ``clk_core`` into the ring's D pins, as it did the other way
   * - own checks
     - 21:14
     - every check passed (below)
   * - sign-off with ``--record``
     - 21:44
     - ``SIGNOFF PASS``, 28 passed
   * - sign-off with ``--release``
     - 22:14
     - ``SIGNOFF PASS``, 29 passed
   * - ``make views``
     - 21:59
     - the hand-off folder and its manifest; 1,364 port checks read back
       within 0.001 ps (PASS); the manifest names commit 4d53ce7 with an
       uncommitted edit of ``doc/integration.rst``

Verdicts
--------

::

    SIGNOFF PASS gftt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The locked testbench with its ten runs on the same RTL
(``-D design=tests/bench/design_locked.json --only design,bench``) passed,
``SIGNOFF PARTIAL`` with design and bench passing.

Own checks on the final database: cell list PASS on the netlist and every
stage's database; floorplan and chain rules pass on the placed and the final
database (seven chains of 1,112 flops and one of 1,111, the ``clk_ring`` flops
in chain 4); skew at SS 46.7 ps with port registers within 19.5 ps, at FF
33.5 and 9.6 ps; SLVT 6.18%; scan shift PASS, 8 chains, 1,368 shift cycles;
four-state start-up PASS in both start-ups; reset proof PASS; reset overlap
38 of 38; ``scan_en`` over 8,919 loads, setup +3,635.21 ps and hold
+69.06 ps at SS, +3,870.33 and +31.04 ps at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R23 (release 1.1)
     - R29 (first final database)
     - R30 (release 1.3)
   * - setup at SS, ``func``
     - +52.25 ps
     - +37.2 ps
     - +48.2 ps (``u_accept.u_disc.rows_offset[1][0]`` to
       ``spans_high[3][2]``)
   * - setup at TT and FF
     - +216 and +290 ps
     -
     - +211 and +291 ps
   * - hold at FF, both modes
     - +10.31 ps
     - -38.9 ps (``shift``, ``scan_en``)
     - +10.94 ps (``u_tensor.tensor_x[8]`` to ``u_score.tag[8]``)
   * - hold at SS
     - +13.4 ps
     - -80.5 ps (``shift``, ``scan_en``)
     - +33.5 ps
   * - setup in ``shift``
     - not timed for ``scan_en``
     - +3,821.92 ps (``scan_en``)
     - +3,635.2 ps (``scan_en``)
   * - hold buffers (census)
     - 3,642
     -
     - 3,359 (422 scan, 2,608 functional, 329 port)
   * - standard-cell area
     - 7,895.49 um2
     - 7,940.8 um2
     - 7,942.98 um2 (57,246 cells)
   * - workload power at TT
     - 77.10 mW
     - 77.157 mW
     - 77.158 mW
   * - timed endpoints
     - 37,934
     - 47,143
     - 47,143
   * - wire length
     - 365,704 um
     - 362,340 um
     - 362,352 um

The timed endpoints grew by 9,209 because the shift mode now times the
scan enable pins and the registers behind the clock gates, which a case
analysis of ``scan_en`` at 1 left unclocked in OpenSTA.

What did not run or was not met: the setup figure misses release 1.1's own
target of +55 ps by 6.8 ps, on a path that no fix of this release aimed at;
no clean clone rebuilt release 1.3.

R29: release 1.3, the first full run of commit 7796494
======================================================

R29 ran the whole flow (``make finish``) on commit 7796494: the RTL of release
1.1 with MARGIN merged, the core's hold-off of the ring's handshakes while it
samples ``rst_ring_n`` low, and ``scan_en`` timed as an input of the shift
mode. It started at 16:56 UTC and wrote the final database at 19:16. Detailed
routing and the ECO stage took about twice R23's time, since a second flow
and the reset tests ran beside them. ``signoff run signoff/gftt.toml`` on a
copy of the final database (``-D pnr=build/pnr_r29a``) ended::

    SIGNOFF FAIL gftt (not signed off): 25 passed; failed: crossings, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 53,392 cells (52,946 in R23)
   * - placement
     - utilization 52.15%, setup +47.10 ps on placement estimates
   * - clock tree
     - setup +0.26 ps, hold +11.88 ps in the stage's session
   * - global route
     - no overflow (13.61% of the resources), setup +3.87 ps, hold +11.61 ps
   * - detailed route
     - no violation after the fourth iteration
   * - ECO
     - setup +60.57 ps and hold +12.01 ps after repair (321 hold buffers);
       after the ECO route +37.24 ps and +9.89 ps on fresh extraction

The four failures:

- ``crossings``: with ``scan_en`` no longer held at 1 in shift, the sign-off
  searches the reset pins' paths into the first stages of the reset
  synchronizers in that mode too (``rst_core_n`` to ``u_core_reset.stage_1``,
  ``rst_ring_n`` to ``u_ring_reset.stage_1`` and to the new
  ``u_config_cdc.u_core.u_ring_reset_sync.stage_1``), and the reset entry
  listed the functional mode only. Fix: the entry covers both modes.
- ``slack``: hold in shift, ``-0.080497 ns`` at SS (``-0.057`` at TT,
  ``-0.039`` at FF), ``scan_en`` to the SE pin of
  ``u_ring_node.slot_data[0][7]``, 31 endpoints at SS. The ``clk_ring``
  flops clock about 86 ps after the core register that the budget counts
  from, and the flow never timed ``scan_en``, because the functional
  constraints give it no input delay and cut hold from ``clk_core`` to
  ``clk_ring``. ``flow/scan_enable_timing.tcl`` read the same -80.50 ps at
  SS on the flow's side, over 8,919 loads, with setup at +3,821.92 ps.
- ``electrical``: 7 pins over the 320 ps slew limit by up to 13.6 ps at SS
  (17.6 ps at FF), all on one net of 42 loads (``net2601``, driven by
  ``place2601``), which read 272 ps in the ECO stage's session on the route
  stage's parasitics and 334 ps on sign-off's extraction; and ``port_buffers``:
  ``scan_en`` meets its loads without a buffer, because placement's
  ``buffer_ports`` leaves out inputs that the functional constraints hold.
- ``record``: the figures differ from release 1.1's row in
  ``runs/signoff.csv`` (hold, timed endpoints, exceptions), as expected of a
  new layout, which only a run with ``--record`` writes.

The worst setup path at SS, +37.2 ps, runs from ``u_accept.u_disc``'s
``rows_offset[1][0]`` through the same slow net (``place2601`` to
``place2600``, 183 ps) to ``u_accept.u_disc.spans_high[3][2]``. Every other
check passed: lock, size, structure, design and bench (16 of 16), coverage,
mutants (the known survivor in ``u_line_buffer.ram_read``), equivalence,
gate-level runs (24 of 24), placement, macros, grid, routing, DRC, LVS, IR,
parasitics, corners, clocks, SDC, constraints and exceptions. Power at TT
77.157 mW, standard-cell area 7,940.8 um2, wire length 362,340 um.

The fixes, all in the ECO stage (``flow/eco.tcl``), went into R30: a buffer at
the ``scan_en`` pin, ``scan_en``'s hold repaired in the stage with an input
delay of 0 at the core's mean arrival and the hold check from ``clk_core`` to
the ``clk_ring`` flops' scan pins restored, and slew repaired with a margin of
25% in place of 10%. Two partial ECO runs were stopped before routing: one
with the ``clk_ring`` hold check alone, which changed nothing because
``scan_en`` had no input delay in the session, and one that also repaired
slew a second time after hold and showed that the slow net read under the
margin there.

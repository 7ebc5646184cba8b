R26: the margin ECO routed and judged, commit 03fed66
=====================================================

R26 ran the ECO stage of commit 03fed66 on R24's database from 02:08 to
03:19 UTC, then ``signoff run signoff/gftt_margin.toml`` from 03:21 to
03:34. The stage was R25's last one with one change: after detailed placement
it listed the 829 nets whose M1 and M2 wires, or V1 and V2 vias, lie within
50 nm of the 643 new cells (``eco/overlap_nets.py``) and took up their wires
as well, so 1,714 nets were routed again in all. The router's first pass then
left 166 violations in place of 271 to 336, hit ``DRT-1231`` on the scan input
of ``u_tensor.tensor_y[8]`` once more, and after the retry stopped at 114.
Taking up the wires of the 71 nets that those 114 named and routing again
gave 114 twice more, nearly all metal spacing to the power rails beside clock
gate pins, three of them at the same places as in R25, far from the patch
(for example at (50.13, 296.16) um between ``clknet_0_u_tensor.gated_clk_band_5``
and VDD on M1). The sign-off's own routing and DRC checks passed on this
layout (``drc_violations`` 0, ``router_violations`` 0).

Verdict::

    SIGNOFF FAIL gftt_margin (not signed off): 24 passed; failed: gatesim, equiv, rtl, frozen, electrical, record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: what failed and the fix that followed
   :header-rows: 1

   * - check
     - sign-off's line
     - cause and fix
   * - equiv, rtl, gatesim
     - 17 of 8,893 registers' next states differ (``config_copy[63:56]``,
       ``frame_margin``, ``ring_out_data[0]``); the margin run read register
       11 as 0xFE for 0xFF
     - Two of the 66 nets that R25's last run took from the database in place
       of cone logic gave the same 1,024 random words as the cone's nets but
       differ on rare words (seeds 21, 38, 61 and 72 of 80 showed it). The
       cones are copied whole again.
   * - frozen
     - placement: 113 cells removed; clock_tree: 73 flops added
     - The configuration had no ``except`` list yet. It now names the
       removed cells and the new flops, written by ``eco/frozen_except.py``
       from the stage's own lists.
   * - electrical
     - 14 pins over the slew limit, worst ``margin_eco__68583_/A`` 323.1 ps
       against 320 at SS
     - The new nets had no parasitics when the stage repaired slew. It now
       repairs slew again on placement estimates after legalization.
   * - record
     - no figures recorded for ``gftt_margin``
     - A run with ``--record`` writes them once the rest passes.

Compared with R24 (release 1.1), not as goals:

.. list-table::
   :header-rows: 1

   * - figure
     - R24
     - R26
     - bound
   * - setup at SS, ``func``
     - +52.25 ps
     - +44.0 ps (``u_pixel_input.frame_width[0]`` into the band 7 gate
       copy's ``ENA``)
     - no more than 5 ps below R24, missed
   * - hold at FF, both modes
     - +10.31 ps
     - +4.26 ps (into ``config_copy[63]``, a new flop)
     - at least +10 ps, missed
   * - core-domain skew at SS
     - 51.7 ps
     - 54.4 ps
     - at most 60 ps
   * - port registers
     - 12.2 ps
     - 19.3 ps
     - within 35 ps
   * - power at TT
     - 77.10 mW
     - 77.20 mW
     -
   * - cells added, removed, moved
     -
     - 643, 113, 0
     - goals: at most 1,352, 113 and 0 at that commit

The setup miss comes from the new cones' loads on ``frame_width[0]``, whose
net feeds the gate enable path that sets the block's setup figure. The hold
miss is the stage's own hold repair, which stopped at 12 ps in a session
where the new nets had no wire parasitics. The fixes that followed, in R27:
each start flop that the cones read reaches them through a buffer beside the
flop, and the hold repair of the patch's endpoints runs after legalization on
placement estimates, to 15 ps. Two start paths also read below +10 ps at FF
after their nets were routed again (``u_line_buffer.grad_x[4]`` +9.4 ps and
the list memory +9.5 ps), which the stage does not repair.

Not checked on R26's database: the own checks (the floorplan and scan check
passed; skew, Vt share, the scan shift and the four-state start-up were not
read before R27 replaced it).

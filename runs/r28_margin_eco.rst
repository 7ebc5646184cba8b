R28: the margin ECO of commit fa16167 to sign-off
=================================================

R28 reran R27's stage (commit fa16167) on R24's database from 04:10 to 04:59
UTC, with nothing else routing beside it, and ``signoff run
signoff/gftt_margin.toml`` started at 04:59. The patch: 669 cone cells, 73
flops, 160 taps beside the start flops that the cones read, two scan enable
buffers, 143 start cells removed. The nets whose M1 and M2 wires ran over the
916 new cells (948) were routed again with the changed ones. The router hit
``DRT-1231`` on the scan inputs of ``u_tensor.tensor_y[8]`` and
``u_line_buffer.in_y[8]`` once more, retried, and stopped at 123 violations
of its own (81 metal spacing, 13 shorts, 16 rechecks, 10 cut spacing), as in
R25 and R26. The finish stage's session read setup +48.40 ps at SS.

The sign-off ended at 05:12::

    SIGNOFF FAIL gftt_margin (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed: equivalence, RTL comparison and gate-level
runs (24 of 24), frozen (7 of 7), the goals (cells moved 0, removed 143,
added within 1,960), electrical, slack, DRC, routing and LVS. ``record``
fails because ``runs/signoff.csv`` holds no ``gftt_margin`` figures; a run
with ``--record`` writes them. Its worst paths, read from its timing reports:

.. list-table::
   :header-rows: 1

   * - figure
     - R24 (release 1.1)
     - R26
     - R28
     - bound (run record, not a goal)
   * - setup at SS, ``func``
     - +52.25 ps
     - +44.0 ps
     - +48.4 ps
     - no more than 5 ps below R24: met
   * - hold at FF, ``func``
     - +10.31 ps
     - +4.26 ps
     - +9.3 ps
     - at least +10 ps: missed
   * - hold at FF, ``shift``
     - +10.31 ps
     - +4.26 ps
     - +7.6 ps
     - at least +10 ps: missed
   * - hold at SS
     - +13.4 ps
     - +13.1 ps
     - +12.9 ps (``func``), +9.0 ps (``shift``)
     -

The hold figures miss release 1.1's +10 ps target by 0.7 to 2.4 ps. They are
no sign-off failure, since the specification's hold bar is 0 ps with 10 ps of
uncertainty. The stage's hold repair works on placement estimates of the
patch's own endpoints only, and start paths whose nets were routed again are
not repaired.

Not run: a sign-off with ``--record``, the own checks on this database
(skew, Vt share, scan shift, four-state start-up) and a release run from a
clean clone.

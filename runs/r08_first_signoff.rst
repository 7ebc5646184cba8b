R08: first whole sign-off run
=============================

``signoff run signoff/gftt.toml -D pnr=build/pnr_b -j 12 --record`` on the
routed database of R07 (finished from ``5_route.odb`` without the ECO
stage), scripts of commit ffb15be, RTL of commit 658d8f6.

Verdict: ``SIGNOFF FAIL gftt (not signed off): 24 passed; failed: routing,
slack, clocks, electrical``, after 2,064 s. The figures are in
``runs/signoff.csv``: setup slack +4.9 ps at SS, +156 ps at TT and +232 ps at
FF; hold slack +22.2 ps at SS and -10.7 ps at FF in the functional mode;
clock skew 76.2 ps; IR drop 0.79% (5.5 mV) at 77.4 mW, with the macros'
power as the specification states it, so power and drop are estimates.

Passed: lock, size (49,854 of the 100,000 cells the limit allows), design,
structure, bench, crossings, coverage, equivalence, RTL comparison,
gate-level simulation on the synthesized and final netlists, placement, LVS,
parasitics, corners, power, grid, IR drop, macros, DRC, mutants, goals,
exceptions, constraints and SDC. Antenna
is not applicable (the kit has no antenna rules).

Failed, from the run's own lines::

    FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 23 pins over; worst u_score.u_radicand_tree...passed[250]$_DFF_P_/D 1.44 ns (at most 0.32)
        fail port_buffers: 11 ports meet logic with no buffer or pad between: rst_core_n, rst_ring_n, scan_in[4], scan_out[0], ...
    FAIL  slack        32 of 36 items passed
        fail hold/func/FF: -0.010708 ns (at least 0), ring_in_data[6] to u_ring_node.slot_data[0][6]$_DFFE_PP_/D; 16 of 18888 endpoints miss
        fail hold/shift/SS: -0.41737 ns (at least 0), u_config_cdc.u_ring.clear_request[0]$_SDFF_PN0_/QN to u_config_cdc.u_core.u_ring_sync.stage_1[0]$_DFF_P_/D; 60 of 18901 endpoints miss
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 88.635 ps (at most 60), u_pixel_input.in_data[3]$_DFF_P_/CLK; 12 of 8820 pins over
    FAIL  routing      4 of 6 items passed
        fail rules/Metal_Spacing/M4: 9 in routing/violations.txt
        fail shorts: 1 shorts: VDD to the obstruction of u_heap.u_heap_ram.u_macro on M2 at 48.465 67.778 um

Diagnosis and next fixes:

- The slew misses sit on one net family in the score unit's radicand tree;
  the repair that the ECO stage runs on the routed database has not run.
- Ports reach logic without a buffer: placement must buffer every
  switching port, and each ``scan_out`` needs a buffer after its AND gate.
- The functional hold miss at FF (-10.7 ps on ring input pins) is small and
  is what the ECO stage's hold repair on extracted parasitics is for.
- In shift mode, the functional crossings from ``clk_ring`` into the core's
  synchronizers are timed for hold with the 150 ps margin meant for the chain
  hop between the clock pins. In shift mode every flop takes SI, so these D
  paths carry no data: the shift constraints need an exception with that
  reason, limited to those D pins.
- The clock-pin slew at TT misses on 12 pins behind the balancing buffers of
  R06, whose BUFx4 drives a whole leaf.
- The nine M4 markers are those of R07 (macro abutment), and the short is an
  M2 supply rail that the power grid runs across the heap macro in the
  channel: the rails must stop at that macro.

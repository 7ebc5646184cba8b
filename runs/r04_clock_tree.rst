R04: first clock tree of the full design
========================================

``flow/cts.tcl`` on the placed design of R03 (commit bc26d53): the trunk
runs unloaded from the south pin to mid-height in the widest lane clear of
the macros, a BUFx12 tree feeds eight taps, each clock gate is copied for
every band that holds its registers, and the memory clock pins are hung on
the nearest leaves of the register tree after the tree is built. Setup and
hold are then repaired at SS and FF together (hold margin 15 ps).

From ``build/pnr/logs/4_cts.log``::

    clock: trunk lane 10.43 um wide at x 74.62 um
    clock: 7 trunk buffers, 3 levels, 8 taps 51.1 um apart
    clock: u_accept.u_clock_gate.u_icg split into 6 band copies
    worst slack max -143.95        (after the tree, before repair)
    worst slack min -60.78
    [INFO RSZ-0046] Found 5145 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7023 hold buffers.
    worst slack max 3.66
    worst slack min 11.60
    Design area 22689 um^2 54% utilization.

From ``flow/check_skew.tcl`` on ``4_cts.odb`` (exit 1)::

    clk_core  SS  8592 flops  460.0 .. 548.3 ps  mean 515.1  skew 88.3   worst port register -53.0 (pix_data[5])
    clk_core  FF  8592 flops  287.6 .. 340.1 ps  mean 317.5  skew 52.5   worst port register -27.9 (pix_data[6])
    clk_ring  SS   228 flops  skew 25.3

Setup and hold are met at placement parasitics. The core-domain skew at SS is
88.3 ps against the specification's 80 ps, and the pixel port registers at
the north end sit up to 53.0 ps before the mean against 50 ps; both are met
at FF. The spread comes from the gated branches: the clock gates' copies add
their own delay to the tensor, score and acceptance registers, which the tree
builder does not balance against the free branches. Both misses stand in
``signoff/pending``; the run went on to routing on this tree.

Of the 7,023 hold buffers, 4,169 drive a scan input directly, 89 a D pin,
and 2,765 other buffers or pins (the inner buffers of chains, ports and
memory inputs), counted on ``4_cts.odb`` by the buffers' loads. The scan hops
(QN straight to the next SI) dominate because the flow leaves ``scan_en``
free so that shift paths are repaired too.

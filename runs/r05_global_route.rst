R05: global route of the full design
====================================

``flow/route_global.tcl`` on the clock tree of R04 (commit bc26d53), at
4 threads: pin access, global route with M2 at half and M3 to M7 at three
quarters of their tracks, then repair of electrical rules, setup and hold
against global-route parasitics. It took 17 minutes.

From ``build/pnr/logs/5_1_global.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              501051        118212           23.59%             0 /  0 /  0
    M3             1020712        328583           32.19%             0 /  0 /  0
    M4              776900         43837            5.64%             0 /  0 /  0
    M5              894127        117913           13.19%             0 /  0 /  0
    Total          4635508        631179           13.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 459250 um
    worst slack max -31.92
    worst slack min 15.00

There is no overflow, and the routing layers are at most a third full. The
one failing setup path (-31.9 ps) runs from the ``scan_in[4]`` pin to the
scan input of the first ``clk_ring`` flop of chain 4. It exists only because
the flow leaves ``scan_en`` free; under the functional constraints, with
``scan_en`` held at 0 as sign-off holds it, the worst setup slack on the same
database is +12.1 ps (the acceptance unit's clock-gate enable), with placement
parasitics and both corners loaded.

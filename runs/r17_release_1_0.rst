R17: release 1.0, commit d824b29
================================

Release 1.0 is commit d824b29. Against R16 (999ab07) it adds the outline
fixed at RTL freeze (the floorplan's numbers, the floorplan check and the
specification's die-area goal), ``make views`` with the stand-alone SDC of
each mode, the integration notes and the closure record. It changes no RTL
and no stage script other than ``flow/floorplan.tcl``, whose database equals
R16's. A clean clone, with ``build/`` a link to an empty folder, ran on the
machine of R15 and R16 (15 cores, 47 GB)::

    make signoff SIGNOFF_FLAGS=--record
    make signoff SIGNOFF_FLAGS=--release
    make views

Each command ended with exit status 0, and no file of the checkout was edited.
The record run wrote the same values into ``runs/signoff.csv``, which left
the file unchanged, so ``git status`` stayed empty and the manifest names the
commit without local changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - start
     - 23:05
     -
   * - synthesis
     - 23:08
     - 52,946 cells; the netlist equals R16's once the checkout's path in
       its source attributes is replaced
   * - floorplan, power grid
     - 23:11
     - frozen outline; floorplan database equal to R16's once the path is
       replaced, and so are the placed and clock-tree databases
   * - global placement, scan, detailed placement
     - 23:21
     -
   * - clock tree
     - 23:27
     -
   * - global route
     - 23:41
     - no overflow
   * - detailed route
     - 00:15
     - 0 markers (35 min, 25,881 MB peak)
   * - ECO
     - 00:59
     - route 833, 193, 193, 3, then 0 markers (30 min, 26,505 MB peak);
       setup +89.35 ps, hold +14.30 ps; ``6_eco_drc.rpt`` empty
   * - finish and views
     - 01:07
     - GDS, LEF, Liberty, netlist, SPEF, SDC
   * - own checks and sign-off with ``--record``
     - 01:39
     - ``SIGNOFF PASS``, 28 passed
   * - sign-off with ``--release``
     - 02:10
     - ``SIGNOFF PASS``, 29 passed
   * - ``make views``
     - 02:13
     - 16 files and the manifest, both SDCs read back clean

The final DEF (SHA-256 ``75ac5cb7...``) and netlist equal R16's, the netlist
once the path is replaced. The LEF and the three Liberty views are byte for
byte those of R16.

Verdicts
--------

::

    SIGNOFF PASS gftt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The goals check now holds the outline as well::

    die_area_um2: 44086 (at most 44086)
    bench_pixel_cycles_pct: 98.127 (at least 95)

The mutants check drew the same single survivor as R15 and R16 (number 98,
the core reset of ``u_line_buffer.ram_read``).

Own checks, from the first command's log::

    check_cells: PASS: 11 files, 1317596 instances, 143 macros, 0 outside the list (0 masters)
    utilization of the synthesized netlist over the frozen core: 52.00%
    die (0.000, 0.000) to (106.650, 413.370) um
    core (2.160, 2.160) to (104.490, 411.210) um
    floorplan check: pass
    clk_core  SS        8592    442.6    518.5    491.2    75.8    139     -48.3  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    check_skew: PASS: build/pnr/6_final.odb
    check_vt: PASS: SLVT 5.74% of cells, at most 32%
    scan_shift: PASS: 8 chains, 1359 shift cycles
    xprop: PASS
    reset_proof: PASS

Figures
-------

The release run's record check compared its figures with ``runs/signoff.csv``
(R15's values, rewritten unchanged by the first command) and passed 17 of 17.

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - R17
   * - setup slack at SS, ps
     - +60.748
     - +60.748
   * - hold slack at FF, ps
     - +3.381
     - +3.381
   * - workload power at TT, mW
     - 77.48
     - 77.48
   * - die area, um2
     - 44,085.9
     - 44,085.9
   * - standard-cell area, um2
     - 8,211.59
     - 8,211.59
   * - wire length, um
     - 361,927
     - 361,927
   * - synthesized cells
     - 52,946
     - 52,946
   * - pixel cycles, %
     - 98.127
     - 98.127
   * - timed endpoints, exceptions, excepted endpoints
     - 37,934, 11, 193
     - 37,934, 11, 193

Hand-off views
--------------

``make views`` wrote ``build/handoff`` in 2.5 minutes. Its manifest begins::

    commit: d824b29612a09f8c86464032ce814dc88e175f9e
    sign-off: SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and lists ``6_final.def``, ``6_final.gds``, ``6_final.odb``, ``6_final.v``,
``6_final_SS.spef``, ``6_final_TT.spef``, ``6_final_FF.spef``,
``approved.txt``, ``dropped.tsv``, ``gftt.lef``, ``gftt_SS.lib``,
``gftt_TT.lib``, ``gftt_FF.lib``, ``gftt_func.sdc``, ``gftt_shift.sdc`` and
``scan_chains.txt`` with their sizes and SHA-256 sums. Both SDCs read back
into OpenSTA at SS with the final netlist and SPEF and no unmatched object:
the functional one gives setup +60.75 ps and hold +28.53 ps, and the shift
one setup +6,075.12 ps and hold +20.55 ps. ``flow/port_timing.py`` prints
from the release views the same table as from R16's, which the integration
notes give.

Not run
-------

The integration notes' clock insertion delays were measured on R16's final
database with ``flow/report_clocks.tcl`` and not again on R17's, whose DEF
and netlist equal R16's and whose SPEF differs only in its date line. The GDS was not compared with R16's
record by record.

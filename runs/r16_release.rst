R16: release run of commit 999ab07
==================================

Commit 999ab07 adds the reset proof of the line buffer to the test command
and to ``make signoff`` and changes no design or flow file against R15
(95a6ec5). A clean clone, with ``build/`` a link to an empty folder, ran on
the machine of R15 (15 cores, 47 GB)::

    make signoff SIGNOFF_FLAGS="--release --record"

Every stage and every own check ran and passed, and the command then stopped
at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    make: *** [Makefile:146: signoff] Error 1

The sign-off command takes ``--release`` and ``--record`` only in separate
runs. The same clone then ran ``make signoff SIGNOFF_FLAGS=--release``. No
stage was rebuilt, since no input of a stage had changed, and the own checks
and the sign-off run followed. No file of the checkout was edited.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 18:49
     - 52,946 cells; the netlist equals R15's once the checkout's path in
       its source attributes is replaced
   * - floorplan, power grid
     - 18:53
     -
   * - global placement, scan, detailed placement
     - 19:04
     -
   * - clock tree
     - 19:12
     - the same five memory clock drivers as R15
   * - global route
     - 19:32
     - no overflow
   * - detailed route
     - 20:24
     - 0 markers (45 min, 12 threads, 25,886 MB peak); extracted setup
       +84.17 ps
   * - ECO
     - 21:04
     - route 833, 193, 193, 3, then 0 markers (27 min, 25,654 MB peak);
       setup +89.35 ps, hold +14.30 ps; ``6_eco_drc.rpt`` empty
   * - finish and views
     - 21:07
     - GDS, LEF, Liberty, netlist, SPEF, SDC
   * - own checks (second command)
     - about 21:36
     - all pass, same lines as R15
   * - sign-off (second command)
     - 21:57
     - ``SIGNOFF PASS`` with the release bars

The final DEF and netlist equal R15's once the checkout's path is replaced.
The GDS has R15's size, and its 118 records that differ are the library's
and the structures' header records (``BGNLIB`` once, ``BGNSTR`` 117 times),
which carry the dates.

Own checks, from the second command's log::

    check_cells: PASS: 11 files, 1317596 instances, 143 macros, 0 outside the list (0 masters)
    clk_core  SS        8592    442.6    518.5    491.2    75.8    139     -48.3  u_pixel_input.in_data[4]$_DFF_P_/CLK (pix_data[4])
    check_skew: PASS: build/pnr/6_final.odb
    check_vt: PASS: SLVT 5.74% of cells, at most 32%
    scan_shift: PASS: 8 chains, 1359 shift cycles
    xprop: PASS
    reset_proof: PASS

Sign-off, the last lines::

    PASS  routing      6 of 6 items passed, 1251 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gftt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 17 figures with ``runs/signoff.csv``
from R15, and each equals its recorded value. The mutants check drew the
same survivor as R15 (number 98). ``runs/signoff.csv`` is unchanged.

Frozen outline
==============

The specification's limits now hold the outline fixed at RTL freeze, as a
goal on the die area (at most 44,086 um2). The floorplan stage set the
outline from whatever netlist it read, so every synthesis could move it. It
now sets the core and die as numbers (``flow/floorplan.tcl``), derived once
from the frozen netlist in the specification (Floorplan), and the floorplan
check (``flow/check_floorplan.tcl``) compares the die and core of both the
floorplan and the placed database with them.

Same database
-------------

The new floorplan script was run on the synthesized netlist of run R16
(52,946 cells) into a scratch folder, with the library and netlist of that
build::

   outline: 52946 cells 7344.8 um2 + 13 macros 14423.3 um2 = 21768.1 um2
   outline: core 102.330 x 409.050 um (41858.1 um2), utilization 52.00%

Its ``1_floorplan.odb`` is byte for byte equal to that of R16 (``cmp``), so
the content stamps of the later stages see no change, and no later stage is
rebuilt for the frozen outline. In the clean build of release 1.0 (R17) the
floorplan database equals R16's once the checkout's path, which the database
keeps in the netlist's source attributes, is replaced.

Check
-----

On R16's placed and floorplan databases the check passes::

   utilization of the synthesized netlist over the frozen core: 52.00%
   floorplan die (0.000, 0.000) to (106.650, 413.370) um
   floorplan core (2.160, 2.160) to (104.490, 411.210) um
   die (0.000, 0.000) to (106.650, 413.370) um
   core (2.160, 2.160) to (104.490, 411.210) um
   floorplan check: pass

``tests/cases/other_outline.tcl`` writes a copy of the placed database with
the die widened by one margin to 108.81 um. The check fails on it (exit 1),
first on the die, and then on the 87 east pins that no longer sit on the die
edge::

   FAIL die (0.000, 0.000) to (108.810, 413.370) um is not the frozen (0.000, 0.000) to (106.650, 413.370) um
   FAIL feat_data[0] sits on M4 at (106.608, 170.364)
   floorplan check: 88 failures

CI repeats this trial on the database that it places (step "floorplan check
rejects another outline"), and the step passes only when the check fails on
the die. The same step was seen to fail when the copy kept the frozen die.

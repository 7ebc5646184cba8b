R02: timing-driven global placement stalled on the scan-input tie
==================================================================

The first placement runs, on a netlist of full size, stopped making progress
in the first timing-driven pass of global placement: the resizer table
printed its header line and nothing more for over seven minutes, on 44,035
nets, and for over three minutes on a netlist of 17,861 nets. Both runs were
stopped.

Synthesis ties every scan flop's SI to one TIELO cell until the chains are
stitched, so one net carries about 9,700 loads. A ``set_dont_touch`` on that
net did not stop the placer's virtual buffering from working on it.

Fix: ``flow/place.tcl`` disconnects every SI pin before global placement and
keeps ``scan_en`` untouched until stitching; the stitching script connects SI
along the chains and removes the idle tie. With that change the same
netlist (``WINDOW`` 5, 61,687 cells) finished timing-driven global placement
in 550 s at 4 threads, with a worst setup slack of -31.3 ps and a TNS of
-114 ps at SS (ideal clocks, placement parasitics). The five failing
endpoints were the row and column counters of ``pixel_input``, reached from
the ``pix_valid`` pin through the counter increment, so that port was not
registered at the pin.

R27: the ECO of commit fa16167 killed in detailed routing
=========================================================

R27 ran the ECO stage of commit fa16167 on R24's database from 03:46 to
04:09 UTC. The patch went in as planned: 669 cone cells, 73 flops and 160
taps beside the start flops that the cones read, 143 start cells removed and
904 cells added before repair. Slew repair on placement estimates after
legalization buffered three nets (six buffers, one resize), and the hold
repair of the patch's endpoints ended with every one at 15 ps or more on
those estimates. The router's first pass read 2,567 violations, and nine
minutes into its second the machine's memory limit killed it::

    Out of memory: Killed process 13599 (openroad.bin) total-vm:26619844kB, anon-rss:25925952kB

A second detailed route had started beside it at 04:00, in ``build/eco/pnr``:
the own checks of R26's database had been started as ``make check-vt
VT_ODB=build/eco/pnr/6_final.odb PNR_BUILD=build/eco/pnr``, and overriding
``PNR_BUILD`` made the database's prerequisites those of release 1.1's stages
in the ECO's folder, so make rebuilt floorplan to routing there. Two routes of
about 25 GB each do not fit the machine's 47 GB. Commit fa16167's Makefile
already gives the checks a folder of their own (``CHECK_BUILD``) and leaves
``PNR_BUILD`` alone; the stray files were deleted, and R28 reran the stage.
No figure of R27 reached sign-off.

# Probe, not a sign-off check: runs the router's own checker over the whole of a saved database, so that its markers
# can be set beside the markers of the router's last iteration (compare_markers.py).
# Usage: PROBE_ODB=build/pnr/6_final.odb PROBE_RPT=build/probe/markers.rpt [PROBE_STEP=2.428] openroad -exit -no_init -threads 4 runs/probes/router_markers.tcl
# PROBE_STEP is the gcell step in um; the checker works tile by tile over that grid
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
# one gcell grid of PROBE_STEP um (2.428 if unset) over the die; the checker needs a grid and the saved database keeps none
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step_um 2.428
if {[info exists ::env(PROBE_STEP)]} {
  set step_um $::env(PROBE_STEP)
}
set step [ord::microns_to_dbu $step_um]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -output_file $::env(PROBE_RPT) -marker_name probe
puts "STEP $step_um um"
puts "MARKERS [[$block findMarkerCategory probe] getMarkerCount]"

# Probe, not a sign-off check: runs the router's own checker over the whole of a saved database, so that its markers
# can be set beside the markers of the router's last iteration (compare_markers.py).
# Usage: PROBE_ODB=build/pnr/6_final.odb PROBE_RPT=build/probe/markers.rpt openroad -exit -no_init -threads 4 runs/probes/router_markers.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
# one gcell grid of 2.428 um steps over the die; the checker needs a grid and the saved database keeps none
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [ord::microns_to_dbu 2.428]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -output_file $::env(PROBE_RPT) -marker_name probe
puts "MARKERS [[$block findMarkerCategory probe] getMarkerCount]"

read_db [file join [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}] 2_pdn.odb]
source [file join [file dirname [info script]] common.tcl]
read_sdc $flow_dir/sdc/gftt_func.sdc

# constraints must cover every endpoint
with_output_to_variable setup_problems { check_setup -verbose }
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "the constraints leave paths unchecked"
}

# global placement
# the scan inputs hang on one tie cell until stitching, and a net of ten thousand loads stalls the
# placer's timing-driven buffering, so they are freed here and the enable is left alone until stitched
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set serial [$inst findITerm SI]
  if {[$serial getNet] ne "NULL"} {
    $serial disconnect
    incr freed
  }
}
puts "scan: $freed scan inputs freed before placement"
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.62
write_db $build_dir/3_1_global.odb

# scan chains
source $flow_dir/scan_stitch.tcl
unset_dont_touch [get_nets scan_en]
write_db $build_dir/3_2_scan.odb

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/3_place_hold.rpt
report_design_area

write_db $build_dir/3_place.odb

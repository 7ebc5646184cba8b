read_db [file join [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}] 3_1_global.odb]
source [file join [file dirname [info script]] common.tcl]
read_sdc $flow_dir/sdc/gftt_func.sdc

# scan chains
unset_dont_touch [get_nets scan_en]
source $flow_dir/scan_stitch.tcl
write_db $build_dir/3_2_scan.odb

# port buffers
# every switching port meets a buffer of its own, scan outputs included, and the clock pins are left to the tree;
# scan_en stays under case analysis here and is buffered by repair_design
buffer_ports -inputs -outputs

# tie cells
# synthesis leaves one tie cell for each constant, and the first sign-off run found a single TIELOx1 driving 47 pins
# across the block (1.44 ns of slew at SS), so every load gets a tie cell of its own beside it
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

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

read_db [file join [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}] 5_1_global.odb]
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/gftt_func.sdc
unset_case_analysis [get_ports scan_en]
read_guides $build_dir/5_route.guide

# antennas
# the ASAP7 technology LEF states no antenna rules and the library has no diode, so there is nothing to repair;
# the check still runs and must stay empty
check_antennas -report_file $build_dir/5_antenna_global.rpt

# detailed route
# the router runs on twelve threads, the rest of the flow on four
set_thread_count 12
# a first run left nine markers after eight iterations and then repeated the stubborn-tile passes without
# progress, so the router stops after ten iterations; markers left then stand in the DRC report
detailed_route -output_drc $build_dir/5_route_drc.rpt -output_maze $build_dir/5_route_maze.log -verbose 1 \
  -droute_end_iter 10
check_antennas -report_file $build_dir/5_antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area
write_db $build_dir/5_route.odb

# parasitics for the repair that follows
# extraction drops the router's patches, so it runs after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef -corner SS $build_dir/5_route.spef
read_spef -corner FF $build_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

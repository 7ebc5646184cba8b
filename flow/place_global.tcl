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


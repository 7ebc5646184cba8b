set stage_dir [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}]
read_db [file join $stage_dir 6_final.odb]
source [file join [file dirname [info script]] common.tcl]

# shift constraints with the extracted parasitics of this corner, read before the SDC as in the sign-off
set ::clock_tree_built 1
read_spef $build_dir/6_final_$timing_corner.spef
read_sdc $flow_dir/sdc/gftt_shift.sdc
sta::set_gated_clk_checks_enabled 1

# every load of scan_en, through its buffers
set loads {}
set nets [get_nets scan_en]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend loads $pin
    }
  }
  set nets $next
}

set report $build_dir/scan_enable_$timing_corner.rpt
set stream [open $report w]
puts $stream "scan_en loads: [llength $loads]"
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    close $stream
    puts "scan_enable_timing: FAIL: no $name path from scan_en at $timing_corner"
    exit 1
  }
  set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [$path slack]}]] 0]
  set line [format "%s at %s: %d endpoints timed, worst slack %.2f ps at %s" $name $timing_corner [llength $paths] \
    [expr {[lindex $worst 1] * 1e12}] [get_full_name [[lindex $worst 0] pin]]]
  puts $line
  puts $stream $line
}
close $stream
if {[llength $paths] < [llength $loads]} {
  puts "scan_enable_timing: FAIL: [llength $paths] of [llength $loads] loads of scan_en are timed"
  exit 1
}
report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded >> $report

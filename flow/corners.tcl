# fast corner views beside the slow ones
if {$timing_corner ne "SS"} {
  error "both corners are loaded on top of the slow one, not $timing_corner"
}
set fast_libraries [lsort [glob -nocomplain $lib_dir/*_FF_*.lib* $lib_dir/*_FF/*.lib*]]
if {![llength $fast_libraries]} {
  error "no fast-corner Liberty under $lib_dir"
}
foreach library $fast_libraries {
  read_liberty $library
}

# the memories have one typical view, which serves both corners
set memory_libraries {}
foreach memory $memories {
  lappend memory_libraries $platform_dir/lib/NLDM/$memory.lib
}
define_scene SS -mode default -liberty [concat $libraries $memory_libraries]
define_scene FF -mode default -liberty [concat $fast_libraries $memory_libraries]

# approved list
# every cell that the list does not name is barred from the tree, repair and hold fixing
set approved_file $lib_dir/approved.txt
if {![file readable $approved_file]} {
  error "no approved cell list at $approved_file"
}
set stream [open $approved_file]
set approved {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    dict set approved $line 1
  }
}
close $stream
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {![dict exists $approved $name] && [lsearch -exact $memories $name] < 0} {
    lappend barred $cell
  }
}
if {[llength $barred]} {
  set_dont_use $barred
}
puts "corners: [llength $libraries] slow and [llength $fast_libraries] fast views, [llength $barred] library cells barred"

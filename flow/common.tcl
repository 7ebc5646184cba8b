set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "$root_dir/build/pnr"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "$root_dir/build/lib"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_2048x39 fakeram7_256x32}
file mkdir $build_dir
set_thread_count 4

# technology and approved cell views
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lib_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
  }
}

# timing views of one corner, the slow one unless a stage names another
set timing_corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set libraries [lsort [glob -nocomplain $lib_dir/*_${timing_corner}_*.lib* $lib_dir/*_${timing_corner}/*.lib*]]
if {![llength $libraries]} {
  error "no $timing_corner Liberty under $lib_dir"
}
foreach library $libraries {
  read_liberty $library
}
foreach memory $memories {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# the stages after placement time the fast corner too; its scenes must exist before any wire parasitics are set
if {[info exists ::both_corners] && $::both_corners} {
  source $flow_dir/corners.tcl
}

# parasitics and layers, once a design is loaded
if {[ord::get_db_block] ne "NULL"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # the platform leaves M8 and M9 without resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal M2-M7 -clock M2-M7
}

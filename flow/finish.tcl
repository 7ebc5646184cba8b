set stage_dir [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}]

# timing view of one corner
# each corner is written in a session of its own, because with several corners loaded the fast view takes
# the slow corner's clock-to-output
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set ::env(TIMING_CORNER) $corner
  read_db [file join $stage_dir 6_final.odb]
  source [file join [file dirname [info script]] common.tcl]
  foreach library $libraries {
    if {![string match *_${corner}_* [file tail $library]]} {
      error "view $corner: $library is not a $corner view"
    }
  }

  # the view is written without the driving cell, which would otherwise be counted into every input arc
  set stream [open $flow_dir/sdc/gftt_func.sdc]
  set constraints [read $stream]
  close $stream
  regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
  set view_sdc $build_dir/6_view_$corner.sdc
  set stream [open $view_sdc w]
  puts $stream $constraints
  close $stream

  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $build_dir/6_final_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name gftt_$corner $build_dir/gftt_$corner.lib
  exit
}

# the routed database after the ECO stage, unless FINISH_INPUT names another
read_db [file join $stage_dir [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_eco.odb"}]]
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/gftt_func.sdc

# names
# the clock trunk's buffers carry the names of the nets they drive, which a Verilog netlist cannot hold
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_buffer
    incr renamed
  }
}
puts "finish: $renamed instances renamed apart from their nets"

# a Verilog netlist joins a port to the net of its own name, so where another net has a port's name, such as
# scan_en behind the buffer that the ECO stage puts at the pin, that net takes a suffix and the port's net the name
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  set other [$block findNet $name]
  if {$net eq "NULL" || $other eq "NULL" || $other eq $net} continue
  $other rename ${name}_internal
  puts "finish: net [$net getName] on port $name renamed to $name, and the net of that name to ${name}_internal"
  $net rename $name
}

# fill
# fillers only, since decap cells placed after routing can break the spacing to the wires; every threshold
# flavour gets its own, because a gap takes the flavour of the cells beside it
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

# final database, netlist and constraints
# the database and the DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/gftt.lef

# parasitics
# the platform has one set of extraction rules, so every corner's SPEF holds the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/6_final_$corner.spef
}
read_spef $build_dir/6_final_SS.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# layout
# the run-time KLayout technology names the LEFs relative to the DEF's folder, as KLayout resolves them there
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lefs $lib_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory $memories {
  lappend lefs $platform_dir/lef/$memory.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/6_klayout.lyt \
  --reference-dir $build_dir --lef-files {*}$lefs >@ stdout 2>@ stderr
set cell_layouts [lmap flavor {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds}]

# the memories have no layout and stay black boxes
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=gftt -rd in_def=$build_dir/6_final.def -rd in_files=$cell_layouts \
  -rd seal_file= -rd layer_map= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/6_klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing views
foreach corner {SS TT FF} {
  exec env VIEW_CORNER=$corner openroad -exit -no_init [info script] > $build_dir/6_view_$corner.log 2>@ stderr
}

read_db [file join [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}] 5_route.odb]
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/gftt_func.sdc
unset_case_analysis [get_ports scan_en]

# the chain hop from the last clk_ring flop to the first clk_core flop gets the shift mode's 150 ps of hold
# uncertainty for skew between the clock pins, and the repair margin on top; the functional constraints cut hold
# between the clocks, so the flow times that hop here, while the functional crossings, which all end on D pins,
# stay cut
unset_path_exceptions -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] \
  -to [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == D"]
set_clock_uncertainty -hold 150 -from [get_clocks clk_ring] -to [get_clocks clk_core]

# scan_en is a core-clock input of the shift mode, where both pins carry one clock; the functional constraints give
# it no input delay, so its hold is repaired here into the clk_core flops and, with that pair's hold check restored,
# into the clk_ring flops, which clock up to 90 ps after the core's mean arrival at SS (-80.5 ps in R29's first
# final database); its setup is the shift mode's, with nanoseconds to spare, and the functional crossings from
# clk_core, which end on D pins, stay cut
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] \
  -to [get_pins -of_objects [all_registers -clock clk_ring -cells] -filter "lib_pin_name == D"]
set block [ord::get_db_block]

# parasitics of the routed layout
# extraction drops the router's patches, so they come from the route stage's own session
read_spef -corner SS $build_dir/5_route.spef
read_spef -corner FF $build_dir/5_route.spef

# annotation
# a net that the SPEF cannot match keeps no wire delay; in R17 the trunk and tree nets went unmatched here, so the
# stage saw the clock about 100 ps early at FF and the sign-off's worst hold path 13.2 ps better than the sign-off
proc check_annotation {spef} {
  tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
  set section ""
  set failures {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "driver" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partial"} {
      lappend failures "$name is partly unannotated"
    } elseif {$section eq "driver"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]]]]} {
        lappend failures "$name is unannotated"
      }
    }
  }
  if {$section eq ""} {
    error "eco: no annotation report for $spef"
  }
  if {[llength $failures]} {
    error "eco: $spef leaves [llength $failures] drivers without parasitics, first [lindex $failures 0]"
  }
  puts "eco: every loaded net of $spef is annotated"
}
check_annotation $build_dir/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_eco_before.rpt

# repair
# every cell is locked first, so that only new and resized cells move in legalization
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# scan output buffers
# buffer_ports leaves out the scan outputs, which the functional constraints hold at 0 through their AND gates, so
# each gets its buffer here, placed at its pin and legalized with the other new cells
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set index [regsub -all {\D} [$bterm getName] ""]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set gate_net [odb::dbNet_create $block scan_out_gate_net_$index]
  $driver disconnect
  $driver connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered after [[$driver getInst] getName]"
}

# scan enable input buffer
# scan_en is timed in shift mode, so it meets a buffer at its pin like the other inputs; placement's buffer_ports
# leaves it out, because the functional constraints hold it at 0
set bterm [$block findBTerm scan_en]
set net [$bterm getNet]
set buffer [odb::dbInst_create $block $buffer_master scan_en_input_buffer]
set pin_net [odb::dbNet_create $block scan_en_pin]
$bterm disconnect
$bterm connect $pin_net
[$buffer findITerm A] connect $pin_net
[$buffer findITerm Y] connect $net
set port_box [$bterm getBBox]
$buffer setLocation [$port_box xMin] [expr {[$port_box yMin] + 1000}]
$buffer setPlacementStatus PLACED
puts "eco: scan_en buffered at its pin"

# memory clock pins far from their leaf driver
# in R10 the ends memory in the north-east corner hung on the pixel port's leaf 68 um away, whose flops then saw
# 68.7 ps of clock slew at TT against 60; the clock-tree stage now gives a memory more than 30 um from its leaf
# driver a driver of its own (clock_macro_buffer_N), and this stage skips those; a memory pin that is still more
# than 30 um from its driver here gets one too, fed from the leaf driver's input and placed beside it
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
set old_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clock_macro_buffer* [[$driver getInst] getName]]} continue
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
  if {$distance <= 30.0} continue
  set feed [[[$driver getInst] findITerm A] getNet]
  # the leaf's wire still runs to the memory pin, so it is taken up and routed again
  lappend old_clock_nets $net
  set buffer [odb::dbInst_create $block $clock_master clock_macro_eco_buffer_$split]
  set macro_net [odb::dbNet_create $block clock_macro_eco_net_$split]
  $macro_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $macro_net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s clock pin %.1f um from %s gets %s" [$inst getName] $distance [[$driver getInst] getName] [$buffer getName]]
  incr split
}

# port registers
# the port budgets count from a reference register that each session picks from its own arrivals, and on R17's
# final database this session read port paths up to 5.2 ps better than the sign-off, so the registers that the data
# inputs reach get 16 ps of hold uncertainty in place of 10
set port_clock_pins {}
foreach pin [get_fanout -from [get_ports -quiet {pix_* trk_* feat_ready ring_in_* ring_out_ready scan_in*}] -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
set_clock_uncertainty -hold 16 [dict values $port_clock_pins]
puts "eco: [dict size $port_clock_pins] port registers get 16 ps of hold uncertainty"

# the repair reads the routed nets' parasitics from the route stage's session, which can be well below sign-off's
# extraction: in R29's first final database one net of 42 loads read 272 ps there and 334 ps in sign-off against
# 320, so slew is repaired with a margin of 25%
# setup is repaired up to 60 ps: the nets that the repair adds have no parasitics in this session, so in the run of
# commit c0c10ea it read +55.77 ps after its repair where the sign-off read +51.63 ps on the routed result, and the
# margin is the release's setup target of +55 ps with that 4.1 ps of optimism
repair_design -slew_margin 25
repair_timing -setup -setup_margin 60
repair_timing -hold -hold_margin 12
report_worst_slack -max
report_worst_slack -min

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute what moved
# the wires of every net on a new or resized cell are taken up, so that the router connects the new pins
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $old_clock_nets {
  if {[$net getWire] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
# the router runs on eight threads here
set_thread_count 8
# a routed pin can lose its access point in the incremental route (DRT-1231, seen in R09 at a macro pin); the wire of
# that pin's net is then taken up as well and the route runs again, at most three times
proc eco_route {} {
  detailed_route -output_drc $::build_dir/6_eco_drc.rpt -verbose 1
}
if {[llength $changed]} {
  for {set attempt 1} {1} {incr attempt} {
    file delete $build_dir/6_eco_route.log
    # tee takes the router's flags for its own, so the route runs inside a procedure
    set failed [catch {tee -file $build_dir/6_eco_route.log eco_route} message]
    if {!$failed} break
    if {![file exists $build_dir/6_eco_route.log]} {
      error "detailed route failed before it wrote its log: $message"
    }
    set stream [open $build_dir/6_eco_route.log]
    set route_log [read $stream]
    close $stream
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error "detailed route failed: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route failed at $pin_name, which names no instance"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin_name has no access point, the wire of [$net getName] is taken up and the route runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_antennas -report_file $build_dir/6_eco_antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $build_dir/6_eco.odb

# result on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef -corner SS $build_dir/6_eco.spef
read_spef -corner FF $build_dir/6_eco.spef
check_annotation $build_dir/6_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_eco_after.rpt

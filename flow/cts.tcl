read_db [file join [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}] 3_place.odb]
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
read_sdc $flow_dir/sdc/gftt_func.sdc

# the flow leaves scan_en free, so that hold repair also covers the shift paths that the sign-off modes hold by case analysis
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc place_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::clock_buffer $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# memory clock pins
# they are taken off the clock before the tree is built and hung on the register tree afterwards, because the tree
# builder would otherwise give them a macro tree of their own that arrives well before the registers
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "memory [$inst getName] has no clock"
  }
  lappend memory_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# trunk lane
# the trunk runs in the widest lane that no memory or keep-out crosses over the full core height
set keepout 4.32
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $keepout}] [expr {[ord::dbu_to_microns [$box xMax]] + $keepout}]]
}
set lane_left $core_left
set lane_width 0.0
set x $core_left
foreach span [lsort -real -index 0 $blocked] {
  lassign $span left right
  if {$left - $x > $lane_width} {
    set lane_width [expr {$left - $x}]
    set lane_left $x
  }
  set x [expr {max($x, $right)}]
}
if {$core_right - $x > $lane_width} {
  set lane_width [expr {$core_right - $x}]
  set lane_left $x
}
set trunk_x [expr {$lane_left + $lane_width / 2.0}]
puts [format "clock: trunk lane %.2f um wide at x %.2f um" $lane_width $trunk_x]

# trunk from the south pin to mid-height
# it carries no load, so that every register sees the same trunk delay
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set middle_y [expr {$core_bottom + $core_height / 2.0}]
set trunk_start_y [expr {$core_bottom + 1.0}]
set trunk_length [expr {abs($trunk_x - $pin_x) + ($middle_y - $trunk_start_y)}]
set segments [expr {max(1, int(ceil($trunk_length / 50.0)))}]
set driver_net $port_net
for {set index 0} {$index <= $segments} {incr index} {
  set distance [expr {$trunk_length * $index / $segments}]
  set across [expr {abs($trunk_x - $pin_x)}]
  if {$distance <= $across} {
    set x [expr {$pin_x + ($trunk_x > $pin_x ? $distance : -$distance)}]
    set y $trunk_start_y
  } else {
    set x $trunk_x
    set y [expr {$trunk_start_y + $distance - $across}]
  }
  set inst [place_buffer clock_trunk_$index $x $y]
  [$inst findITerm A] connect $driver_net
  set driver_net [clock_net clock_trunk_$index]
  [$inst findITerm Y] connect $driver_net
}

# balanced tree from mid-height to taps about 50 um apart
# each level drives two equal wires, up and down the lane, to the centres of its two halves
set levels [expr {max(1, round(log($core_height / 50.0) / log(2)))}]
set nodes [list [list $driver_net $middle_y]]
for {set level 1} {$level <= $levels} {incr level} {
  set offset [expr {$core_height / pow(2, $level + 1)}]
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node net y
    foreach side {-1 1} {
      set child_y [expr {$y + $side * $offset}]
      set inst [place_buffer clock_tree_${level}_$index $trunk_x $child_y]
      [$inst findITerm A] connect $net
      set child_net [clock_net clock_tree_${level}_$index]
      [$inst findITerm Y] connect $child_net
      lappend children [list $child_net $child_y]
      incr index
    }
  }
  set nodes $children
}
set tap_count [llength $nodes]
set tap_pitch [expr {$core_height / $tap_count}]
puts [format "clock: %d trunk buffers, %d levels, %d taps %.1f um apart" [expr {$segments + 1}] $levels $tap_count $tap_pitch]

# registers to the tap of their band
set tap_nets [lmap node $nodes {lindex $node 0}]
set tap_names [lmap net $tap_nets {$net getName}]
set moved 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} continue
  set y [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
  set band [expr {min($tap_count - 1, max(0, int(($y - $core_bottom) / $tap_pitch)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $band]
  incr moved
}
puts "clock: $moved clock pins moved to the taps"

# clock gates, one copy for each band
# a gate whose registers spread along the strip gets a copy at every tap that it serves, so that each gated
# tree is as local as the free trees beside it; the tree builder does not balance gated trees against free ones.
# The copies join their taps only after the tree is built, because the tree builder drops gates that sit on a tap.
set tree_nets $tap_names
set gate_taps {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set band_pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set y [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 1]]
    dict lappend band_pins [expr {min($tap_count - 1, max(0, int(($y - $core_bottom) / $tap_pitch)))}] $iterm
  }
  dict for {band pins} $band_pins {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_band_$band]
    $copy setLocation [ord::microns_to_dbu $trunk_x] [ord::microns_to_dbu [lindex $nodes $band 1]]
    $copy setPlacementStatus PLACED
    foreach name {ENA SE} {
      [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
    }
    lappend gate_taps [list $copy [lindex $tap_nets $band]]
    set net [clock_net [$gated_net getName]_band_$band]
    [$copy findITerm GCLK] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
  }
  puts "clock: [$gate getName] split into [dict size $band_pins] band copies"
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}

# local trees under the taps and the gate copies, and the ring clock's own tree
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load
foreach entry $gate_taps {
  lassign $entry copy net
  [$copy findITerm CLK] connect $net
}

# memory clock pins onto the nearest leaf of their own tree
proc tree_root {net} {
  while {[lsearch -exact $::tree_nets [$net getName]] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $leaves [$net getName]]} continue
  dict set leaves [$net getName] [list $net [$driver getInst]]
}
set macro_drivers 0
foreach entry $memory_pins {
  lassign $entry iterm old_net
  set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  set pin_y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
  set best ""
  set best_distance 1e9
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    set root [tree_root $net]
    if {$root eq "" || ($root ni $tap_names && $root ne $old_net)} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs([ord::dbu_to_microns $x] - $pin_x) + abs([ord::dbu_to_microns $y] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$iterm getInst] getName]"
  }
  if {$best_distance <= 30.0} {
    $iterm connect $best
    puts [format "clock: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] $best_distance]
    continue
  }
  # a memory more than 30 um from the nearest leaf driver gets a driver of its own, fed from that driver's input and
  # placed beside it, so that the memory keeps the leaf's latency and the leaf's registers keep their clock slew
  set leaf_driver [[$best getFirstOutput] getInst]
  set buffer [place_buffer clock_macro_buffer_$macro_drivers {*}[lmap v [$leaf_driver getLocation] {ord::dbu_to_microns $v}]]
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set macro_net [clock_net clock_macro_net_$macro_drivers]
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  incr macro_drivers
  puts [format "clock: %s %.1f um from %s gets %s" [[$iterm getInst] getName] $best_distance [$leaf_driver getName] [$buffer getName]]
}

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/gftt_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# latency balance
# the gate copies add their own delay to the tensor, score and acceptance registers, and the tree builder does not
# balance them against the free branches; every leaf net whose registers arrive well before the mean at SS gets
# one more buffer at its root, which pulls the early end of the spread (the north line buffer and the pixel port) in
proc late_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ SS \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set late [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $late
}
set leaf_times {}
set all_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match SDFH* [get_name [[$pin instance] cell]]]} continue
  set arrival [late_arrival $pin]
  if {$arrival eq ""} continue
  dict lappend leaf_times [get_full_name [get_nets -of_objects $pin]] $arrival
  lappend all_times $arrival
}
set mean [expr {[::tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
# the balancing buffer drives the whole leaf, so it is at least a BUFx8: a BUFx4 there left the pixel port's
# leaf at 88.6 ps of clock slew at TT in the first sign-off run, against 60
set balance_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set balanced 0
dict for {name times} $leaf_times {
  set leaf_mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$leaf_mean > $mean - 30.0} continue
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set master $balance_buffer
  if {[[[$driver getInst] getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
    set master [[$driver getInst] getMaster]
  }
  set buffer [odb::dbInst_create $block $master clock_balance_$balanced]
  set load_net [clock_net ${name}_balanced]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr balanced
}
puts [format "clock: %d leaf nets more than 30 ps before the mean of %.1f ps got a balancing buffer" $balanced $mean]
detailed_placement
estimate_parasitics -placement
report_clock_skew

# repair at both corners
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/4_cts_hold.rpt
report_design_area

write_db $build_dir/4_cts.odb

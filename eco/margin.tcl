set start_dir [file normalize [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/pnr"}]]
read_db $start_dir/6_final.odb
set both_corners 1
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/scan_pairs.tcl
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/gftt_func.sdc
unset_case_analysis [get_ports scan_en]

read_spef -corner SS $start_dir/6_final_SS.spef
read_spef -corner FF $start_dir/6_final_FF.spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set start_insts [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

# nets of the patch
# a net of the patched netlist gets a new net, a leaf is the frozen flop's own output net
# a start flop's output reaches the patch through a buffer beside the flop, so that its own net gains one light load;
# in R26 the new cones on frame_width[0] slowed u_accept's gate enable path from +52.25 to +44.0 ps at SS
set taps {}
proc tap_of {net inst} {
  global block db taps tap_net
  if {[info exists tap_net($net)]} {
    return $tap_net($net)
  }
  set index [llength $taps]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] margin_eco_tap_$index]
  set output [odb::dbNet_create $block margin_eco_tap_net_$index]
  [pin $buffer A] connect $net
  [pin $buffer Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend taps $buffer
  set tap_net($net) $output
  return $output
}
proc reference_net {reference} {
  global block
  lassign $reference kind name pin_name
  switch $kind {
    net {
      set net [$block findNet margin_eco_net_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block margin_eco_net_$name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the patch reads $name, which the database does not hold"
      }
      return [tap_of [[pin $inst $pin_name] getNet] $inst]
    }
    port {
      # an input port reaches the logic through its port buffer
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          return [[pin [$iterm getInst] Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: reference $reference is not a net, pin or port"
}

# patch cells
set new_insts {}
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] margin_eco_$name]
  foreach item $pins {
    lassign $item pin_name reference
    [pin $inst $pin_name] connect [reference_net $reference]
  }
  lappend new_insts $inst
}
set new_flops {}
foreach entry $patch_flops {
  lassign $entry name master_name pins
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is in the database already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach item $pins {
    lassign $item pin_name reference
    [pin $inst $pin_name] connect [reference_net $reference]
  }
  lappend new_insts $inst
  lappend new_flops $inst
}
lappend new_insts {*}$taps
puts "eco: [llength $patch_cells] cone cells, [llength $new_flops] flops and [llength $taps] output taps added"

# changed sinks
set old_nets {}
foreach entry $patch_sinks {
  lassign $entry target reference
  lassign $target kind name pin_name
  set iterm [pin [$block findInst $name] $pin_name]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  puts "eco: $name/$pin_name moves to [[reference_net $reference] getName]"
}

# logic left without loads
set removed {}
set nets $old_nets
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[$block findNet [$net getName]] eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG|fakeram)} $master]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
set stream [open $build_dir/removed_cells.txt w]
puts $stream [join $removed "\n"]
close $stream
puts "eco: [llength $removed] cells left without loads are removed"

# first places
# each new cell sits at the mean of the pins that it connects to, found by repeated averaging from the placed pins
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}
set die [$block getDieArea]
foreach inst $new_insts {
  set place($inst) [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
foreach inst $taps {
  set place($inst) [$inst getLocation]
}
set placed_by_mean {}
foreach inst $new_insts {
  if {$inst ni $taps} {
    lappend placed_by_mean $inst
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $placed_by_mean {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[info exists place($other_inst)]} {
          lassign $place($other_inst) x y
        } else {
          lassign [pin_point $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign $place($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# spreading
# the mean places put 600 of the first run's 800 new cells into 20 x 60 um beside the configuration registers, where
# the router left 305 violations that it could not clear; each 8 x 8 um bin now takes new cells up to a tenth of the
# area that its start cells leave free, and a cell whose bin is full goes to the nearest bin with room
set bin_size [ord::microns_to_dbu 8.0]
set core [$block getCoreArea]
set bin_columns [expr {[$core dx] / $bin_size + 1}]
set bin_rows [expr {[$core dy] / $bin_size + 1}]
proc bin_of {x y} {
  global core bin_size bin_columns bin_rows
  list [expr {min($bin_columns - 1, max(0, int($x - [$core xMin]) / $bin_size))}] \
       [expr {min($bin_rows - 1, max(0, int($y - [$core yMin]) / $bin_size))}]
}
array set bin_room {}
for {set column 0} {$column < $bin_columns} {incr column} {
  for {set row 0} {$row < $bin_rows} {incr row} {
    set bin_room($column,$row) [expr {double($bin_size) * $bin_size}]
  }
}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin_size} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $bin_size} {
      lassign [bin_of $x $y] column row
      set width [expr {min([$box xMax], $x + $bin_size) - $x}]
      set height [expr {min([$box yMax], $y + $bin_size) - $y}]
      set bin_room($column,$row) [expr {$bin_room($column,$row) - double($width) * $height}]
    }
  }
}
foreach key [array names bin_room] {
  set bin_room($key) [expr {max(0.0, $bin_room($key) / 10.0)}]
}
set moved_to_room 0
foreach inst $placed_by_mean {
  lassign $place($inst) x y
  lassign [bin_of $x $y] column row
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  for {set reach 0} {$reach < max($bin_columns, $bin_rows)} {incr reach} {
    set found ""
    for {set dx -$reach} {$dx <= $reach && $found eq ""} {incr dx} {
      set dy [expr {$reach - abs($dx)}]
      foreach candidate [lsort -unique [list "[expr {$column + $dx}],[expr {$row + $dy}]" "[expr {$column + $dx}],[expr {$row - $dy}]"]] {
        if {[info exists bin_room($candidate)] && $bin_room($candidate) >= $area} {
          set found $candidate
          break
        }
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    error "eco: no bin has room for [$inst getName]"
  }
  set bin_room($found) [expr {$bin_room($found) - $area}]
  lassign [split $found ,] new_column new_row
  if {$new_column != $column || $new_row != $row} {
    incr moved_to_room
    set x [expr {[$core xMin] + $new_column * $bin_size + $bin_size / 2}]
    set y [expr {[$core yMin] + $new_row * $bin_size + $bin_size / 2}]
    set place($inst) [list $x $y]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }
}
puts "eco: $moved_to_room new cells go to a bin with room"

# clock leaves
# a new flop takes the nearest leaf that already clocks flops of its own unit; a core unit's flops hang only on leaves
# under a band's free head, never under a clock gate copy, whose gate may be off while the unit runs; a leaf takes at
# most eight, so that few clock nets are routed again
proc unit_of {name} {
  string range $name 0 [expr {[string last . [regsub {\\\[.*$} $name ""]] - 1}]
}
set leaf_use {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set net [[pin $inst CLK] getNet]
  if {$net eq "NULL"} continue
  set unit [unit_of [$inst getName]]
  set leaf [$net getName]
  if {![string match *clock_free* $leaf] && ![string match *clk_ring* $leaf]} continue
  dict set unit_leaves $unit $leaf $net
}
set branch_file [open $build_dir/new_flop_branches.txt w]
foreach inst $new_flops {
  set unit [unit_of [$inst getName]]
  if {![dict exists $unit_leaves $unit]} {
    error "eco: no free or ring leaf clocks unit $unit of [$inst getName]"
  }
  lassign $place($inst) x y
  set best ""
  dict for {leaf net} [dict get $unit_leaves $unit] {
    if {[dict exists $leaf_use $leaf] && [dict get $leaf_use $leaf] >= 8} continue
    lassign [pin_point [$net getFirstOutput]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: every leaf of unit $unit is full"
  }
  [pin $inst CLK] connect $best
  dict incr leaf_use [$best getName]
  puts $branch_file [format "%s %s %s %.1f" [$inst getName] [$best getName] [[[$best getFirstOutput] getInst] getName] \
    [ord::dbu_to_microns [expr {int($best_distance)}]]]
}
close $branch_file

# scan chains
source [file join [file dirname [info script]] margin_scan.tcl]

# nets whose pins changed
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $old_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach entry $handed {
  foreach net [lrange $entry 2 end] {
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets change pins"

# repair of what the patch breaks
# every start cell and every net that kept its pins is held, so that repair sizes and buffers only the patch
set start_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    lappend start_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    lappend held_nets $net
  }
}
foreach object [concat $start_cells $held_nets] {
  $object setDoNotTouch 1
}

# the ring-to-core chain hop keeps the hold uncertainty and exceptions of the release's own ECO stage, set once the
# new flops exist
unset_path_exceptions -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] \
  -to [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == D"]
set_clock_uncertainty -hold 150 -from [get_clocks clk_ring] -to [get_clocks clk_core]
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20
foreach object [concat $start_cells $held_nets] {
  $object setDoNotTouch 0
}

# legalization with every start cell locked
set start_status {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_status $inst
  }
}
set added {}
foreach inst [$block getInsts] {
  if {$inst ni $start_cells} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added in all"

# two free sites on each side of a new cell keep it from abutting start cells
set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 2 -right 2
detailed_placement
set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 0 -right 0
foreach inst $start_status {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the new nets have no extracted parasitics, so slew is repaired again on placement estimates once the cells stand;
# in R26 fourteen pins behind the patch's widest nets read 323 ps of slew at SS against 320; only the held nets
# are flagged here, since a flagged load on a new net stops the buffering of that net (RSZ-3006)
foreach net $held_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin 20
foreach net $held_nets {
  $net setDoNotTouch 0
}

# hold of the patch's endpoints
# repair_timing -hold stops with RSZ-3009 where a path runs through a held net, so each endpoint of the patch below
# 15 ps of hold on placement estimates gets buffers ahead of its pin, one at a time; in R26 the same repair to
# 12 ps without wire parasitics left +4.3 ps at FF
set hold_pins {}
foreach inst $new_flops {
  lappend hold_pins [$inst getName]/D [$inst getName]/SI
}
foreach entry $patch_sinks {
  lassign [lindex $entry 0] kind name pin_name
  lappend hold_pins $name/$pin_name
}
lappend hold_pins {*}$rewired_pins
# the held flags are cleared on every cell first, since a flag left on a load pin stops insert_buffer (RSZ-3006)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set hold_buffers 0
foreach name $hold_pins {
  for {set round 0} {$round < 8} {incr round} {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack >= 15.0} break
    set location [pin_point [pin [$block findInst [file dirname $name]] [file tail $name]]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -location [lmap value $location {ord::dbu_to_microns $value}] -buffer_name margin_eco_hold_$hold_buffers -net_name margin_eco_hold_net_$hold_buffers
    incr hold_buffers
  }
  puts [format "eco: hold at %s %.1f ps after %d buffers" $name [get_property [get_pins $name] slack_min] $round]
}
report_worst_slack -max
report_worst_slack -min

foreach inst $start_status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_status {
  $inst setPlacementStatus PLACED
}
set added {}
foreach inst [$block getInsts] {
  if {$inst ni $start_cells} {
    lappend added $inst
  }
}
check_placement -verbose

# wires over the new cells
# the new cells stand where fillers stood, under wires that the release's router ran on M1 and M2; those nets are
# routed again too
write_db $build_dir/6_eco_placed.odb
set stream [open $build_dir/6_eco_new_cells.txt w]
puts $stream [join [lmap inst $added {$inst getName}] "\n"]
close $stream
exec openroad -python -exit [file join [file dirname [info script]] overlap_nets.py] $build_dir/6_eco_placed.odb \
  $build_dir/6_eco_new_cells.txt $build_dir/6_eco_overlap_nets.txt >@ stdout 2>@ stderr
set stream [open $build_dir/6_eco_overlap_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: $name of the overlap list is not in the database"
  }
  dict set touched $name $net
}
close $stream

# routing of the changed nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
set_thread_count 8

# a pin beside the new cells can lose its access point (DRT-1231), on a net that the patch did not touch; the wires of
# each net so named are taken up and the route runs again, at most three times
proc route_attempt {} {
  detailed_route -output_drc $::build_dir/6_eco_drc.rpt -verbose 1
}
proc route_round {} {
  global block build_dir
  for {set attempt 1} {[catch {tee -file $build_dir/6_eco_route.log route_attempt} message]} {incr attempt} {
    set stream [open $build_dir/6_eco_route.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$attempt >= 3 || ![llength $pins]} {
      error "eco: detailed route failed: $message"
    }
    foreach {line pin_name} $pins {
      set net [[pin [$block findInst [file dirname $pin_name]] [file tail $pin_name]] getNet]
      puts "eco: $pin_name has no access point, the wires of [$net getName] are taken up"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

route_round
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
check_antennas -report_file $build_dir/6_eco_antenna.rpt
write_db $build_dir/6_eco.odb

# chains of the frozen database
set chain_count 8
set stream [open $start_dir/scan_chains.txt]
set chain_lines [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $chain_lines] != $chain_count} {
  error "eco: $start_dir/scan_chains.txt lists [llength $chain_lines] chains"
}
set ring_chain ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members($chain) [lmap name [lrange [lindex $chain_lines $chain] 3 end] {$block findInst $name}]
  set gate($chain) [$block findInst scan_out_gate_$chain]
  if {"NULL" in $members($chain) || $gate($chain) eq "NULL"} {
    error "eco: chain $chain names cells that the database does not hold"
  }
  if {[string match *clk_ring* [[[[lindex $members($chain) 0] findITerm CLK] getNet] getName]]} {
    set ring_chain $chain
  }
}
if {$ring_chain eq ""} {
  error "eco: no chain starts with clk_ring flops"
}

# hops
# a flop goes in ahead of a chain member by taking over the member's scan input net
set rewired_pins {}
proc insert_before {flop member} {
  global block rewired_pins
  lappend rewired_pins "[$member getName]/SI"
  set serial [pin $member SI]
  set net [$serial getNet]
  [pin $flop SI] connect $net
  set output [[pin $flop QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [pin $flop QN] connect $output
  }
  $serial disconnect
  $serial connect $output
}
proc first_stage {inst} {
  regexp {stage_1} [$inst getName]
}
proc point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# new clk_ring flops at the head of the ring chain, nearest first from the chain's old first flop
set ring_flops {}
set core_flops {}
foreach inst $new_flops {
  if {[string match *clk_ring* [[[pin $inst CLK] getNet] getName]]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set next_member [lindex $members($ring_chain) 0]
set pending $ring_flops
set added_ring {}
while {[llength $pending]} {
  lassign [point $next_member] x y
  set best ""
  foreach inst $pending {
    lassign $place($inst) fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  insert_before $best $next_member
  set added_ring [linsert $added_ring 0 $best]
  set pending [lsearch -all -inline -not -exact $pending $best]
  set next_member $best
}
set members($ring_chain) [concat $added_ring $members($ring_chain)]

# lengths within one flop again
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr total [llength $members($chain)]
}
incr total [llength $core_flops]
set order [concat [list $ring_chain] [lsearch -all -inline -not -exact [lsort -integer [array names members]] $ring_chain]]
set index 0
foreach chain $order {
  set chain_target($chain) [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
  incr index
}
set shed [expr {[llength $members($ring_chain)] - $chain_target($ring_chain)}]
if {$shed < 0} {
  error "eco: the ring chain would need $shed more flops"
}
foreach chain $order {
  set chain_room($chain) [expr {$chain == $ring_chain ? 0 : $chain_target($chain) - [llength $members($chain)]}]
}

# new core flops go in ahead of the nearest member of a chain with room, a member on the same leaf counting 20 um nearer
set penalty [ord::microns_to_dbu 20.0]
foreach inst $core_flops {
  lassign $place($inst) x y
  set leaf [[pin $inst CLK] getNet]
  set best ""
  foreach chain $order {
    if {$chain_room($chain) <= 0} continue
    set position 0
    foreach member $members($chain) {
      lassign [point $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y) + ([[pin $member CLK] getNet] eq $leaf ? 0 : $penalty)}]
      set previous [expr {$position > 0 ? [lindex $members($chain) [expr {$position - 1}]] : ""}]
      if {($previous eq "" || ![first_stage $previous]) && ($best eq "" || $distance < $best_distance)} {
        lassign [list $chain $position $member $distance] best_chain best_position best best_distance
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "eco: no chain has room for [$inst getName]"
  }
  insert_before $inst $best
  set members($best_chain) [linsert $members($best_chain) $best_position $inst]
  incr chain_room($best_chain) -1
}

# the ring chain hands the flops at its end to the ends of chains with room
# three pins change nets: the ring chain's gate takes the net ahead of the handed flops, the first of them takes the
# net of the other chain's gate, and that gate takes the net that ended the ring chain
set handed {}
foreach chain $order {
  if {$chain_room($chain) <= 0} continue
  set count $chain_room($chain)
  set size [llength $members($ring_chain)]
  set first [lindex $members($ring_chain) [expr {$size - $count}]]
  set before [lindex $members($ring_chain) [expr {$size - $count - 1}]]
  if {[first_stage $before] || [first_stage [lindex $members($ring_chain) end]]} {
    error "eco: handing $count flops from chain $ring_chain would split a synchronizer"
  }
  set ring_gate [pin $gate($ring_chain) A]
  set other_gate [pin $gate($chain) A]
  set ring_end [$ring_gate getNet]
  set ahead [[pin $first SI] getNet]
  set other_end [$other_gate getNet]
  foreach iterm [list $ring_gate [pin $first SI] $other_gate] {
    $iterm disconnect
  }
  $ring_gate connect $ahead
  [pin $first SI] connect $other_end
  $other_gate connect $ring_end
  lappend rewired_pins "[$first getName]/SI"
  set members($chain) [concat $members($chain) [lrange $members($ring_chain) end-[expr {$count - 1}] end]]
  set members($ring_chain) [lrange $members($ring_chain) 0 end-$count]
  lappend handed [list $chain $count $ahead $other_end $ring_end]
  set chain_room($chain) 0
  puts "eco: chain $ring_chain hands its last $count flops to chain $chain"
}

# scan enable of the new flops
# each clock's new flops share one buffer, fed from the scan enable net of the chain member nearest to their mean
# place, so that the patch reroutes one net of the scan enable tree for each clock; in the first run every new flop
# joined the net of its own chain neighbour, and the router could not clear its violations around those rerouted nets
proc scan_enable_buffer {flops label} {
  global block db place
  if {![llength $flops]} return
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $flops {
    lassign $place($inst) x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $flops} continue
    lassign [point $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] margin_eco_scan_enable_$label]
  set net [odb::dbNet_create $block margin_eco_scan_enable_net_$label]
  [pin $buffer A] connect [[pin $best SE] getNet]
  [pin $buffer Y] connect $net
  foreach inst $flops {
    [pin $inst SE] connect $net
  }
  $buffer setLocation {*}[lmap value [point $best] {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  set place($buffer) [point $best]
  puts "eco: the scan enable of [llength $flops] new $label flops comes from [[[pin $best SE] getNet] getName] beside [$best getName]"
  return $buffer
}
lappend new_insts [scan_enable_buffer $core_flops core] [scan_enable_buffer $ring_flops ring]

# chain list
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $members($chain)] != $chain_target($chain)} {
    error "eco: chain $chain has [llength $members($chain)] flops, not $chain_target($chain)"
  }
  if {[first_stage [lindex $members($chain) end]]} {
    error "eco: chain $chain ends on a synchronizer's first stage"
  }
  puts $chain_file "[join [lrange [lindex $chain_lines $chain] 0 1]] [llength $members($chain)] [lmap inst $members($chain) {$inst getName}]"
  puts "eco: chain $chain [llength $members($chain)] flops"
}
close $chain_file

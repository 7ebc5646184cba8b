source [file join [file dirname [info script]] common.tcl]

set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$root_dir/build/synth/results/asap7/gftt/base/1_2_yosys.v"}]
read_verilog $netlist
link_design gftt
set block [ord::get_db_block]

# outline fixed at rtl freeze
# the chip reserves this space for the block, so the numbers stay when the netlist changes; only the
# utilization below follows the netlist
set margin 2.16
set core_width 102.33
set core_height 409.05
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "outline: %d cells %.1f um2 + %d macros %.1f um2 = %.1f um2" $cell_count $cell_area $macro_count $macro_area [expr {$cell_area + $macro_area}]]
puts [format "outline: core %.3f x %.3f um (%.1f um2), utilization %.2f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# memories by instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no memory matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set line_rams [find_macro {g_line_ram\\?\[\d\\?\]}]
set score_rams [find_macro {g_score_ram\\?\[\d\\?\]}]
set grid_rams [find_macro {g_grid_ram\\?\[\d\\?\]}]
set list_ram [find_macro {u_list_ram}]
set ends_ram [find_macro {u_ends_ram}]
set heap_ram [find_macro {u_heap_ram}]
proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# pin gaps
# three M4 tracks a pin and a micron of clearance at each end
set pin_pitch 0.144
set pixel_pins {}
set tracker_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pix_* $name]} {
    lappend pixel_pins $name
  } elseif {[string match trk_* $name] || [string match feat_* $name]} {
    lappend tracker_pins $name
  } else {
    lappend south_pins $name
  }
}
set pixel_gap [expr {ceil([llength $pixel_pins] * $pin_pitch + 2.0)}]
set tracker_gap [expr {ceil([llength $tracker_pins] * $pin_pitch + 2.0)}]

# column heights and the fallback
set west_column [concat $line_rams $score_rams]
set east_upper [concat $grid_rams $ends_ram]
set channel_rams {}
proc column_height {rams} {
  set height 0.0
  foreach inst $rams {
    set height [expr {$height + [macro_height $inst]}]
  }
  return $height
}
# memories in a column stand apart by a gap of at least seven M4 tracks, so that the router reaches a pin near the
# lower edge of one memory on M4 without meeting the obstruction of the memory below; the gaps are closed to cells,
# and each memory may need up to a row more to keep its edges off the rails
set column_gap 1.0
proc column_gaps {rams} {
  return [expr {[llength $rams] * ($::column_gap + $::row_height)}]
}
set west_need [expr {$pixel_gap + [column_height $west_column] + [column_gaps $west_column]}]
set east_need [expr {[column_height $list_ram] + $tracker_gap + [column_height $east_upper] + [column_gaps $east_upper]}]
puts [format "columns: west %.1f um, east %.1f um, core %.1f um" $west_need $east_need $core_height]
if {$west_need > $core_height} {
  lappend channel_rams [lindex $west_column end]
  set west_column [lrange $west_column 0 end-1]
  puts "columns: [[lindex $channel_rams end] getName] moves into the channel"
}
if {$east_need > $core_height} {
  lappend channel_rams $ends_ram
  set east_upper [lrange $east_upper 0 end-1]
  puts "columns: [$ends_ram getName] moves into the channel"
}
if {$pixel_gap + [column_height $west_column] + [column_gaps $west_column] > $core_height ||
    [column_height $list_ram] + $tracker_gap + [column_height $east_upper] + [column_gaps $east_upper] > $core_height} {
  error "the columns do not fit a core $core_height um tall"
}

# macro edges between the rails
# a memory's lower and upper edges fall between two row boundaries, clear of the followpin rails: the row below a lower
# edge and the row above an upper edge stay whole, and a memory that ends on a boundary takes their rail into its
# obstruction; place_macro puts a memory's origin on a 0.048 um grid, so candidates are taken on that grid
set macro_grid 0.048
set rail_clearance 0.06
proc rail_distances {bottom height} {
  set phase [expr {fmod($bottom - $::core_bottom + 1e-6, $::row_height) - 1e-6}]
  set top_phase [expr {fmod($bottom + $height - $::core_bottom + 1e-6, $::row_height) - 1e-6}]
  set above [expr {abs($top_phase) < 1e-4 ? 0.0 : $::row_height - $top_phase}]
  return [list $phase $above]
}
proc clear_of_rails {bottom height} {
  lassign [rail_distances $bottom $height] below above
  expr {$below >= $::rail_clearance && $above >= $::rail_clearance}
}
# lowest bottom at or above y for a memory of this height
proc bottom_above {y height} {
  set bottom [expr {ceil($y / $::macro_grid - 1e-6) * $::macro_grid}]
  while {![clear_of_rails $bottom $height]} {
    set bottom [expr {$bottom + $::macro_grid}]
  }
  return $bottom
}
# highest bottom that keeps the memory's top at or below y
proc bottom_below {y height} {
  set bottom [expr {floor(($y - $height) / $::macro_grid + 1e-6) * $::macro_grid}]
  while {![clear_of_rails $bottom $height]} {
    set bottom [expr {$bottom - $::macro_grid}]
  }
  return $bottom
}

set gap_blockages {}

# west column, pins facing east
set keepout 4.32
set top [expr {$core_top - $pixel_gap}]
set previous ""
foreach inst $west_column {
  set y [bottom_below $top [macro_height $inst]]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  if {$previous ne ""} {
    lappend gap_blockages [list $core_left [expr {$y + [macro_height $inst]}] \
      [expr {$core_left + max([macro_width $inst], [macro_width $previous])}] [expr {$top + $column_gap}]]
  }
  set previous $inst
  set top [expr {$y - $column_gap}]
}
set west_edge [expr {$core_left + [macro_width [lindex $west_column 0]]}]
set west_bottom $y

# east column, pins facing west
set y $core_bottom
set x [expr {$core_right - [macro_width $list_ram]}]
place_macro -macro_name [$list_ram getName] -location [list $x $y] -orientation R0
set tracker_bottom [expr {$y + [macro_height $list_ram]}]
set y [expr {$tracker_bottom + $tracker_gap}]
set previous ""
foreach inst $east_upper {
  set x [expr {$core_right - [macro_width $inst]}]
  set bottom [bottom_above $y [macro_height $inst]]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation R0
  if {$previous ne ""} {
    lappend gap_blockages [list [expr {$core_right - max([macro_width $inst], [macro_width $previous])}] \
      [expr {$y - $column_gap}] $core_right $bottom]
  }
  set previous $inst
  set y [expr {$bottom + [macro_height $inst] + $column_gap}]
}

# heap beside the suppression logic, which sits against the score-line memories
# a band of logic two keep-outs wide stays between the score memories' pins and the heap's pins;
# fallback memories stack with the heap, a score-line memory below it and the ends memory above it
set channel_stack [concat [lsearch -all -inline -not -exact $channel_rams $ends_ram] [list $heap_ram] \
  [lsearch -all -inline -exact $channel_rams $ends_ram]]
set heap_left [expr {$west_edge + 3 * $keepout}]
set score_top [expr {$west_bottom + [column_height [lrange $west_column [llength $line_rams] end]]}]
set stack_height [column_height $channel_stack]
set y [expr {($west_bottom + $score_top - $stack_height) / 2.0}]
set y [expr {max($core_bottom, min($y, $core_top - $stack_height - [llength $channel_stack] * $column_gap))}]
foreach inst $channel_stack {
  set bottom [bottom_above $y [macro_height $inst]]
  place_macro -macro_name [$inst getName] -location [list $heap_left $bottom] -orientation R0
  set y [expr {$bottom + [macro_height $inst] + $column_gap}]
}

# every memory edge clear of the rails, read back from the database
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  lassign [rail_distances $bottom [expr {$top - $bottom}]] below above
  if {($bottom > $core_bottom + 1e-3 && $below < $rail_clearance) || ($top < $core_top - 1e-3 && $above < $rail_clearance)} {
    error [format "%s spans %.3f to %.3f um, %.3f and %.3f um from the rails of the whole rows beside it" \
      [$inst getName] $bottom $top $below $above]
  }
  puts [format "rails: %s, lower edge %.3f um above a rail, upper edge %.3f um below one" [$inst getName] $below $above]
}

# rows and taps
# rows are cut over each memory's width from 1.6 um below it to 1.6 um above it, so that no row, tap or rail is left
# in the gaps of a column (tapcell does not see placement blockages); the keep-outs are blockages on the pin side only
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 1.6

# gaps between the memories of a column, closed to cells
foreach gap $gap_blockages {
  create_blockage -region $gap
}

# pin-side keep-outs
# soft, so that the placer keeps logic out while hold buffers and repair can still use them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $right $bottom [expr {$right + $keepout}] $top] -soft
  } else {
    create_blockage -region [list [expr {$left - $keepout}] $bottom $left $top] -soft
  }
}

# pins
# pixel pins at the north end of the west edge and tracker pins in the gap of the east column on M4,
# everything else on the south edge between the columns on M5
set die_top [expr {$core_top + $margin}]
set die_right [expr {$core_right + $margin}]
set_io_pin_constraint -pin_names $pixel_pins -region left:[expr {$core_top - $pixel_gap + 1.0}]-[expr {$core_top - 1.0}]
set_io_pin_constraint -pin_names $tracker_pins -region right:[expr {$tracker_bottom + 1.0}]-[expr {$tracker_bottom + $tracker_gap - 1.0}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$west_edge + $keepout}]-[expr {$core_right - [macro_width $list_ram] - $keepout}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

write_db $build_dir/1_floorplan.odb

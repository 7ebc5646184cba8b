set stage_dir [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : [file join $stage_dir 6_final.odb]}]
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : [file join [file dirname $database] 6_final_$corner.spef]}]

foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    puts "report_clocks: FAIL: cannot read $file"
    exit 1
  }
}
read_db $database

# one corner a session
# with the fast views loaded beside the slow ones, the fast scene can pick up slow delays
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_sdc $flow_dir/sdc/gftt_func.sdc
read_spef $parasitics
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# early and late arrival of the rising edge at a clock pin
proc arrivals {pin clock} {
  set found {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        dict set found $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

# register clock pins of each clock
# the middle of the early and late arrival takes out the symmetric 5% derate of the constraints
set failures 0
puts [format "%-9s %-6s %-9s %-6s %6s %9s %9s %9s %9s" clock corner sinks view pins mean_ps first_ps last_ps spread_ps]
foreach clock {clk_core clk_ring} {
  set groups [dict create flops {} memories {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {[string match SDFH* $cell]} {
      dict lappend groups flops $pin
    } elseif {[string match fakeram* $cell]} {
      dict lappend groups memories $pin
    }
  }
  if {![llength [dict get $groups flops]]} {
    puts "report_clocks: FAIL: $clock reaches no register clock pin"
    incr failures
    continue
  }

  dict for {sinks pins} $groups {
    if {![llength $pins]} continue
    set times [dict create middle {} early {} late {}]
    foreach pin $pins {
      set found [arrivals $pin $clock]
      if {![dict exists $found min] || ![dict exists $found max]} {
        puts "report_clocks: FAIL: [get_full_name $pin] has no propagated $clock arrival"
        incr failures
        continue
      }
      dict lappend times early [dict get $found min]
      dict lappend times late [dict get $found max]
      dict lappend times middle [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
    }
    foreach view {middle early late} {
      set values [dict get $times $view]
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-9s %-6s %-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $sinks $view [llength $values] \
        $mean $low $high [expr {$high - $low}]]
    }
  }
}

# clock ports behind the modelled driver
foreach clock {clk_core clk_ring} {
  set port [get_ports $clock]
  puts [format "%s port slew %.1f ps rise, %.1f ps fall" $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  report_net $clock
}

if {$failures} {
  puts "report_clocks: FAIL: $failures findings in $database at $corner"
  exit 1
}
puts "report_clocks: done: $database at $corner with $parasitics"

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan chains are held in capture, so shift paths are timed in the shift mode only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# pixel stream
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 470 [get_ports {pix_valid pix_data* pix_sof pix_eol pix_eof pix_cam*}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data* pix_sof pix_eol pix_eof pix_cam*}]
set_output_delay {*}$core -max 470 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# tracked features and features out
set_input_delay {*}$core -max 590 [get_ports {trk_valid trk_data* trk_last trk_cam* feat_ready}]
set_input_delay {*}$core -min 0 [get_ports {trk_valid trk_data* trk_last trk_cam* feat_ready}]
set_output_delay {*}$core -max 590 [get_ports {trk_ready feat_valid feat_data*}]
set_output_delay {*}$core -min 0 [get_ports {trk_ready feat_valid feat_data*}]

# scan ports
# scan_in and scan_out carry no data in this mode; they are timed so that every endpoint keeps a check. The chain
# whose first flops are clk_ring flops takes its scan input on the ring clock, since a core-clock budget counts the
# core tree's latency into a path that ends on a ring flop (-59 ps at global route in R10); before stitching no scan
# input reaches a register, and all are timed on the core clock
set ring_data_pins {}
foreach pin [all_registers -clock clk_ring -data_pins] {
  lappend ring_data_pins [get_full_name $pin]
}
set ring_scan_inputs {}
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  set on_ring 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_full_name $pin] in $ring_data_pins} {
      set on_ring 1
    }
  }
  if {$on_ring} {
    lappend ring_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}
set_input_delay {*}$core -max 590 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
if {[llength $ring_scan_inputs]} {
  set_input_delay {*}[at_mean_arrival clk_ring] -max 590 $ring_scan_inputs
  set_input_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_scan_inputs
}
set_output_delay {*}$core -max 590 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# configuration ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data* ring_in_first ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data* ring_in_first ring_out_ready}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_in_ready ring_out_valid ring_out_data* ring_out_first}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data* ring_out_first}]

# reset pins
# each pin feeds only the first stage of its reset synchronizer and may change at any time, so the
# path is bounded to one core period and has no hold check; the zero input delay only names the clock
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] 1176
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring to core
# the request, the status clear requests and the transfer copy cross into the core; the copy is held
# while the request is high, so one core period bounds its skew against the synchronized request
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 1176
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# core to ring
# acknowledge, need and the sticky status levels reach the ring through synchronizers only
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 1176
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

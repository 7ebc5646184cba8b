source /opt/signoff/sdc.tcl

# clocks
# the tester drives both clock pins with one 100 MHz clock, so the two are timed together
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# one chain hop runs from the last clk_ring flop to a clk_core flop; the two pins are driven
# through separate chip-level trees, so that hop is repaired for 150 ps of skew between them
set_clock_uncertainty -hold 150 -from [get_clocks clk_ring] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester timing on the core clock
set core [at_mean_arrival clk_core]
# scan_en is timed like the other inputs, so nothing holds it or its loads: OpenSTA times no path into a pin under
# case analysis, the scan flop's D checks do not depend on SE, and an ASAP7 clock gate with SE held at 1 passes no
# rising edge
set core_inputs [get_ports {pix_valid pix_data* pix_sof pix_eol pix_eof pix_cam* trk_valid trk_data* trk_last trk_cam* feat_ready scan_in* scan_en}]
set core_outputs [get_ports {pix_ready trk_ready feat_valid feat_data* scan_out*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# tester timing on the ring clock
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_in_first ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* ring_out_first}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# reset pins
# as in the functional mode, each pin feeds only the first stage of its reset synchronizers; that stage is a scan flop,
# which takes SI and ignores D while scan_en is high, so the path keeps a bound of one tester period and no hold check;
# the zero input delay only names the clock
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] 10000
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# functional crossings from the ring clock
# the request, clear and transfer paths from clk_ring registers end on the D pins of clk_core scan flops, which capture
# SI and ignore D while scan_en is high (SDFHx1: QN = !(SE ? SI : D)); their hold check is cut and setup keeps the
# period as its bound, while the chain hop, which ends on an SI pin, keeps its hold check and the 150 ps margin above
set core_data_pins [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_ring] -to $core_data_pins

# functional crossings from the core clock
# need, acknowledge, the clear acknowledges and the status levels end on the D pins of the ring's synchronizer flops,
# which capture SI while scan_en is high in the same way; the ring tree clocks about 86 ps after the core's, so
# their hold check is cut, as in the other direction
set ring_data_pins [get_pins -of_objects [all_registers -clock clk_ring -cells] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_core] -to $ring_data_pins

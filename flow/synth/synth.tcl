source $::env(SCRIPTS_DIR)/synth.tcl

# scan enable
# The map file leaves SE low. Each scan flop is hooked to the scan_en port
# here, once the design is flat and mapped, and the netlist is written again.
yosys cd $::env(DESIGN_NAME)
select -assert-count 1 i:scan_en
select -assert-min 1 t:SDFH*
foreach flop [tee -q -s result.string select -list t:SDFH*] {
  connect -port [lindex [split $flop /] end] SE scan_en
}
select -assert-none t:SDFH* w:scan_en {%co1:+[SE]} %d
yosys cd

check -assert -mapped
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

set sdc $::env(VIEW_SDC)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# a hand-off SDC must stand alone
set stream [open $sdc]
set constraints [read $stream]
close $stream
if {[regexp -line {^\s*source\M} $constraints]} {
  error "$sdc sources another file"
}

# approved cells of one corner and the memories of the netlist
set libraries [lsort [glob -nocomplain $lib_dir/*_${corner}_*.lib* $lib_dir/*_${corner}/*.lib*]]
if {![llength $libraries]} {
  error "no $corner Liberty under $lib_dir"
}
foreach library $libraries {
  read_liberty $library
}
set stream [open $netlist]
set memories [lsort -unique [regexp -all -inline {\mfakeram\w+} [read $stream]]]
close $stream
foreach memory $memories {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

read_verilog $netlist
link_design gftt
read_sdc $sdc
read_spef $spef
report_worst_slack -max
report_worst_slack -min
puts "views_check: [file tail $sdc] read with [llength $libraries] Liberty files, [llength $memories] memories and [file tail $spef]"

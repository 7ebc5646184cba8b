set stage_dir [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}]
set views_dir [expr {[info exists ::env(VIEWS_BUILD_DIR)] ? $::env(VIEWS_BUILD_DIR) : "build/views"}]
set mode $::env(VIEW_MODE)

read_db [file join $stage_dir 6_final.odb]
source [file join [file dirname [info script]] common.tcl]
file mkdir $views_dir

# stand-alone constraints of one mode at one corner
# the parasitics are read ahead of the constraints, because at_mean_arrival picks its reference register
# while the SDC is read; finish.tcl reads them afterwards, so its 6_final.sdc names a register picked
# without wire delay. The sign-off picks the register in one session for each corner, and the
# registers nearest the mean differ between corners, so each corner gets an SDC of its own.
set ::clock_tree_built 1
read_spef $build_dir/6_final_$timing_corner.spef
set mode_sdc $flow_dir/sdc/gftt_$mode.sdc

read_sdc $mode_sdc
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $views_dir/gftt_${mode}_$timing_corner.sdc

set stage_dir [expr {[info exists ::env(PNR_BUILD_DIR)] ? $::env(PNR_BUILD_DIR) : "build/pnr"}]
set database [expr {[info exists ::env(VT_DATABASE)] ? $::env(VT_DATABASE) : [file join $stage_dir 7_final.odb]}]
set slvt_limit 32.0

if {![file readable $database]} {
  puts "check_vt: FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# cells by flavor
# fill, decap and tap cells carry no logic and are left out of the count
set flavors {R L SL}
set names {R RVT L LVT SL SLVT}
foreach flavor $flavors {
  set counted($flavor) 0
  set skipped($flavor) 0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set master_name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    lappend unknown "[$inst getName] ($master_name)"
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match {ENDCAP*} [$master getType]]} {
    incr skipped($flavor)
  } else {
    incr counted($flavor)
  }
}
if {[llength $unknown]} {
  puts "check_vt: FAIL: [llength $unknown] cells of no known flavor, first [lindex $unknown 0]"
  exit 1
}

# shares
set total 0
set skipped_total 0
foreach flavor $flavors {
  incr total $counted($flavor)
  incr skipped_total $skipped($flavor)
}
if {$total == 0} {
  puts "check_vt: FAIL: no standard cells in $database"
  exit 1
}
puts "check_vt: $database"
puts [format "check_vt: %d standard cells counted, %d fill, decap and tap cells left out" $total $skipped_total]
foreach flavor $flavors {
  puts [format "check_vt: %-4s %7d cells %6.2f%%" [dict get $names $flavor] $counted($flavor) \
    [expr {100.0 * $counted($flavor) / $total}]]
}
set slvt_share [expr {100.0 * $counted(SL) / $total}]
if {$slvt_share > $slvt_limit} {
  puts [format "check_vt: FAIL: SLVT %.2f%% of cells, above %.0f%%" $slvt_share $slvt_limit]
  exit 1
}
puts [format "check_vt: PASS: SLVT %.2f%% of cells, at most %.0f%%" $slvt_share $slvt_limit]

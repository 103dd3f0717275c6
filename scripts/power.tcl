source flow/kit.tcl
set database $::env(POWER_ODB)
set report $::env(POWER_REPORT)

read_db $database
foreach lib [corner_libs typical] {
  read_liberty $lib
}
foreach file $::env(POWER_SDC) {
  read_sdc $file
}

# parasitics estimated from placement, since the database has no routing yet
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set handle [open $report w]
puts $handle "database $database"
puts $handle "corner typical ([file tail [lindex [corner_libs typical] 0]])"
close $handle
report_activity_annotation >> $report
report_power -digits 6 >> $report

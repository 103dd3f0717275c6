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

# parasitics extracted from a routed database, else estimated from placement
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $report.spef
  read_spef $report.spef
  file delete $report.spef
} else {
  # Clocks are propagated first, or the placement estimate leaves every clock net without wire.
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set handle [open $report w]
puts $handle "database $database"
puts $handle "parasitics [expr {$routed ? "extracted" : "estimated from placement"}]"
puts $handle "corner typical ([file tail [lindex [corner_libs typical] 0]])"
close $handle
report_activity_annotation >> $report
report_power -digits 6 >> $report

source flow/kit.tcl
source flow/settings.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

# views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [kit_view $master lef]
}

# The macros' Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip for the 0.064 pF that its
# tables reach, and the resizer stops on it. The flow reads a copy with the limit restated, as the SDC does.
file mkdir $out/views
proc restated_view {lib} {
  if {![string match RM_IHPSG13_* [file tail $lib]]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set copy $::out/views/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
  close $handle
  return $copy
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner [restated_view $lib]
  }
}

# reads the mode's SDC files and keeps every warning that a name matched nothing
set constraint_warnings {}
proc read_constraints {} {
  foreach file $::env(FLOW_SDC) {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp {not found|no valid|ignored|unknown|not allowed on|not supported} $line]} {
        lappend ::constraint_warnings "$file: $line"
      }
    }
  }
}

proc load_stage {name} {
  read_db $::out/$name.odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::out/$name.odb.partial
  file rename -force $::out/$name.odb.partial $::out/$name.odb
}

proc report_slack {stage} {
  set handle [open $::out/reports/$stage.timing.txt w]
  foreach {corner side} {slow max fast min slow min} {
    set worst [sta::worst_slack -$side -corner $corner]
    set total [sta::total_negative_slack -$side -corner $corner]
    set line [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $worst $total]
    puts $line
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $::out/reports/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
    > $::out/reports/$stage.hold.rpt
}

# supply pins of cells, macros and pads; VDDARRAY! is the macros' array supply, on VDD here
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VDD -pin_pattern {^vdd$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  add_global_connection -net VSS -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

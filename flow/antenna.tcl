# gate area of every input pin in the kit's cell LEF, by master/pin
proc antenna_gate_areas {} {
  set areas [dict create]
  set handle [open $::cell_lef]
  set master ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      if {![dict exists $areas $master/$pin] || $area > [dict get $areas $master/$pin]} {
        dict set areas $master/$pin $area
      }
    }
  }
  close $handle
  return $areas
}

# worst ratio over the required one of every violating pin in a check_antennas report
proc antenna_violations {report} {
  set factors [dict create]
  set handle [open $report]
  set pin ""
  set ratio 0
  while {[gets $handle line] >= 0} {
    if {[regexp {Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $required > 0} {
      set factor [expr {$ratio / $required}]
      if {![dict exists $factors $pin] || $factor > [dict get $factors $pin]} {
        dict set factors $pin $factor
      }
    }
  }
  close $handle
  return $factors
}

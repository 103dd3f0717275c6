source flow/setup.tcl
load_stage $::env(CORRELATION_STAGE)
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_rc

# a stage without global-route guides has no routed estimate to compare
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  error "$::env(CORRELATION_STAGE): no global-route guides"
}
estimate_parasitics -global_routing

set count $::env(CORRELATION_COUNT)
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc signal_net {net} {
  set db_net [sta::sta_to_db_net $net]
  return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL" && ![$db_net isSpecial]}]
}

# nets on the worst setup paths at the slow corner, worst first
set by_slack {}
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$count * 4}] -endpoint_path_count 1 \
    -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    if {[llength $by_slack] >= $count} {
      break
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![signal_net $net]} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend by_slack $net
    }
  }
}

# nets with the most wire at the slow corner
set loads {}
foreach net [get_nets *] {
  if {[signal_net $net]} {
    lappend loads [list [$net wire_capacitance $slow max] $net]
  }
}
set by_capacitance {}
foreach entry [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$count - 1}]] {
  lappend by_capacitance [lindex $entry 1]
}

# wire capacitance in pF, as the timer has it at each corner
set handle [open $::env(CORRELATION_REPORT) w]
puts $handle "stage $::env(CORRELATION_STAGE) guided_nets $guided"
foreach {selection nets} [list slack $by_slack capacitance $by_capacitance] {
  puts $handle "section $selection [llength $nets]"
  foreach net $nets {
    puts $handle [format "%s %.6g %.6g" [get_full_name $net] \
      [expr {[$net wire_capacitance $slow max] * 1e12}] [expr {[$net wire_capacitance $fast min] * 1e12}]]
  }
}
puts $handle "end"
close $handle

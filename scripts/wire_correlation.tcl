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

# Clock nets: each net's wire capacitance and its driver's stage delay (driver input to the latest load) at the
# slow corner, and every register clock pin's arrival, on the raw estimate, on the estimate with the clock
# factors and on the extracted wires of the detailed route, read over this stage's netlist.
if {[info exists ::env(CORRELATION_NETS)] && $::env(CORRELATION_NETS) eq "clock"} {
  set estimate $out/correlation_estimate
  estimate_parasitics -global_routing -spef_file $estimate.spef
  set levels [clock_net_levels]
  set nets {}
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $levels $name]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set level [dict get $levels $name]
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [dict exists $levels [string map {\\ ""} [[$iterm getNet] getName]]]} {
        set input [get_pins [$iterm getName]]
        break
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    lappend nets [list $name $level [get_nets [$net getName]] $input $loads]
  }

  # clk_core registers as the clock skew report counts them, without clock gates and registers that drive a clock
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [$pin instance]
    if {[string match *gcp* [[$cell cell] name]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output] || [llength [get_cells -quiet -of_objects [get_nets -quiet -of_objects $output] \
          -filter "full_name =~ *clock_mux*"]]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend registers $pin
    }
  }

  # latest arrival at slow of the first of CLOCKS that reaches the pin, in ns
  proc arrival {pin {clocks {clk_core evt_clk}}} {
    if {$pin eq ""} {
      return ""
    }
    foreach clock $clocks {
      set latest ""
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ slow \\S+ $clock (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
      $paths finish
      if {$latest ne ""} {
        return $latest
      }
    }
    return ""
  }
  proc figures {nets registers} {
    sta::worst_slack_cmd max
    set slow [sta::find_scene slow]
    set net_figures {}
    foreach entry $nets {
      lassign $entry name level net input loads
      set start [arrival $input]
      set latest ""
      foreach load $loads {
        set time [arrival $load]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
          set latest $time
        }
      }
      set delay [expr {$start eq "" || $latest eq "" ? "-" : [format %.4f [expr {$latest - $start}]]}]
      lappend net_figures [list [format %.6g [expr {[$net wire_capacitance $slow max] * 1e12}]] $delay]
    }
    set register_figures {}
    foreach pin $registers {
      set time [arrival $pin clk_core]
      lappend register_figures [expr {$time eq "" ? "-" : [format %.4f $time]}]
    }
    return [list $net_figures $register_figures]
  }

  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner ${estimate}_$corner.spef
  }
  set raw [figures $nets $registers]
  foreach corner $corners {
    file copy -force ${estimate}_$corner.spef ${estimate}_scaled_$corner.spef
    scale_clock_spef ${estimate}_scaled_$corner.spef $levels
    read_spef -corner $corner ${estimate}_scaled_$corner.spef
  }
  set scaled [figures $nets $registers]
  foreach corner $corners {
    read_spef -corner $corner $out/$::env(CORRELATION_EXTRACTED).$corner.spef
  }
  set extracted [figures $nets $registers]

  set handle [open $::env(CORRELATION_REPORT) w]
  puts $handle "stage $::env(CORRELATION_STAGE) guided_nets $guided nets clock"
  puts $handle "section clock [llength $nets]"
  foreach entry $nets raw_net [lindex $raw 0] scaled_net [lindex $scaled 0] extracted_net [lindex $extracted 0] {
    puts $handle [concat [lrange $entry 0 1] $raw_net $scaled_net $extracted_net]
  }
  puts $handle "section register [llength $registers]"
  foreach pin $registers raw_time [lindex $raw 1] scaled_time [lindex $scaled 1] extracted_time [lindex $extracted 1] {
    puts $handle "[string map {\\ ""} [get_full_name $pin]] $raw_time $scaled_time $extracted_time"
  }
  puts $handle "end"
  close $handle
  exit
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

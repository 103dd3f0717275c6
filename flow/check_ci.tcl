source flow/setup.tcl
set stage $::env(FLOW_CHECK_STAGE)
load_stage $stage
set block [ord::get_db_block]
set failures {}

proc fail {item detail} {
  lappend ::failures $item
  puts "FAIL $item: $detail"
}

proc names_of {findings} {
  return [concat {*}[lmap finding $findings { lrange $finding 1 end }]]
}

# a pin or port that case analysis holds at one value
proc held {name} {
  set pin [sta::find_pin $name]
  return [expr {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}}]
}

# constraints that match nothing
foreach warning $constraint_warnings {
  fail constraints $warning
}

# An input without an input delay is asynchronous and must be bounded by set_max_delay. It gets an unclocked
# arrival here, so that an endpoint that it reaches is constrained only if such a bound covers it.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set asynchronous [names_of [sta::check_timing_cmd 1 0 0 0 0 0 0]]
if {[llength $asynchronous]} {
  set_input_delay 0.0 [get_ports $asynchronous]
}
foreach {kind flags} {
  outputs {0 1 0 0 0 0 0}
  unclocked {0 0 0 1 0 0 0}
  endpoints {0 0 0 0 1 0 0}
  loops {0 0 0 0 0 1 0}
  generated_clocks {0 0 0 0 0 0 1}
} {
  foreach name [names_of [sta::check_timing_cmd {*}$flags]] {
    if {$name in $sources || [held $name]} continue
    # the timer's list leaves in endpoints that only a path delay from an unclocked input constrains
    if {$kind eq "endpoints" && [llength [find_timing_paths -to [sta::find_pin $name] -path_delay max]]} continue
    fail unconstrained "$kind $name"
  }
}

# macros: placed and fixed, unrotated, on the manufacturing grid, inside the core, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail macros "$name is turned to [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name lies off the manufacturing grid at ($x, $y)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name reaches outside the core"
  }
  foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# supply pins: every one on a supply net, and VDD and VSS reaching every cell, macro and pad once cells sit in rows
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
if {$stage ne "place"} {
  detailed_placement
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    fail supplies "$net does not reach every supply pin"
  }
}

set handle [open $out/reports/ci.txt w]
if {[llength $failures]} {
  puts $handle "flow checks failed: [lsort -unique $failures]"
  close $handle
  puts "flow checks failed: [lsort -unique $failures]"
  exit 1
}
puts $handle "flow checks passed on $stage: constraints, unconstrained, macros, supplies"
close $handle
puts "flow checks passed on $stage: constraints, unconstrained, macros, supplies"

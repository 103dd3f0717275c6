source flow/kit.tcl
source flow/settings.tcl

set placed_odb [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : "$::env(FLOW_OUT)/place.odb"}]
set floorplan_odb $::env(FLOW_OUT)/floorplan.odb
set failed {}

# a miss listed in signoff/pending as floorplan.ITEM is printed as open and lets the check pass
set pending {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^floorplan\.(\S+)} $line -> listed]} {
      lappend pending $listed
    }
  }
  close $pending_file
}

proc result {item passed detail} {
  set state [expr {$passed ? "PASS" : ($item in $::pending ? "OPEN" : "FAIL")}]
  puts [format "%-4s %-14s %s" $state $item $detail]
  if {$state eq "FAIL"} {
    lappend ::failed $item
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# starting utilization, on the floorplan before any repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "%.1f%% of the core at the floorplan (target %.0f%%, within 2 points)" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}]]
result square [expr {abs([$core dx] - [$core dy]) <= 1000 * $row_height}] \
  [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "checking $placed_odb"

# layer levels and path vertices of a signal net's wire
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend points [list $level {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend points [list [[[$decoder getTechVia] getBottomLayer] getRoutingLevel] {*}[$decoder getPoint]]
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend points [list [[[$decoder getVia] getBottomLayer] getRoutingLevel] {*}[$decoder getPoint]]
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    }
  }
  return $points
}

# keep-out: no rows, no cells, no metal below TopMetal2, and obstructions that keep the router out
set keep_x1 [expr {[$core xMax] - round($keepout_size * 1000)}]
set keep_y1 [expr {[$core yMax] - round($keepout_size * 1000)}]
set keep_x2 [$core xMax]
set keep_y2 [$core yMax]
set rows {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    lappend rows [$row getName]
  }
}
result keepout_rows [expr {![llength $rows]}] "[llength $rows] rows reach into the northeast $keepout_size um"
set cells {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x1 $keep_y1 $keep_x2 $keep_y2]} {
    lappend cells [$inst getName]
  }
}
result keepout_cells [expr {![llength $cells]}] "[llength $cells] instances in the keep-out [lrange $cells 0 4]"
set top_level [[$tech findLayer TopMetal2] getRoutingLevel]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $keep_x1 $keep_y1 $keep_x2 $keep_y2]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        set bottom [expr {$via eq "NULL" ? [[$box getBlockVia] getBottomLayer] : [$via getBottomLayer]}]
        set level [$bottom getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level < $top_level} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach point [wire_points $wire] {
      lassign $point level x y
      if {$level < $top_level && $x > $keep_x1 && $x < $keep_x2 && $y > $keep_y1 && $y < $keep_y2} {
        incr shapes
      }
    }
  }
}
result keepout_metal [expr {!$shapes}] "$shapes wire or via shapes below TopMetal2 in the keep-out"
set missing {}
foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 \
        && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing $layer
  }
}
result keepout_block [expr {![llength $missing]}] "routing obstructions over the keep-out on $keepout_layers; missing: $missing"

# pads by side
proc side_of {box} {
  set die [$::block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -real -stride 2 -index 0 $distances] 1]
}
set wrong {}
foreach side {south west east north} {
  foreach entry $pad_order($side) {
    if {[info exists supply_master($entry)]} {
      dict incr wanted_supplies $side,$supply_master($entry)
      continue
    }
    set bterm [$block findBTerm $entry]
    set pad ""
    if {$bterm ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          set pad [$iterm getInst]
        }
      }
    }
    if {$pad eq "" || [side_of [$pad getBBox]] ne $side} {
      lappend wrong $entry
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [array get supply_master]} {
    dict incr found_supplies [side_of [$inst getBBox]],$master
  }
}
set wanted_supplies [lsort -stride 2 $wanted_supplies]
set found_supplies [lsort -stride 2 $found_supplies]
result pad_sides [expr {![llength $wrong] && $wanted_supplies eq $found_supplies}] \
  "signal pads on the wrong side: [llength $wrong] $wrong; supply pads by side [expr {$wanted_supplies eq $found_supplies ? "as planned" : "$found_supplies, planned $wanted_supplies"}]"

# macros: R0 or MX, pins toward the logic band of their plan, with a channel in front of the pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {wrapper row end facing} $macro_plan {
  set inst ""
  foreach candidate $macros {
    if {[string match "*$wrapper.*u_sram" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    result macro_$wrapper 0 "not found"
    continue
  }
  set master [$inst getMaster]
  set pin_y 0
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
      }
    }
  }
  set on_bottom [expr {$pin_y / $pins < [$master getHeight] / 2.0}]
  set orient [$inst getOrient]
  set faces [expr {$orient in {R90 R270 MXR90 MYR90} ? "sideways" : ($orient in {MX R180}) == $on_bottom ? "up" : "down"}]
  set box [$inst getBBox]
  set edge [expr {$faces eq "up" ? [$box yMax] : [$box yMin]}]
  set front [expr {$faces eq "up" ? [list $edge [expr {$edge + round($channel_min * 1000)}]] : \
    [list [expr {$edge - round($channel_min * 1000)}] $edge]}]
  set blocked [expr {[lindex $front 0] < [$core yMin] || [lindex $front 1] > [$core yMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] {*}[lindex $front 0] [$box xMax] [lindex $front 1]]} {
      set blocked 1
    }
  }
  result macro [expr {$orient in {R0 MX} && $faces eq $facing && !$blocked}] \
    "[$inst getName] $orient, pins face $faces (plan: $facing), [expr {$blocked ? "no" : "a"}] $channel_min um channel in front"
}

# routing layers: the flow's setting, and no signal wire outside Metal1 to Metal5
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set route_low [[$tech findLayer [lindex $global_route_layers 0]] getRoutingLevel]
set route_high [[$tech findLayer [lindex $global_route_layers 1]] getRoutingLevel]
set outside 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  foreach point [wire_points $wire] {
    set level [lindex $point 0]
    if {$level < $lowest || $level > $highest} {
      incr outside
    }
  }
}
result routing_layers [expr {$route_low >= $lowest && $route_high <= $highest && !$outside}] \
  "signals on [join $signal_layers { to }], the router set to [join $global_route_layers { to }]; $routed nets routed, $outside shapes outside"

# scan chains: from each scan input pad through scan flops' SCD pins to a scan output pad; the spare pool's
# flops stay off the chains
set scan_flops {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_\d+_flop$} [$inst getName]] && $master eq "sg13g2_dfrbp_1"} {
    incr spare_flops
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  }
  if {[string match sg13g2_*df* $master]} {
    incr flops
  }
}
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|dllrq|dlhq)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_flop [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
if {![llength $scan_flops]} {
  result scan_chains 0 "not stitched yet: no scan flops among $flops flops"
} else {
  set lengths {}
  set in_chains 0
  foreach bit {0 1 2 3 4 5 6 7} {
    set bterm [$block findBTerm "adc_data\[$bit\]"]
    set pad_net ""
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      foreach output [$pad getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set pad_net [$output getNet]
        }
      }
    }
    set length 0
    set flop [expr {$pad_net eq "" ? "" : [next_scan_flop $pad_net]}]
    while {$flop ne "" && $length <= $flops} {
      incr length
      set flop [next_scan_flop [[$flop findITerm Q] getNet]]
    }
    lappend lengths $length
    incr in_chains $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set balanced [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}]
  result scan_chains [expr {$shortest > 0 && $balanced && $in_chains == $flops}] \
    "chain lengths $lengths, $in_chains of $flops flops in chains ($spare_flops spare flops apart), balance within 5%: $balanced"
}

if {[llength $failed]} {
  puts "floorplan check failed: [lsort -unique $failed]"
  exit 1
}
puts "floorplan check passed"

# Trial, not in the chain to finish: repair on the final route, routed incrementally. The repair stage
# before this one works on the first route's wires and then routes the whole design again, which detours
# other nets; this stage reads the extracted wires of that second route, repairs slew, capacitance, setup and
# hold, and the clock pins on upper tree nets, and routes only the nets that the repair touched. On the repair
# stage's database of a clean run it took setup from -3.717 to -2.644 ns but total setup and fast hold came
# out slightly worse; on the first route it made setup worse, its rerouted nets taking long detours (first
# full pass record, in runs/).
source flow/setup.tcl

# parasitics from a separate session, so that this database keeps the router's patches
exec env EXTRACT_STAGE=eco EXTRACT_NAME=route_eco_initial openroad -no_init -exit flow/extract.tcl \
  > $out/logs/route_eco.extract.log 2>@ stderr
load_stage eco
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/route_eco_initial.$corner.spef
}
report_slack route_eco_initial

# what each cell and net was before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# registers on the tree's upper nets get a local buffer (setup.tcl)
lassign [buffer_slow_clock_pins route_eco_clock] clock_buffers clock_pins

set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
repair_design
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Only new and resized cells move: the others are locked while they are legalized.
set locked {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved_cells $name
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins changed, or whose cells changed or moved, lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $before_cells [$inst getName]]
      if {[lindex $was 1] ne [$inst getLocation] || [lindex $was 2] ne [$inst getOrient]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental -congestion_report_file $out/reports/route_eco.congestion.rpt -verbose
puts "route_eco: $clock_buffers clock buffers, [llength $moved_cells] new or resized cells, $touched nets routed again"

set fixed_nets [release_fixed_nets]
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
set round [route_with_antenna_repair route_eco "route_eco: $clock_buffers clock buffers, [llength $moved_cells] new or\
  resized cells, $touched nets routed again, ROUNDS rounds of antenna repair"]
fix_nets $fixed_nets
save_routed_stage route_eco

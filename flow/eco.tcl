source flow/setup.tcl
# The ECO runs in two rounds, each a session of its own, from the routed stage ECO_FROM to ECO_NAME. A net
# that a round changes is repaired on a placement estimate, which read -0.128 ns where the rerouted wires gave
# -1.080 ns at 0576ea9, so the second round repairs on the first round's extracted wires.
set from $::env(ECO_FROM)
set stage_name $::env(ECO_NAME)
load_stage $from
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_rc

# The repair reads the SPEF that the detailed-route stage wrote, because extracting here would drop the
# router's patches from this database. Nets that the repair makes or changes fall back to a placement
# estimate. Without one they would carry no wire at all (EST-0027), and a new buffer would be sized as if
# unloaded.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$from.$corner.spef
}
report_slack ${stage_name}_initial
sta::worst_slack_cmd max
lassign [register_spread] spread_min spread_mean spread_max
set spread_line [format "clk_core registers at slow before this round: %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
  $spread_min $spread_max $spread_mean [expr {$spread_max - $spread_min}]]
puts "$stage_name: $spread_line"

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

# In incremental mode the global router counts the routed wires as obstructions, so the usual adjustments
# would take the same tracks twice and send the rerouted nets around full regions. They keep a tenth of each
# layer for the detailed router.
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.1
}
global_route -start_incremental

# Register clock pins over 0.17 ns at slow on the extracted wires: a leaf driven by a small tree buffer has it
# sized up, and other registers get a buffer of their own beside them, as before global routing, one for the
# registers within 50 um of each other. The bound is lower than the global route's 0.2 ns because on a long
# routed leaf the wire, not the driver, sets the slew, and the typical corner gains little on it. With 0.2 ns
# here, a trial build's sign-off read 162.59 ps at typical on 7 register clock pins. In a trial that gave one buffer to all of a net's registers, a buffer
# served BIST background registers up to 630 um apart, the second round buffered that buffer's output again,
# two of its registers kept over 150 ps at typical, and a scan path into one of them missed hold at slow by
# 0.012 ns.
# The last round sizes no driver up and buffers every register of a net with a slow one, since no round after
# it checks the result. In trials, a last round that sized up a sg13g2_buf_8 on a leaf with 0.18 pF of wire
# left its 6 registers at 0.188 ns at slow (152.8 ps at typical at sign-off), and one that buffered only the
# slow registers of a BIST background leaf left 3 others on its rerouted wire at 0.212 ns (164.6 ps).
set last_round [expr {$stage_name eq "eco"}]
lassign [slow_clock_pin_choices 50 0.17 [expr {!$last_round}]] clock_upsize clock_groups clock_pins

# Slew, capacitance and fanout on the extracted wires, with margin. repair_design sees each net on its
# Steiner estimate, which for a long or detoured wire is short of what the router laid: at f8c0c90 a buffer
# sg13g2_buf_1 drove 0.44 pF of extracted wire that the estimate held under its 0.3 pF limit, and an
# sg13g2_xor2_1 drove a two-pin net 125 um apart with 0.24 pF. Here the SPEF is still in place, so the
# violators are found on the routed wires, with the slew limit at 1.75 ns where the cells' own is 2.507 ns at
# slow; that margin also covers capacitance, whose limits lie near that slew. A trial round at 2.0 ns left
# a register driving 0.32 pF against 0.3, on a net that the router had laid again around the repaired ones.
# A gate on a setup path under the repair margin whose output takes over 1 ns at slow is repaired as a slew
# violator as well, where sizing alone cannot gain: in a trial an sg13g2_a22oi_1, which has no larger size, drove
# 0.096 pF to a clock gate's enable at 1.27 ns and set the worst setup slack, +0.143 ns.
set_max_transition 1.75 [current_design]
lassign [electrical_choices 1.0] electrical_resizes electrical_buffers

# sizes first, then every buffer
resize_cells [concat $clock_upsize $electrical_resizes] $out/$from

# event registers at the slow corner
# The event clock leaves its divider and mux about 3 ns after the core registers' clock, and hold into its
# registers is left out of the repair below, because with two corners loaded the divided clock takes the slow
# latency at the fast corner too. A reset, data or scan pin that misses removal or hold at slow, with 0.05 ns of
# margin, takes one delay cell here where its setup allows.
set event_cells 0
foreach pin [get_pins -of_objects [get_cells core_evt_*] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {D SCD RESET_B}} continue
  set paths [find_timing_paths -to $pin -path_delay min -corner slow]
  set hold [expr {[llength $paths] ? [get_property $paths slack] : ""}]
  if {$hold eq "" || $hold >= 0.05} continue
  set paths [find_timing_paths -to $pin -path_delay max -corner slow]
  set setup [expr {[llength $paths] ? [get_property $paths slack] : ""}]
  set cell [expr {0.05 - $hold > 0.18 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  if {$setup ne "" && $setup < 1.0} {
    puts "$stage_name: [get_full_name $pin] misses hold at slow by [expr {-$hold}] ns and has $setup ns of setup"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${stage_name}_event_hold_$event_cells -net_name ${stage_name}_event_hold_${event_cells}_net
  incr event_cells
}

set clock_buffers [insert_clock_pin_buffers ${stage_name}_clock_pin $clock_groups]
puts "$stage_name: $clock_pins clock pins over 0.17 ns at slow, [expr {[llength $clock_upsize] / 2}] tree buffers sized up,\
$clock_buffers clock buffers added"
lassign [insert_electrical_buffers $stage_name $electrical_buffers] buffered macro_buffered split
puts "$stage_name: on the extracted wires, [expr {[llength $electrical_resizes] / 2}] drivers sized up, $buffered nets\
buffered at the driver, $macro_buffered macro inputs buffered, $split nets split by fanout"

# No repair_design follows on the estimate: it counts antenna diodes against the fanout limit of 8, which
# sign-off does not, and in a trial second round it split 13 such nets behind sg13g2_buf_1 fanout buffers, one
# of which then drove 0.44 pF of routed wire.
# Setup repair here only sizes cells and swaps pins. Buffering on this estimate strung rebuffer chains of up to
# 40 cells on one path. With margins of 0.05 ns here, sign-off read 0.086 ns of setup at slow and 0.012 ns of
# hold at fast on release 1.0, so the margins are 0.2 and 0.12 ns.
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.12 -verbose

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
set touched_clocks 0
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
      if {[lindex $was 0] ne [[$inst getMaster] getName] || [lindex $was 1] ne [$inst getLocation] ||
          [lindex $was 2] ne [$inst getOrient]} {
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
    if {[$net getSigType] eq "CLOCK"} {
      incr touched_clocks
    }
  }
}
global_route -end_incremental -congestion_report_file $out/reports/$stage_name.congestion.rpt -verbose
set summary "$stage_name: [llength $moved_cells] new or resized cells ($event_cells delay cells at event register pins), $touched nets routed again ($touched_clocks clock nets); $spread_line"
puts $summary

set fixed_nets [release_fixed_nets]
set round [route_with_antenna_repair $stage_name "$summary, ROUNDS rounds of antenna repair"]

# A gate that the diodes leave over the limit takes a larger cell of its kind, whose gate area brings the
# ratio to 90% of the limit or less, and its nets are routed again. On a trial build the diode for one buffer
# input was legalized 11 to 30 um from it, and the router joined it above the gate's Metal2 piece, which stayed
# at 381.9 against 200 after five rounds.
source flow/antenna.tcl

check_antennas -report_file $out/reports/$stage_name.antenna_left.rpt
set areas [antenna_gate_areas]
set antenna_resizes {}
dict for {pin factor} [antenna_violations $out/reports/$stage_name.antenna_left.rpt] {
  set slash [string last / $pin]
  set cell [string range $pin 0 [expr {$slash - 1}]]
  set master [[[$block findInst $cell] getMaster] getName]
  set term [string range $pin [expr {$slash + 1}] end]
  set needed [expr {[dict get $areas $master/$term] * $factor / 0.9}]
  regexp {^(.*)_\d+$} $master -> kind
  set choice ""
  foreach candidate [lsort -dictionary [dict keys $areas ${kind}_*/$term]] {
    set candidate [lindex [split $candidate /] 0]
    set usable [regexp "^${kind}_\\d+\$" $candidate]
    foreach pattern $dont_use_cells {
      if {[string match $pattern $candidate]} {
        set usable 0
      }
    }
    if {$usable && [dict get $areas $candidate/$term] >= $needed} {
      set choice $candidate
      break
    }
  }
  puts [format "%s: %s (%s) over the antenna limit by a factor of %.2f, sized to %s" $stage_name $pin $master $factor \
    [expr {$choice eq "" ? "nothing: no larger cell of its kind" : $choice}]]
  if {$choice ne ""} {
    lappend antenna_resizes $cell $choice
  }
}
if {[llength $antenna_resizes]} {
  global_route -start_incremental
  foreach {cell choice} $antenna_resizes {
    replace_cell $cell [lindex [get_lib_cells */$choice] 0]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $antenna_resizes [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach {cell choice} $antenna_resizes {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -verbose
  set round [route_with_antenna_repair $stage_name "$summary, ROUNDS rounds of antenna repair,\
[expr {[llength $antenna_resizes] / 2}] gates sized up for antennas"]
}
fix_nets $fixed_nets
save_routed_stage $stage_name
report_corner_slack $stage_name $stage_name

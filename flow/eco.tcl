source flow/setup.tcl
source flow/clock_balance.tcl
source flow/antenna.tcl
# The ECO runs in two rounds, each a session of its own, from the routed stage ECO_FROM to ECO_NAME. A net
# that a round changes is repaired on a placement estimate, which read -0.128 ns where the rerouted wires gave
# -1.080 ns at 0576ea9, so the second round repairs on the first round's extracted wires.
# Each round then repairs hold once more on its own extracted wires, in a session of this script for each mode
# (ECO_HOLD_MODE shift, then func), because the timer holds one mode a session.
set from $::env(ECO_FROM)
set stage_name $::env(ECO_NAME)
set hold_mode [expr {[info exists ::env(ECO_HOLD_MODE)] ? $::env(ECO_HOLD_MODE) : ""}]
set last_round [expr {$stage_name eq "eco"}]
set balance_round [expr {$stage_name eq "eco_first"}]

# No round may move the earliest or the latest clk_core register by more than this at slow, except that the
# balance of the first round brings the earliest up.
set spread_bound 0.05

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

# what each cell and net was before the round's changes
proc design_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# The SPEF that the routed stage wrote is read, because extracting here would drop the router's patches from
# this database. Nets that the repair makes or changes fall back to a placement estimate. Without one they
# would carry no wire at all (EST-0027), and a new buffer would be sized as if unloaded.
proc read_routed_parasitics {stage} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set_routing_rc
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::out/$stage.$corner.spef
  }
}

# In incremental mode the global router counts the routed wires as obstructions, so the usual adjustments
# would take the same tracks twice and send the rerouted nets around full regions. They keep a tenth of each
# layer for the detailed router.
proc start_incremental_route {} {
  set_routing_layers -signal [join $::global_route_layers -] -clock [join $::global_route_layers -]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.1
  }
  global_route -start_incremental
}

# The changes of a round are legalized and routed: only new and resized cells move, the others locked, and
# the nets whose pins changed, or whose cells changed or moved, lose their wires and are routed again. REPORT
# names the router's reports. Returns the summary line.
proc route_changes {stage report before header} {
  set block [ord::get_db_block]
  lassign $before before_cells before_nets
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
  global_route -end_incremental -congestion_report_file $::out/reports/$report.congestion.rpt -verbose
  set summary "$stage: [llength $moved_cells] new or resized cells ($header), $touched nets routed again ($touched_clocks clock nets)"
  puts $summary

  set fixed_nets [release_fixed_nets]
  route_with_antenna_repair $report "$summary, ROUNDS rounds of antenna repair"

  # A gate that the diodes leave over the limit takes a larger cell of its kind, whose gate area brings the
  # ratio to 90% of the limit or less, and its nets are routed again. On a trial build the diode for one buffer
  # input was legalized 11 to 30 um from it, and the router joined it above the gate's Metal2 piece, which
  # stayed at 381.9 against 200 after five rounds.
  check_antennas -report_file $::out/reports/$report.antenna_left.rpt
  set areas [antenna_gate_areas]
  set antenna_resizes {}
  dict for {pin factor} [antenna_violations $::out/reports/$report.antenna_left.rpt] {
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
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $candidate]} {
          set usable 0
        }
      }
      if {$usable && [dict get $areas $candidate/$term] >= $needed} {
        set choice $candidate
        break
      }
    }
    puts [format "%s: %s (%s) over the antenna limit by a factor of %.2f, sized to %s" $stage $pin $master $factor \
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
    route_with_antenna_repair $report "$summary, ROUNDS rounds of antenna repair,\
[expr {[llength $antenna_resizes] / 2}] gates sized up for antennas"
  }
  fix_nets $fixed_nets
  save_routed_stage $stage
  return $summary
}

# the moves of the earliest and the latest register against the bound, as lines; the balance round must
# narrow the spread and may bring the earliest up by any amount
proc spread_faults {before after balance} {
  lassign $before earliest_before - latest_before
  lassign $after earliest_after - latest_after
  set faults {}
  if {$latest_after - $latest_before > $::spread_bound} {
    lappend faults [format "latest register %.3f ns later" [expr {$latest_after - $latest_before}]]
  }
  if {$earliest_before - $earliest_after > $::spread_bound} {
    lappend faults [format "earliest register %.3f ns earlier" [expr {$earliest_before - $earliest_after}]]
  }
  if {$balance} {
    if {$latest_after - $earliest_after >= $latest_before - $earliest_before} {
      lappend faults "spread not narrowed"
    }
  } else {
    if {$latest_before - $latest_after > $::spread_bound} {
      lappend faults [format "latest register %.3f ns earlier" [expr {$latest_before - $latest_after}]]
    }
    if {$earliest_after - $earliest_before > $::spread_bound} {
      lappend faults [format "earliest register %.3f ns later" [expr {$earliest_after - $earliest_before}]]
    }
  }
  return $faults
}

# a line of the round's report, in the log too
proc report_line {stage line} {
  puts "$stage: $line"
  set handle [open $::out/reports/$stage.txt a]
  puts $handle $line
  close $handle
}

# The event clock takes the slow latency up to its divider at the fast corner too in a session with both
# corners, so hold into its registers is left out of the repairs. The event registers take their own delay
# cells at slow below, and the sessions of one corner judge them.
proc exclude_event_hold {} {
  set clocks [get_clocks -quiet {evt_clk evt_clk_forwarded}]
  if {[llength $clocks]} {
    set_false_path -hold -to $clocks
  }
}

# hold endpoints under MARGIN at either corner, with their worst hold slack, as pin and slack pairs
proc hold_endpoints {margin} {
  set worst [dict create]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  return $worst
}

proc worst_setup {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow]
  return [expr {[llength $paths] ? [get_property $paths slack] : ""}]
}

# Delay cells ahead of a data pin, each placed at the pin; returns the number added. The resizer refuses a pin
# whose net is fixed, as the nets of the hold delay pairs at the macro inputs are, and such a pin is left.
set hold_count 0
proc hold_cells_ahead {prefix pin cells} {
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  set added 0
  foreach cell $cells {
    set name ${prefix}_$::hold_count
    incr ::hold_count
    if {[catch {insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net} message]} {
      puts "$pin: no delay cell, $message"
      break
    }
    incr added
  }
  return $added
}

# Shift mode: hold at both corners on the round's extracted wires. The timer holds one mode, so this session
# only chooses: it adds a delay cell ahead of every input under the margin, times again and repeats, and writes
# the cells of each pin for the func session, which adds them where func setup allows. With both corners
# loaded only the event clock at its pad is timed wrongly at fast, and no shift path ends on it.
if {$hold_mode eq "shift"} {
  set ::env(FLOW_SDC) $::env(FLOW_SDC_SHIFT)
  load_stage $stage_name
  read_routed_parasitics $stage_name
  exclude_event_hold
  set hold_margin 0.1
  set chosen [dict create]
  set left [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set endpoints [hold_endpoints $hold_margin]
    puts "$stage_name shift: pass $pass, [dict size $endpoints] inputs under $hold_margin ns of hold"
    if {![dict size $endpoints]} break
    set added 0
    dict for {pin slack} $endpoints {
      if {[dict exists $left $pin]} continue
      set setup [worst_setup $pin]
      set cell [expr {$hold_margin - $slack > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      if {($setup ne "" && $setup < 1.0) || ![hold_cells_ahead ${stage_name}_shift_trial $pin [list $cell]]} {
        puts "$stage_name shift: $pin left at $slack ns of hold, $setup ns of setup"
        dict set left $pin $slack
        continue
      }
      dict lappend chosen $pin $cell
      incr added
    }
    if {!$added} break
  }
  set handle [open $out/reports/$stage_name.shift_hold.txt w]
  dict for {pin cells} $chosen {
    puts $handle [list $pin $cells]
  }
  close $handle
  report_line $stage_name [format "shift mode: %d inputs under %.2f ns of hold take %d delay cells, %d left; hold at fast\
%.3f ns with them, on the placement estimate of their nets" [dict size $chosen] $hold_margin \
    [llength [concat {*}[dict values $chosen]]] [dict size $left] [sta::worst_slack -min -corner fast]]
  exit
}

# Func mode: the shift session's cells where func setup at slow stays over the margin, then the hold repair
# at both corners on the round's extracted wires, and a route of what changed.
if {$hold_mode eq "func"} {
  load_stage $stage_name
  read_routed_parasitics $stage_name
  set block [ord::get_db_block]
  set before [design_snapshot]
  start_incremental_route
  set shift_cells 0
  set shift_left 0
  set handle [open $out/reports/$stage_name.shift_hold.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign $line pin cells
    set setup [worst_setup $pin]
    if {$setup ne "" && $setup - [cells_delay $cells] < 0.2} {
      puts "$stage_name: shift hold at $pin left, func setup $setup ns against [cells_delay $cells] ns of delay cells"
      incr shift_left
      continue
    }
    incr shift_cells [hold_cells_ahead ${stage_name}_shift_hold $pin $cells]
  }
  close $handle
  exclude_event_hold
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.15 -verbose
  set func_cells [expr {[llength [$block getInsts]] - $count}]
  set line "hold on the extracted wires: $shift_cells delay cells for shift mode ($shift_left inputs left for func\
setup), $func_cells cells from the func hold repair"
  if {$shift_cells + $func_cells == 0} {
    report_line $stage_name $line
    exit
  }
  route_changes $stage_name ${stage_name}_hold $before $line
  report_line $stage_name "$line, routed"
  set after [register_spread]
  report_line $stage_name "after the hold repair: [spread_text $after]"
  set faults [spread_faults $::env(ECO_SPREAD_BEFORE) $after $balance_round]
  if {[llength $faults]} {
    report_line $stage_name "after the hold repair, over the bound of $spread_bound ns: [join $faults {, }]"
  }
  exit
}

load_stage $from
set block [ord::get_db_block]
read_routed_parasitics $from
report_slack ${stage_name}_initial
set spread_before [register_spread]
set spread_line "before this round: [spread_text $spread_before]"
puts "$stage_name: $spread_line"
lassign $spread_before earliest_before - latest_before
set before [design_snapshot]
start_incremental_route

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
set clock_masters {}
foreach {cell master} $clock_upsize {
  lappend clock_masters $cell [get_property $cell ref_name]
}
resize_cells [concat $clock_upsize $electrical_resizes] $out/$from

# A tree buffer sized up makes its registers earlier and loads the net above it more. Sizes that move a
# register past the bound are taken back while the extracted wires are still in place. The first round's
# balance brings early registers up again, so there only the late side counts.
set arrivals [register_arrivals]
set undone {}
foreach {cell master} $clock_masters {
  set inst [$block findInst [get_full_name $cell]]
  set moved 0
  if {!$balance_round} {
    foreach iterm [clock_sinks_below [[$inst findITerm X] getNet]] {
      set name [get_full_name [get_pins [$iterm getName]]]
      if {[dict exists $arrivals $name] && [dict get $arrivals $name] < $earliest_before - $spread_bound} {
        set moved 1
      }
    }
  }
  foreach iterm [clock_sinks_below [[$inst findITerm A] getNet]] {
    set name [get_full_name [get_pins [$iterm getName]]]
    if {[dict exists $arrivals $name] && [dict get $arrivals $name] > $latest_before + $spread_bound} {
      set moved 1
    }
  }
  if {$moved} {
    lappend undone $cell $master
  }
}
resize_cells $undone $out/$from
set clock_sized [expr {([llength $clock_upsize] - [llength $undone]) / 2}]

# balance on the extracted wires
# The extracted clock wires come out earlier than the global route's estimate by whole subtrees, up to 0.3 ns
# for the front end on a trial build. The first round lifts every leaf whose earliest register is more than
# the window ahead of the latest register up to that line, and no further than leaves its own latest register
# at the latest. Shares go from the top down as at the tree stage (ahead of a branch root or root gate, behind
# any other gate, then ahead of the leaf driver), each chosen on the extracted wires before the first cell
# goes in. Macro clock pins keep their lead and take no cells, and only limit the shares above them. Ahead of a
# leaf driver the cells gave their own delays on a trial, with nothing lost to their edge, and a buffer that
# padding adds is counted at 0.1 ns. The window is 0.45 ns, so that the cells aim at the 0.5 ns spread and no
# further: a window of 0.4 ns took 659 cells on a trial build, most of them at leaves, which run at full load.
set balance_nodes 0
set balance_cells 0
set balance_leaves 0
if {$balance_round} {
  set ::balance_prefix ${stage_name}_balance
  set ungated_roots {}
  set ::root_gates {}
  foreach inst [$block getInsts] {
    if {[string match clock_ungated_root* [$inst getName]]} {
      lappend ungated_roots $inst
    }
    if {[regexp {^u_core\.u_\w+_gate\.u_cell$} [$inst getName]]} {
      lappend ::root_gates $inst
    }
  }
  if {[llength $ungated_roots] != 1 || [llength $::root_gates] != 4} {
    utl::error FLW 32 "$stage_name: [llength $ungated_roots] ungated branch roots and [llength $::root_gates] root gates, against 1 and 4"
  }
  set ::ungated_root [lindex $ungated_roots 0]
  set balance_window 0.45
  set edge_loss 0.0
  set least_step 0.05
  set added_buffer 0.1
  set leaves [clock_leaves]
  puts "$stage_name: balance before: [leaf_summary $leaves]"
  set floor [expr {$latest_before - $balance_window}]
  set need {}
  set applied {}
  set chains {}
  dict for {leaf times} $leaves {
    lassign $leaf kind object
    set earliest [tcl::mathfunc::min {*}$times]
    set room [expr {$latest_before - [tcl::mathfunc::max {*}$times]}]
    dict set need $leaf [expr {$earliest >= $floor ? 0.0 : min($floor - $earliest, $room)}]
    dict set applied $leaf 0.0
    dict set chains $leaf [gates_above [expr {$kind eq "net" ? $object : [$object getNet]}]]
  }

  set plan {}
  set depth [tcl::mathfunc::max 0 {*}[lmap chain [dict values $chains] {llength $chain}]]
  for {set level 0} {$level < $depth} {incr level} {
    set share {}
    dict for {leaf chain} $chains {
      set node [lindex $chain end-$level]
      if {$node eq ""} continue
      set left [expr {[dict get $need $leaf] - [dict get $applied $leaf]}]
      if {![dict exists $share $node] || $left < [dict get $share $node]} {
        dict set share $node $left
      }
    }
    dict for {node delay} $share {
      set extra 0.0
      if {[$node findITerm GCLK] eq "NULL"} {
        set loss [expr {[behind_delay_cell [$node findITerm A]] ? 0.0 : $edge_loss}]
      } elseif {$node in $::root_gates} {
        set loss [expr {[behind_delay_cell [$node findITerm CLK]] ? 0.0 : $edge_loss}]
      } else {
        set loss $edge_loss
        if {[padding_adds_buffer [[$node findITerm GCLK] getNet]]} {
          set extra $added_buffer
        }
      }
      set cells [expr {$delay < $least_step ? {} : [delay_cells [expr {$delay - $loss - $extra}] 0.5]}]
      dict set share $node [expr {[llength $cells] ? [cells_delay $cells] + $loss + $extra : 0.0}]
      if {[llength $cells]} {
        lappend plan node $node $cells
      }
    }
    dict for {leaf chain} $chains {
      set node [lindex $chain end-$level]
      if {$node ne ""} {
        dict set applied $leaf [expr {[dict get $applied $leaf] + [dict get $share $node]}]
      }
    }
  }
  dict for {leaf delay} $need {
    lassign $leaf kind object
    set left [expr {$delay - [dict get $applied $leaf]}]
    if {$kind ne "net" || $left < $least_step} continue
    set extra [expr {[padding_adds_buffer $object] ? $added_buffer : 0.0}]
    set driver [[$object getFirstOutput] getInst]
    set loss [expr {$extra == 0.0 && [string match sg13g2_buf_* [[$driver getMaster] getName]] &&
      [behind_delay_cell [$driver findITerm A]] ? 0.0 : $edge_loss}]
    set cells [delay_cells [expr {$left - $loss - $extra}] 0.5]
    if {[llength $cells]} {
      lappend plan leaf $object $cells
    }
  }

  foreach {kind object cells} $plan {
    if {$kind eq "node"} {
      delay_ahead [node_point $object] $cells
      incr balance_nodes
    } else {
      delay_ahead [padding_point $object sg13g2_buf_4] $cells
      incr balance_leaves
    }
    incr balance_cells [llength $cells]
  }
  puts [format "%s: balance to %.3f ns, %d cells at %d branches and gates and %d leaves; on the estimate of the changed nets %s" \
    $stage_name $floor $balance_cells $balance_nodes $balance_leaves [leaf_summary [clock_leaves]]]

  # A register that the cells left later than the latest one at the round's start loses the balance cell
  # nearest to it, and the round times again. The cells' figures come from the tree stage, and ahead of a
  # small leaf driver on the extracted wires a sg13g2_buf_1 with its slow edge took up to twice its share.
  set trimmed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set cells {}
    dict for {pin time} [register_arrivals] {
      if {$time <= $latest_before} continue
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match ${::balance_prefix}_* [$inst getName]]} {
          lappend cells [$inst getName]
          break
        }
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    if {![llength $cells]} break
    set cells [lsort -unique $cells]
    remove_buffers {*}[get_cells $cells]
    incr trimmed [llength $cells]
  }
  set balance_cells 0
  foreach inst [$block getInsts] {
    if {[string match ${::balance_prefix}_* [$inst getName]]} {
      incr balance_cells
    }
  }
  puts "$stage_name: balance trim took out $trimmed cells, $balance_cells left; on the estimate of the changed nets\
[spread_text [register_spread]]"
}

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
  set setup [worst_setup $pin]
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

# Clock-pin buffers, where the bound allows. A sg13g2_buf_8 added at the registers of a routed leaf read 0.062 ns
# at fast on the estimate of its new nets and 0.124 ns once routed, on a trial build, and with 0.15 ns counted
# here the event transmitter's registers came out 0.074 ns after the latest register of the round's start. Each
# group's latest register is therefore judged with 0.2 ns added at slow. A group that would pass the bound keeps
# its slow edge, and the round reports its pins.
set clock_pin_delay 0.2
set arrivals [register_arrivals]
set buffered_groups {}
set unbuffered_pins 0
foreach pins $clock_groups {
  set latest 0.0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      set latest [expr {max($latest, [dict get $arrivals $name])}]
    }
  }
  if {$latest + $clock_pin_delay > $latest_before + $spread_bound} {
    incr unbuffered_pins [llength $pins]
  } else {
    lappend buffered_groups $pins
  }
}
set clock_buffers [insert_clock_pin_buffers ${stage_name}_clock_pin $buffered_groups]
puts "$stage_name: $clock_pins clock pins over 0.17 ns at slow, $clock_sized tree buffers sized up ([expr {[llength $undone] / 2}]\
taken back), $clock_buffers clock buffers added, $unbuffered_pins clock pins left without one for the bound;\
on the estimate of the changed nets [spread_text [register_spread]]"
lassign [insert_electrical_buffers $stage_name $electrical_buffers] buffered macro_buffered split
puts "$stage_name: on the extracted wires, [expr {[llength $electrical_resizes] / 2}] drivers sized up, $buffered nets\
buffered at the driver, $macro_buffered macro inputs buffered, $split nets split by fanout"

# No repair_design follows on the estimate: it counts antenna diodes against the fanout limit of 8, which
# sign-off does not, and in a trial second round it split 13 such nets behind sg13g2_buf_1 fanout buffers, one
# of which then drove 0.44 pF of routed wire.
# Setup repair here only sizes cells and swaps pins. Buffering on this estimate strung rebuffer chains of up to
# 40 cells on one path. With margins of 0.05 ns here, sign-off read 0.086 ns of setup at slow and 0.012 ns of
# hold at fast on release 1.0, so the margins are 0.2 and 0.12 ns. Hold repair keeps setup at 0.15 ns.
exclude_event_hold
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.12 -setup_margin 0.15 -verbose

set header "$event_cells delay cells at event register pins, $balance_cells balance cells, $clock_sized clock sizes,\
$clock_buffers clock buffers, $unbuffered_pins clock pins left slow"
set summary [route_changes $stage_name $stage_name $before $header]
set spread_after [register_spread]
report_line $stage_name $spread_line
report_line $stage_name "after this round: [spread_text $spread_after]"
set faults [spread_faults $spread_before $spread_after $balance_round]
if {[llength $faults]} {
  report_line $stage_name "over the bound of $spread_bound ns: [join $faults {, }]"
}

# hold once more on the round's own wires, one mode a session
foreach mode {shift func} {
  exec env ECO_HOLD_MODE=$mode ECO_SPREAD_BEFORE=$spread_before openroad -no_init -exit flow/eco.tcl \
    > $out/logs/${stage_name}_hold_$mode.log 2>@ stderr
}
report_corner_slack $stage_name $stage_name {func shift}
set handle [open $out/reports/$stage_name.txt]
set faults [regexp -all -inline -line {^.*over the bound.*$} [read $handle]]
close $handle
if {[llength $faults]} {
  utl::error FLW 33 "$stage_name: [join $faults {; }]"
}

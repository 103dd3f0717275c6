source flow/setup.tcl

# Hold from the core registers into the event clock, one corner a session on the stage's last routed estimate,
# since with both corners loaded the divided clock takes the slow latency at the fast corner too. The stage
# runs this on its finished database (CTS_EVENT_HOLD) in a session of its own before it saves it.
if {[info exists ::env(CTS_EVENT_HOLD)]} {
  read_db $::env(CTS_EVENT_HOLD)
  read_constraints
  set_propagated_clock [all_clocks]
  set_routing_rc
  estimate_parasitics -placement
  read_spef -corner $corners $out/cts_estimate_$corners.spef
  set lines {}
  foreach {from to} {clk_core evt_clk evt_clk evt_clk_forwarded} {
    set ends [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -sort_by_slack \
      -group_path_count 1]
    if {![llength $ends]} {
      error "no hold path from $from to $to"
    }
    set end [lindex $ends 0]
    lappend lines [format "%s hold %s -> %s: worst %.3f ns at %s" $corners $from $to [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded \
      -digits 3 >> $out/reports/cts.event_hold.$corners.rpt
  }
  set handle [open $out/reports/cts.event_hold.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  exit
}

load_stage place
set block [ord::get_db_block]

# A hold delay pair that feeds a whole mask lane or a BIST background (32 loads) breaks the fanout limit, and
# the net that it drives is fixed to keep the pair. Such pairs are fixed as cells instead, so that repair can
# buffer their loads.
foreach cell [get_cells -filter "ref_name =~ sg13g2_dlygate*" *] {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 8} {
    unset_dont_touch $net
    set_dont_touch $cell
  }
}

# Case analysis holds scan_en and test_mode constant in every mode, so placement left their nets unbuffered.
# They get their buffer trees here, with the case lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints

# fanout limit on the nets that repair leaves: hold delay pairs and buffers that drive only macro pins
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
    split_fanout $net sg13g2_buf_4
  }
}

# clock entry and trunk
# The clk_core pad sits on the south side below the centre channel of row A. The trunk climbs that channel
# to the core centre in strong buffers, so that the long wire from the pad carries a sharp edge.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set filter_box [[$block findInst u_core.u_filter_mem.g_macro.u_sram] getBBox]
set history_box [[$block findInst u_core.u_history_mem_0.g_macro.u_sram] getBBox]
set trunk_x [expr {([$filter_box xMax] + [$history_box xMin]) / 2}]
set trunk_buffer sg13g2_buf_16
set trunk_pitch [ord::microns_to_dbu 320]

# Each buffer goes between the net's driver and the net, so the net that holds the loads keeps its name and
# the chain grows from the pad up. Nets and buffers take different names, because a net named like a cell
# stops the netlist readers.
set trunk_net [[[$block findInst pad_clk_core] findITerm p2c] getNet]
set trunk_y [expr {[$core yMin] + [ord::microns_to_dbu 10]}]
set stops [expr {int(ceil(double($centre_y - $trunk_y) / $trunk_pitch))}]
set trunk_nets {}
for {set stop 0} {$stop <= $stops} {incr stop} {
  set y [expr {$trunk_y + ($centre_y - $trunk_y) * $stop / $stops}]
  set x [expr {$stop == $stops ? $centre_x : $trunk_x}]
  insert_buffer -net [get_nets [$trunk_net getName]] -buffer_cell $trunk_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_trunk -net_name clock_trunk_net
  set buffer [[$trunk_net getFirstOutput] getInst]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets [[$buffer findITerm A] getNet]
}
lappend trunk_nets $trunk_net

# root clock gates beside the last trunk buffer
set step [ord::microns_to_dbu 6]
set offset $step
set root_gates {}
set root_gate_pins {}
foreach gate {u_frontend_gate u_array_gate u_supervisor_gate u_bist_gate} {
  set inst [$block findInst u_core.$gate.u_cell]
  $inst setLocation [expr {$centre_x + $offset}] $centre_y
  $inst setPlacementStatus PLACED
  lappend root_gates $inst
  lappend root_gate_pins [$inst findITerm CLK]
  incr offset $step
}

# The tree builder takes a clock gate as a leaf of the tree above it, so the root gates would hang a full tree
# below the leaves of another. The trunk's last buffer drives the root gates and one buffer, which roots the
# tree of every other sink. That buffer's cell must stay out of the tree builder's list, or the builder skips
# the net as already buffered.
set ungated_pins {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $root_gate_pins} {
    lappend ungated_pins [get_pins [$iterm getName]]
  }
}
insert_buffer -net [get_nets [$trunk_net getName]] -load_pins $ungated_pins -buffer_cell $trunk_buffer \
  -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns [expr {$centre_y - $step}]]] \
  -buffer_name clock_ungated_root -net_name clock_ungated
set ungated_root [[[[sta::sta_to_db_pin [lindex $ungated_pins 0]] getNet] getFirstOutput] getInst]
$ungated_root setPlacementStatus PLACED
set ungated_net [[$ungated_root findITerm X] getNet]

# A root gate is a single-strength cell, so each drives one strong buffer beside it, and its branch then
# starts as the ungated one does.
set branch_roots [list $ungated_root]
foreach gate $root_gates {
  set net [[$gate findITerm GCLK] getNet]
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $trunk_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + $step}]]] \
    -buffer_name clock_branch_root -net_name clock_branch
  set buffer [[$net getFirstOutput] getInst]
  $buffer setPlacementStatus PLACED
  lappend branch_roots $buffer
}
detailed_placement

# The event clock: the clock mux drives the evt_clk pad through a buffer beside it, so that the long wire to
# the east pad is not the mux's load, and the divider register drives the mux and one buffer for its other
# loads. The divider's own clock pin is moved to an early tap once the tree is balanced (below).
set event_mux [$block findInst u_core.u_event_clock_mux.u_cell]
lassign [[$event_mux findITerm X] getAvgXY] found x y
insert_buffer -load_pins [get_pins pad_evt_clk/c2p] -buffer_cell sg13g2_buf_8 \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_event_pad -net_name clock_event_pad_net
set divider_net [[$event_mux findITerm A0] getNet]
set divider [[$divider_net getFirstOutput] getInst]
set divider_loads {}
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $event_mux} {
    lappend divider_loads [get_pins [$iterm getName]]
  }
}
lassign [[$divider findITerm Q] getAvgXY] found x y
insert_buffer -load_pins $divider_loads -buffer_cell sg13g2_buf_2 \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name event_divider_logic \
  -net_name event_divider_logic_net

# nets that get a tree: every clock net below the trunk, through clock gates and clock muxes
proc clock_nets_below {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {gcp|mux|inv|buf} [[$inst getMaster] getName]] || [string match *IOPad* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_nets_below [$output getNet]]
      }
    }
  }
  return $nets
}
set tree_nets {}
foreach buffer $branch_roots {
  lappend tree_nets {*}[clock_nets_below [[$buffer findITerm X] getNet]]
}
foreach clock {adc_clk spi_sclk spi_cs_n} {
  lappend tree_nets {*}[clock_nets_below [[[$block findInst pad_$clock] findITerm p2c] getNet]]
}
set tree_nets [lsort -unique $tree_nets]
puts "clock tree: [llength $tree_nets] nets below the trunk and the other clocks' pads"
source flow/clock_bands.tcl
set tree_nets [split_by_band $tree_nets $branch_roots]

# tree: the kit's fanout limit of 8 binds every clock net, leaves included
# Clock gates and macro pins are clustered by eight within 300 um, in place of the builder's four across the
# die. Buffers stand up to 250 um apart: at 100 um the ungated tree took ten repeater levels from the core
# centre to its gates, 2 ns of the insertion delay. The builder's dummy loads are left out, since the balance
# below sets every leaf's delay. A second call of the builder in one session stops on its delay tables
# (CTS-0065), so every tree takes these settings.
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_4 \
  -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -distance_between_buffers 250 -dont_use_dummy_load -apply_ndr none -repair_clock_nets

# the tree builder roots some trees on 16 loads
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    split_fanout $net sg13g2_buf_8
  }
}

# The tree builder moves clock gates, some onto macros, and legalizing them later moved one gate 190 um
# after its subtree had been balanced. They are legalized here, ahead of the balance.
detailed_placement
source flow/scan_restitch.tcl

# The trunk and the first net of each branch are routed at double spacing, against coupling on the longest
# clock wires. They take the rule ahead of the first global route, so that the estimate below sees them
# routed as the global-route stage will route them and gives them the trunk's wire factors.
create_ndr -name clock_trunk -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} \
  -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
set branch_nets $trunk_nets
foreach inst [concat $root_gates [list $ungated_root]] {
  lappend branch_nets [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
}
foreach net $branch_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The sizes and the balance below are judged on a global route of the placed design, with the layers and
# figures of the global-route stage. The placement estimate draws a straight wire where the router must go
# round a macro: on release 1.2 two sg13g2_buf_4 clock nets that crossed the basis macro were routed at 2.5 and
# 3.2 times their half-perimeter, and their 64 registers came out 0.86 ns after the estimate. The nets that a
# step changes are routed again before the next estimate.
set_routing_rc
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 100
clock_detours "first global route"
global_route -start_incremental

proc tree_estimate {} {
  global_route -end_incremental
  read_routed_estimate cts_estimate
  global_route -start_incremental
}

# Tree buffers sized by their load, on the placement estimate at the slow corner: sg13g2_buf_2 up to 45 fF,
# sg13g2_buf_4 up to 90 fF and sg13g2_buf_8 above, which keeps the edge at a clock pin under about 0.1 ns at
# the typical corner and 0.16 ns at the slow one. The builder took
# sg13g2_buf_8 for 905 leaves of 4.35 registers on average in the fourth full pass, and a leaf buffer's
# own switching energy rises with its size (0.0095, 0.0177 and 0.036 pJ a rising edge for sg13g2_buf_2,
# _4 and _8 at the typical corner), as does the input capacitance that the level above drives (2.5, 3.5
# and 8.0 fF). The buffers that split the builder's 16-load roots are sized the same way. The trunk, branch
# roots and event clock buffers keep their cells.
# Every size is chosen before the first change, because a resized cell's nets lose their wire estimate: sized
# one by one, a buffer driving 0.19 pF of wire across 950 um read as a small load and became a sg13g2_buf_2,
# 0.59 ns at slow on the estimate and 0.89 ns once routed.
set_propagated_clock [all_clocks]
tree_estimate
set sizes {}
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(clkbuf|fanout_split)_} $name] || ![regexp {^sg13g2_buf_(2|4|8)$} $master]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets [$net getName]]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low range high]} {
    utl::error FLW 21 "no load capacitance for [$net getName]: $text"
  }
  set load [expr {$range eq "" ? $low : $high}]
  set cell [expr {$load <= 0.045 ? "sg13g2_buf_2" : ($load <= 0.09 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]
  if {$cell ne $master} {
    lappend changes [get_cells -of_objects [get_pins [[$inst findITerm A] getName]]] $cell
  }
  dict incr sizes "$master>$cell"
}
foreach {cell master} $changes {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}
puts "tree buffer sizes by load: $sizes"
detailed_placement

# timing against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
tree_estimate

source flow/clock_balance.tcl

# Every register leaf is brought to the latest leaf mean, and every macro clock pin to a set lead ahead of
# it. Delay that all leaves of a branch, tree or clock gate need goes once at its top, behind the gate, so
# that it stops with the gate and few cells run at idle. Shares go from the top down, and none exceeds what
# its earliest leaf needs, because a leaf that ends late cannot be brought back. The first two rounds pad
# branches, trees and gates, and the third the leaves, after the shares are legalized. A fourth round at the
# leaves raised the latest leaf by 0.12 ns for 0.02 ns at the earliest. The first delay cell at a point
# costs the buffer after it about 0.15 ns more, for its slow edge.
set macro_lead 0.15
set edge_loss 0.15
set least_step 0.12
set leaves [clock_leaves]
puts "balance before: [leaf_summary $leaves]"
# the latest groups of leaves, by the nearest gate or tree root above them
set groups {}
dict for {leaf times} $leaves {
  lassign $leaf kind object
  set node [lindex [gates_above [expr {$kind eq "net" ? $object : [$object getNet]}]] 0]
  dict lappend groups [expr {$node eq "" ? "none" : [$node getName]}] {*}$times
}
set rows {}
dict for {node times} $groups {
  lappend rows [list $node [llength $times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 11] {
  puts [format "  latest group: %-40s %5d pins, mean %.3f ns, latest %.3f ns" {*}$row]
}
set target 0.0
dict for {leaf times} $leaves {
  if {[lindex $leaf 0] eq "net"} {
    set target [expr {max($target, [mean $times])}]
  }
}
set padded {}
for {set round 0} {$round < 3} {incr round} {
  set need {}
  set applied {}
  set chains {}
  dict for {leaf times} $leaves {
    lassign $leaf kind object
    set goal [expr {$kind eq "net" ? $target : $target - $macro_lead}]
    dict set need $leaf [expr {$goal - [mean $times]}]
    dict set applied $leaf 0.0
    dict set chains $leaf [gates_above [expr {$kind eq "net" ? $object : [$object getNet]}]]
  }

  set shared_cells 0
  set nodes 0
  set depth [tcl::mathfunc::max 0 {*}[lmap chain [dict values $chains] {llength $chain}]]
  for {set level 0} {$round < 2 && $level < $depth} {incr level} {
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
      set loss [expr {[dict exists $padded [$node getName]] ? 0.0 : $edge_loss}]
      set cells [expr {$delay < $least_step ? {} : [delay_cells [expr {$delay - $loss}] 0.5]}]
      dict set share $node [expr {[llength $cells] ? [cells_delay $cells] + $loss : 0.0}]
      if {[llength $cells]} {
        delay_ahead [node_point $node] $cells
        dict set padded [$node getName] 1
        incr shared_cells [llength $cells]
        incr nodes
      }
    }
    dict for {leaf chain} $chains {
      set node [lindex $chain end-$level]
      if {$node ne ""} {
        dict set applied $leaf [expr {[dict get $applied $leaf] + [dict get $share $node]}]
      }
    }
  }

  set leaf_cells 0
  dict for {leaf delay} $need {
    lassign $leaf kind object
    set left [expr {$delay - [dict get $applied $leaf]}]
    if {$round < 2 || $left < $least_step} continue
    if {$kind eq "net"} {
      set point [padding_point $object sg13g2_buf_4]
    } else {
      set driver [[[$object getNet] getFirstOutput] getInst]
      if {[string match clock_balance_buffer* [$driver getName]]} {
        set point [$driver findITerm A]
      } else {
        lassign [$object getAvgXY] found x y
        insert_buffer -load_pins [get_pins [$object getName]] -buffer_cell sg13g2_buf_4 \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_balance_buffer_$::balance_count -net_name clock_balance_$::balance_count
        set point [[[[$object getNet] getFirstOutput] getInst] findITerm A]
        incr ::balance_count
      }
    }
    set loss [expr {[dict exists $padded [[$point getInst] getName]] ? 0.0 : $edge_loss}]
    set cells [delay_cells [expr {$left - $loss}] 0.5]
    if {![llength $cells]} continue
    delay_ahead $point $cells
    dict set padded [[$point getInst] getName] 1
    incr leaf_cells [llength $cells]
  }
  # A leaf buffer for a macro clock pin stands on the macro until it is legalized, and the incremental route
  # of the leaf round took 250 s without it.
  if {$round >= 1} {
    detailed_placement
  }
  tree_estimate
  set leaves [clock_leaves]
  puts [format "balance round %d: target %.3f ns, %d cells at %d of %d levels of branches and gates, %d at leaves; %s" \
    $round $target $shared_cells $nodes $depth $leaf_cells [leaf_summary $leaves]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
tree_estimate
puts "balance after legalization: [leaf_summary [clock_leaves]]"

# Delay cells whose leaves all came out late are taken out again, nearest the leaves first. A cell goes where
# every register and macro clock pin below it is later than its aim by more than a tolerance, and stays no
# earlier than its aim less the tolerance without the cell. Behind some gates the shares of the first two
# rounds overshot by up to 0.35 ns once the trees were sized by load.
set trim_tolerance 0.05
proc sinks_below {net {through {buf|dlygate|gcp}}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {sdf|dff|dfr|dll|dlh} [$master getName]]} {
      lappend sinks $iterm
    } elseif {[regexp $through [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet] $through]
        }
      }
    }
  }
  return $sinks
}
sta::worst_slack_cmd max
set excess {}
set delay_cells_by_depth {}
foreach inst [$block getInsts] {
  if {![string match clock_balance_delay_* [$inst getName]]} continue
  set input_time [clock_arrival [get_pins [[$inst findITerm A] getName]]]
  set output_time [clock_arrival [get_pins [[$inst findITerm X] getName]]]
  if {$input_time eq "" || $output_time eq ""} continue
  set sinks [sinks_below [[$inst findITerm X] getNet]]
  foreach iterm $sinks {
    if {![dict exists $excess $iterm]} {
      set time [clock_arrival [get_pins [$iterm getName]]]
      set aim [expr {[[[$iterm getInst] getMaster] isBlock] ? $target - $macro_lead : $target}]
      dict set excess $iterm [expr {$time eq "" ? 0.0 : $time - $aim}]
    }
  }
  lappend delay_cells_by_depth [list [llength $sinks] $inst [expr {$output_time - $input_time}] $sinks]
}
set trimmed 0
foreach item [lsort -integer -index 0 $delay_cells_by_depth] {
  lassign $item count inst delay sinks
  set values [lmap iterm $sinks {dict get $excess $iterm}]
  if {![llength $values] || [tcl::mathfunc::min {*}$values] <= $trim_tolerance ||
      [tcl::mathfunc::min {*}$values] - $delay < -$trim_tolerance} continue
  set name [$inst getName]
  set input_net [get_nets -of_objects [get_pins [[$inst findITerm A] getName]]]
  set output_net [get_nets -of_objects [get_pins [[$inst findITerm X] getName]]]
  foreach pin [get_pins -of_objects $output_net -filter "direction == input"] {
    disconnect_pin $output_net $pin
    connect_pin $input_net $pin
  }
  delete_instance [get_cells -of_objects [get_pins [[$inst findITerm A] getName]]]
  delete_net $output_net
  foreach iterm $sinks {
    dict set excess $iterm [expr {[dict get $excess $iterm] - $delay}]
  }
  incr trimmed
}
tree_estimate
puts "balance trim: $trimmed delay cells taken out; [leaf_summary [clock_leaves]]"
report_slack cts_tree

# event tap, on the routed estimate against its own target
set target 0.0
dict for {leaf times} [clock_leaves] {
  if {[lindex $leaf 0] eq "net"} {
    set target [expr {max($target, [mean $times])}]
  }
}

# The event divider takes its clock from a tap of the ungated tree early enough that the divided clock, through
# the divider, the clock mux and the event tree, reaches the event registers a set margin ahead of the core
# target at the slow corner. Their data come from core registers at the target, so hold at the event registers
# and pads then rests on the clock-to-output of those registers, with no delay cell on the data. A sg13g2_buf_4
# beside the divider takes the clock, through a sg13g2_buf_8 every 250 um from the tap, each counted at
# 0.2 ns. The tap is the ungated tree's net with a free fanout slot that reaches the divider in time with the
# fewest repeaters, the latest of those, and delay cells ahead of the chain make up the rest. The chain runs in
# every cycle whatever the load: taking the latest net of any chain cost a trial build four sg13g2_buf_8
# repeaters from the root of the ungated tree, 0.07 mW, where a net near the divider needed none.
proc event_arrival {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -of_objects [get_cells core_evt_*] -filter "lib_pin_name == CLK"] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ slow \S+ evt_clk \^ \(clock prop\)} [$path tag]]} continue
      set time [expr {([$path arrival] - [[sta::find_clock evt_clk] time rise]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    if {$latest ne ""} {
      lappend times $latest
    }
  }
  return [mean $times]
}
set event_margin 0.15
set stage_delay 0.2
set repeater_pitch [ord::microns_to_dbu 250]
set divider_clock [$divider findITerm CLK]
set event_lead [expr {[event_arrival] - [clock_arrival [get_pins [$divider_clock getName]]]}]
set event_want [expr {$target - $event_margin - $event_lead}]

# the tap among NETS with a free fanout slot for a pin at X Y: fewest repeaters, then the latest reach; empty if
# none reaches it by WANT
# Only a net driven by a sg13g2_buf_4 or larger can take a tap. On a trial build the SPI test tap hung on a net
# inside a chain of balance delay cells, and the 22 registers below that chain became the latest of the design,
# 3.986 ns at global route against 3.753 ns for the latest register after the trim.
proc clock_tap {nets x y want} {
  set choice {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads >= 8} continue
    if {![regexp {^sg13g2_buf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found tap_x tap_y
    set repeaters [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $::repeater_pitch}]
    set time [clock_arrival [get_pins [$driver getName]]]
    if {$time eq ""} continue
    set reach [expr {$time + $::stage_delay * ($repeaters + 1)}]
    if {$reach > $want} continue
    if {![llength $choice] || $repeaters < [lindex $choice 2] ||
        ($repeaters == [lindex $choice 2] && $reach > [lindex $choice 3])} {
      set choice [list $net $time $repeaters $reach [list $tap_x $tap_y]]
    }
  }
  return $choice
}
set ungated_tree {}
set queue [list $ungated_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ungated_tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] &&
        [[$inst findITerm X] getNet] ne "NULL"} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}

# On the routed estimate the event tree's wires to the east pads can leave no net of the ungated tree early
# enough, and the tap then moves up to the trunk, whose nets hold one load each but the last.
proc tree_tap {iterm want} {
  lassign [$iterm getAvgXY] found x y
  set choice [clock_tap $::ungated_tree $x $y $want]
  if {[llength $choice]} {
    return [linsert $choice end "ungated tree"]
  }
  set choice [clock_tap $::trunk_nets $x $y $want]
  if {[llength $choice]} {
    return [linsert $choice end trunk]
  }
  utl::error FLW 20 "no tap of the ungated tree or the trunk reaches [$iterm getName] by $want ns"
}

# moves a clock pin to a tap, through a sg13g2_buf_4 beside it and a sg13g2_buf_8 every 250 um from the tap;
# returns the chain's first buffer
proc tap_chain {iterm choice name} {
  lassign $choice tap tap_time repeaters reach tap_xy
  lassign $tap_xy tap_x tap_y
  lassign [$iterm getAvgXY] found x y
  disconnect_pin [get_full_name [get_nets [[$iterm getNet] getName]]] [get_pins [$iterm getName]]
  connect_pin [get_full_name [get_nets [$tap getName]]] [get_pins [$iterm getName]]
  estimate_parasitics -placement
  set chain_pin [get_pins [$iterm getName]]
  for {set stage 0} {$stage <= $repeaters} {incr stage} {
    set share [expr {double($repeaters - $stage + 1) / ($repeaters + 1)}]
    set stage_x [expr {int($tap_x + ($x - $tap_x) * $share)}]
    set stage_y [expr {int($tap_y + ($y - $tap_y) * $share)}]
    insert_buffer -load_pins $chain_pin -buffer_cell [expr {$stage == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
      -location [list [ord::dbu_to_microns $stage_x] [ord::dbu_to_microns $stage_y]] \
      -buffer_name $name -net_name ${name}_net
    set chain_buffer [[[[sta::sta_to_db_pin $chain_pin] getNet] getFirstOutput] getInst]
    set chain_pin [get_pins [[$chain_buffer findITerm A] getName]]
  }
  return $chain_buffer
}

set choice [tree_tap $divider_clock $event_want]
lassign $choice tap tap_time tap_repeaters tap_reach tap_xy tap_source
set chain_buffer [tap_chain $divider_clock $choice clock_event_tap]
set_placement_padding -global -left 1 -right 1
detailed_placement
tree_estimate
set event_early [expr {$target - $event_margin - [event_arrival]}]
set cells [delay_cells [expr {$event_early - $edge_loss}] 0.5]
if {[llength $cells]} {
  delay_ahead [$chain_buffer findITerm A] $cells
  detailed_placement
  tree_estimate
}
puts [format "event clock: divider tap %s of the %s at %.3f ns, %d repeaters, %d delay cells; event registers at %.3f ns against the target %.3f ns" \
  [$tap getName] $tap_source $tap_time $tap_repeaters [llength $cells] [event_arrival] $target]

# test clock taps
# In shift mode the digitizer, SPI and event registers take clk_core through their clock muxes and trees. With
# each mux's test input on a leaf, a trial build's digitizer registers came 1.32 ns after the core mean at the
# slow corner, where port registers may be 1.2 ns off it. The test inputs take early taps, as the divider does.
# The delay through a mux is read on the digitizer's, since the event clock is defined at its mux's output.
set adc_mux [$block findInst u_core.u_adc_clock_mux.u_cell]
set mux_delay [expr {[clock_arrival [get_pins [[$adc_mux findITerm X] getName]] adc_clk] -
  [clock_arrival [get_pins [[$adc_mux findITerm A0] getName]] adc_clk]}]
foreach {mux clock} {u_adc_clock_mux adc_clk u_spi_clock_mux spi_sclk u_event_clock_mux evt_clk} {
  sta::worst_slack_cmd max
  set inst [$block findInst u_core.$mux.u_cell]
  set test_input [$inst findITerm A1]
  set output_time [clock_arrival [get_pins [[$inst findITerm X] getName]] $clock]
  set sinks [sinks_below [[$inst findITerm X] getNet] {buf|dlygate|gcp|inv}]
  set sinks [lmap iterm $sinks {clock_arrival [get_pins [$iterm getName]] $clock}]
  set lead [expr {[mean [lsearch -all -inline -not $sinks {}]] - $output_time + $mux_delay}]
  set want [expr {$target - $lead}]
  set choice [tree_tap $test_input $want]
  set chain_buffer [tap_chain $test_input $choice clock_test_tap]
  detailed_placement
  tree_estimate
  sta::worst_slack_cmd max
  set input_driver [get_pins [[[$test_input getNet] getFirstOutput] getName]]
  set early [expr {$want - [clock_arrival $input_driver]}]
  set cells [delay_cells [expr {$early - $edge_loss}] 0.5]
  if {[llength $cells]} {
    delay_ahead [$chain_buffer findITerm A] $cells
    detailed_placement
    tree_estimate
    sta::worst_slack_cmd max
  }
  puts [format "test clock: %s tap %s of the %s, %d repeaters, %d delay cells; test input driven at %.3f ns, %.3f ns ahead of the target" \
    $mux [[lindex $choice 0] getName] [lindex $choice end] [lindex $choice 2] [llength $cells] \
    [clock_arrival $input_driver] $lead]
}

# The event clock takes the slow latency up to its divider at the fast corner too in a two-corner session,
# which shows hold misses of several nanoseconds at the event registers and pads. Those endpoints are left out
# of hold repair, which would pad them for a fault of the session; the stage's own hold session at the end,
# sign-off and the clock skew report time them one corner a session.
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]

# event pads
# An output pad's rising edge into the board's 10 pF is about 0.77 ns slower than its falling edge at the fast
# corner, so an event output that falls at its pad beats the forwarded clock's rising edge at evt_clk. On the
# tree stage, each corner alone, the pads missed hold by up to 0.60 ns at fast and 0.35 ns at slow. Three delay
# cells at each event pad's input give about 0.9 and 1.8 ns, against 19 ns of output budget.
set pad_cells 0
foreach pin [get_pins {pad_evt_frame/c2p pad_evt_valid/c2p g_evt_data*/c2p}] {
  for {set count 0} {$count < 3} {incr count} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name event_pad_hold_$pad_cells \
      -net_name event_pad_hold_${pad_cells}_net
    incr pad_cells
  }
}

# Setup and hold are repaired on the routed estimate as well, so that hold is judged on the clock wires that
# the balance saw. On the placement estimate the tree balanced on routed wires read as skewed, and the repair
# inserted 1,066 hold cells against 779 on a tree balanced on that estimate. The event pads' delay cells are
# legalized first, because the incremental route of their nets from the pad ring took 800 s.
detailed_placement
set_routing_rc
tree_estimate
repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap,buffer,clone,split" -verbose
repair_timing -hold -hold_margin 0.1 -verbose

detailed_placement
check_placement -verbose
global_connect

tree_estimate
global_route -end_incremental
report_slack cts
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/reports/cts.electrical.rpt
report_design_area

write_db $out/cts.odb.partial
file delete $out/reports/cts.event_hold.fast.rpt
exec env FLOW_CORNER=fast CTS_EVENT_HOLD=$out/cts.odb.partial openroad -no_init -exit flow/cts.tcl \
  > $out/logs/cts_event_hold.log 2>@ stderr
set handle [open $out/reports/cts.event_hold.txt]
puts [read $handle]
close $handle
file rename -force $out/cts.odb.partial $out/cts.odb

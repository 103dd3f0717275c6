source flow/setup.tcl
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

# tree: the kit's fanout limit of 8 binds every clock net, leaves included
# Clock gates and macro pins are clustered by eight within 300 um, in place of the builder's four across the
# die, so the ungated tree that runs at idle has fewer and fuller leaves. A second call of the builder in one
# session stops on its delay tables (CTS-0065), so every tree takes these settings.
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_4 \
  -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# the tree builder roots some trees on 16 loads
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    split_fanout $net sg13g2_buf_8
  }
}

# The tree builder moves clock gates, some onto macros, and legalizing them later moved one gate 190 um
# after its subtree had been balanced. They are legalized here, ahead of the balance.
detailed_placement

# smaller repeaters on the ungated tree
# It runs at idle, so an sg13g2_buf_4 there that drives no more than two buffers within 120 um becomes an
# sg13g2_buf_2. Leaf buffers keep their size for the slew at the clock pins, and the balance below takes
# the new delays.
set small_buffers 0
set queue [list $ungated_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend queue $output
    set loads [lsearch -all -inline -not [lmap load [$output getITerms] {
      expr {[$load isInputSignal] ? [[[$load getInst] getMaster] getName] : ""}
    }] {}]
    set box [$output getTermBBox]
    set span [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    if {[[$inst getMaster] getName] eq "sg13g2_buf_4" && [llength $loads] <= 2 &&
        [llength [lsearch -all -not $loads sg13g2_buf_*]] == 0 && $span <= [ord::microns_to_dbu 120]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
      incr small_buffers
    }
  }
}
puts "ungated tree: $small_buffers buffers made sg13g2_buf_2"
detailed_placement

# timing against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# core clock arrival at a clock pin at the slow corner, from the edge that causes it, in ns
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ clk_core ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
    set time [expr {([$path arrival] - [[sta::find_clock clk_core] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Leaves are the nets that drive register clock pins, and each macro clock pin alone. Clock gates and the
# event divider drive clocks and are left out, as in the clock skew report.
proc clock_leaves {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [$pin instance]
    if {[string match *gcp* [[$cell cell] name]]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    set time [clock_arrival $pin]
    if {$drives_clock || $time eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend leaves [list pin $iterm] $time
    } else {
      dict lappend leaves [list net $net] $time
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_BIST_CLK]
    set time [clock_arrival [get_pins [$iterm getName]]]
    if {$time ne "" && ![dict exists $leaves [list pin $iterm]]} {
      dict lappend leaves [list pin $iterm] $time
    }
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock gates and tree roots above a net, nearest first, through the tree's buffers and delay cells; the
# ungated branch ends on its root buffer. The tree builder names the root of each tree clkbuf_0_NET, and the
# buffer that parts a net's registers from its gates and macros clkbuf_regs_N.
proc gates_above {net} {
  set gates {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $gates
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $::ungated_root} {
      return [lappend gates $inst]
    } elseif {[string match *gcp* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      if {[regexp {^clkbuf_(0|regs)_} [$inst getName]]} {
        lappend gates $inst
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return $gates
    }
  }
}

# The input pin ahead of which delay cells go for a net: the pin of the buffer that drives it or that is its
# only load, else that of a new buffer of the given cell over all its loads.
set balance_count 0
proc padding_point {net cell} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return [$driver findITerm A]
  }
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set load [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
  if {[llength $pins] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
    return [$load findITerm A]
  }
  lassign [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getAvgXY] found x y
  insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_balance_buffer_$::balance_count -net_name clock_balance_$::balance_count
  incr ::balance_count
  return [[[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst] findITerm A]
}

# where delay for a whole branch, tree or gate goes: ahead of its root buffer, ahead of a root gate, or behind
# any other gate
# A root gate's enable is launched from leaves about 4 ns down the tree, so its own clock pin takes the branch's
# delay to leave that time to the enable logic. Those few cells run at idle.
proc node_point {node} {
  if {[$node findITerm GCLK] eq "NULL"} {
    return [$node findITerm A]
  }
  if {$node in $::root_gates} {
    return [$node findITerm CLK]
  }
  return [padding_point [[$node findITerm GCLK] getNet] sg13g2_buf_8]
}

# a chain of cells ahead of an input pin, each placed at the pin
proc delay_ahead {iterm cells} {
  foreach cell $cells {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [get_pins [$iterm getName]] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_delay_$::balance_count -net_name clock_balance_$::balance_count
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    incr ::balance_count
  }
}

# cells for a wanted delay at the slow corner, each ahead of a buffer input
set cell_delay {sg13g2_dlygate4sd3_1 0.61 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.1}
proc delay_cells {delay rounding} {
  set cells {}
  foreach {cell step} $::cell_delay {
    set least [expr {$cell eq [lindex $::cell_delay end-1] ? $step * (1.0 - $rounding) : $step}]
    while {$delay >= $least} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  return $cells
}

proc cells_delay {cells} {
  return [tcl::mathop::+ 0.0 {*}[string map $::cell_delay $cells]]
}

proc leaf_summary {leaves} {
  set times [lsort -real [concat {*}[dict values [dict filter $leaves key {net *}]]]]
  return [format "%d register pins, %.3f to %.3f ns, mean %.3f ns" [llength $times] [lindex $times 0] \
    [lindex $times end] [mean $times]]
}

# Every register leaf is brought to the latest leaf mean, and every macro clock pin to a set lead ahead of
# it. Delay that all leaves of a branch, tree or clock gate need goes once at its top, behind the gate, so
# that it stops with the gate and few cells run at idle. Shares go from the top down, and none exceeds what
# its earliest leaf needs, because a leaf that ends late cannot be brought back. The first two rounds pad
# branches, trees and gates, and the third the leaves, after the shares are legalized. A fourth round at the
# leaves raised the latest leaf by 0.12 ns for 0.02 ns at the earliest. The first delay cell at a point
# costs the buffer after it about 0.15 ns more, for its slow edge.
set macro_lead 0.3
set edge_loss 0.15
set least_step 0.12
set leaves [clock_leaves]
puts "balance before: [leaf_summary $leaves]"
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
  if {$round == 1} {
    detailed_placement
  }
  estimate_parasitics -placement
  set leaves [clock_leaves]
  puts [format "balance round %d: target %.3f ns, %d cells at %d of %d levels of branches and gates, %d at leaves; %s" \
    $round $target $shared_cells $nodes $depth $leaf_cells [leaf_summary $leaves]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
puts "balance after legalization: [leaf_summary [clock_leaves]]"
report_slack cts_tree

# The event clock takes the slow latency up to its divider at the fast corner too in a two-corner session,
# which shows hold misses of several nanoseconds at the event registers and pads. Those endpoints are left out
# of hold repair and get fixed delay cells instead. At each corner alone the event registers trail their
# clk_core sources by the divider and the clock mux (0.8 ns fast, 1.6 ns slow). Five delay cells on D and SCD
# cover that (about 1.25 ns and 2.9 ns, against about 9 ns of setup slack). Four left hold 0.2 ns short at slow
# on the balanced tree (make signoff at 0576ea9). The pads miss by 0.1 ns, and one cell covers them.
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
set event_count 0
foreach {pins cells} [list [get_pins -of_objects [get_cells core_evt_*] -filter "lib_pin_name =~ *D"] 5 \
  [get_pins {pad_evt_frame/c2p pad_evt_valid/c2p g_evt_data*/c2p}] 1] {
  foreach pin $pins {
    for {set count 0} {$count < $cells} {incr count} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name event_hold_$event_count \
        -net_name event_hold_$event_count
      incr event_count
    }
  }
}

repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer,clone,split" -verbose
repair_timing -hold -hold_margin 0.05 -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack cts
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/reports/cts.electrical.rpt
report_design_area

# The trunk and the first net of each branch are routed at double spacing, against coupling on the longest
# clock wires.
create_ndr -name clock_trunk -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} \
  -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
set branch_nets $trunk_nets
foreach inst [concat $root_gates [list $ungated_root]] {
  lappend branch_nets [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
}
foreach net $branch_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
save_stage cts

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

# root clock gates at the core centre, where the clock root sits
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [ord::microns_to_dbu 6]
set offset 0
set root_gates {}
foreach gate {u_frontend_gate u_array_gate u_supervisor_gate u_bist_gate} {
  set inst [$block findInst u_core.$gate.u_cell]
  $inst setLocation [expr {$centre_x + $offset}] $centre_y
  $inst setPlacementStatus PLACED
  lappend root_gates [$inst findITerm CLK]
  incr offset $step
}

# The tree builder takes a clock gate as a leaf of the tree above it, so the root gates would hang a full tree
# below the leaves of another. The core clock is split at the centre instead: its pad drives the root gates and
# one buffer, which roots the tree of every other sink.
set pad_net [[[$block findInst pad_clk_core] findITerm p2c] getNet]
set ungated_pins {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $root_gates} {
    lappend ungated_pins [get_pins [$iterm getName]]
    set ungated_load $iterm
  }
}
insert_buffer -net [get_nets [$pad_net getName]] -load_pins $ungated_pins -buffer_cell sg13g2_buf_2 \
  -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns [expr {$centre_y - $step}]]] \
  -buffer_name clock_ungated_root -net_name clock_ungated
set ungated_root [[[$ungated_load getNet] getFirstOutput] getInst]
detailed_placement

# tree: the kit's fanout limit of 8 binds every clock net, leaves included
# Small buffers keep the clock's share of idle power down. The split buffer's cell (sg13g2_buf_2) must stay
# out of the list, because the tree builder skips a net that already holds a buffer from its list.
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

# the tree builder roots some trees on 16 loads
foreach net [get_nets *] {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    split_fanout $net sg13g2_buf_8
  }
}

# timing against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sinks below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set registers {}
  set gates {}
  if {$net eq "NULL"} {
    return [list $registers $gates]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lassign [tree_sinks [[$inst findITerm X] getNet]] below_registers below_gates
      lappend registers {*}$below_registers
      lappend gates {*}$below_gates
    } elseif {[string match *gcp* $master]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  return [list $registers $gates]
}

# mean late arrival of the rising clock at the slow corner, in ns
proc mean_latency {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest 0.0
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
        set latest [expr {max($latest, [$path arrival] * 1e9)}]
      }
    }
    $paths finish
    set sum [expr {$sum + $latest}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# registers below a clock net, through buffers and clock gates
proc registers_below {net} {
  lassign [tree_sinks $net] registers gates
  foreach gate $gates {
    lappend registers {*}[registers_below [[$gate findITerm GCLK] getNet]]
  }
  return $registers
}

# one delay cell more ahead of a clock pin, behind a buffer that keeps the pin's slew
set delay_cell sg13g2_dlygate4sd1_1
set balance_count 0
proc delay_clock_pin {iterm} {
  set location [lrange [$iterm getAvgXY] 1 2]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match clock_balance_buffer* [$driver getName]]} {
    insert_buffer -load_pins [get_pins [$iterm getName]] -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name clock_balance_buffer_$::balance_count -net_name clock_balance_$::balance_count
    incr ::balance_count
    set driver [[[$iterm getNet] getFirstOutput] getInst]
  }
  insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell $::delay_cell -location $location \
    -buffer_name clock_balance_delay_$::balance_count -net_name clock_balance_$::balance_count
  incr ::balance_count
}

# The tree builder balances each gate's tree alone, so the root gates' trees and the ungated one end at
# different depths. Delay cells ahead of the earlier ones bring each to the latest mean arrival.
set branches [list $ungated_root A]
foreach gate {u_frontend_gate u_array_gate u_supervisor_gate u_bist_gate} {
  lappend branches [$block findInst u_core.$gate.u_cell] CLK
}
foreach {inst pin} $branches {
  set output [expr {$pin eq "A" ? "X" : "GCLK"}]
  set registers($inst) [registers_below [[$inst findITerm $output] getNet]]
}
for {set round 0} {$round < 24} {incr round} {
  set latest 0.0
  set earliest ""
  foreach {inst pin} $branches {
    set mean($inst) [mean_latency $registers($inst)]
    set latest [expr {max($latest, $mean($inst))}]
    if {$earliest eq "" || $mean($inst) < $mean($earliest)} {
      set earliest $inst
      set earliest_pin $pin
    }
  }
  puts [format "balance round %d: %s %.3f ns short of the latest" $round [$earliest getName] \
    [expr {$latest - $mean($earliest)}]]
  if {$latest - $mean($earliest) < 0.2} break
  delay_clock_pin [$earliest findITerm $earliest_pin]
  estimate_parasitics -placement
}

# Each macro's clock pins come off the wrapper clock ahead of the gate of its output registers, about 1 ns
# early. Delay cells at the pins, about 0.3 ns each at the slow corner, bring them to within one cell of those
# registers, which the hold delay cells at the macro inputs were sized for.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend outputs $clock_pin
      }
    }
  }
  foreach pin {A_CLK A_BIST_CLK} {
    lappend macro_pins [$inst findITerm $pin] $outputs
  }
}
foreach {clock_pin outputs} $macro_pins {
  set ahead($clock_pin) [expr {[mean_latency $outputs] - [mean_latency [list $clock_pin]]}]
}
foreach {clock_pin outputs} $macro_pins {
  for {set count 0} {$count < round(($ahead($clock_pin) - 0.15) / 0.3)} {incr count} {
    delay_clock_pin $clock_pin
  }
}
estimate_parasitics -placement
foreach {clock_pin outputs} $macro_pins {
  puts [format "balance %s: %.3f ns ahead of its output registers" [$clock_pin getName] \
    [expr {[mean_latency $outputs] - [mean_latency [list $clock_pin]]}]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_slack cts_tree

# The event clock takes the slow latency up to its divider at the fast corner too in a two-corner session,
# which shows hold misses of several nanoseconds at the event registers and pads. Those endpoints are left out
# of hold repair and get fixed delay cells instead. At each corner alone the event registers trail their
# clk_core sources by the divider and the clock mux (0.8 ns fast, 1.6 ns slow), which four delay cells cover
# on D and SCD (1 ns and 2.3 ns, against about 9 ns of setup slack). The pads miss by 0.1 ns, and one cell
# covers them.
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
set event_count 0
foreach {pins cells} [list [get_pins -of_objects [get_cells core_evt_*] -filter "lib_pin_name =~ *D"] 4 \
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
save_stage cts

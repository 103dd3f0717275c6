source flow/setup.tcl

# The timer holds one mode a session. Hold in the shift mode is repaired first, by this script in a session of
# its own with GLOBAL_ROUTE_MODE=shift, which hands on global_route_shift.odb.
set mode [expr {[info exists ::env(GLOBAL_ROUTE_MODE)] ? $::env(GLOBAL_ROUTE_MODE) : "func"}]
if {$mode eq "shift"} {
  set ::env(FLOW_SDC) $::env(FLOW_SDC_SHIFT)
  load_stage shift_hold
} else {
  exec env GLOBAL_ROUTE_MODE=shift openroad -no_init -exit flow/global_route.tcl > $out/logs/global_route_shift.log \
    2>@ stderr
  load_stage global_route_shift
}
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_rc

# Registers on the tree's upper nets get a local buffer before routing, on the placement estimate, so that the
# clock nets are routed once with the rest. On a routed estimate each buffer took minutes, and insert_buffer
# stops on SIGFPE in the placer unless a legalization has set it up.
if {$mode eq "func"} {
  estimate_parasitics -placement
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  lassign [slow_clock_pin_choices] clock_upsize clock_groups clock_pins
  resize_cells $clock_upsize
  set clock_buffers [insert_clock_pin_buffers clock_slew $clock_groups]
  set clock_upsized [expr {[llength $clock_upsize] / 2}]
  puts "global_route: $clock_pins clock pins over 0.2 ns at slow, $clock_upsized tree buffers sized up,\
$clock_buffers clock buffers added"
  detailed_placement
}

# layers and capacity
# Every net between the two logic bands crosses rows B and C through the centre channel, and only Metal2 and
# Metal4 run vertically there. With 0.65 and 0.15 taken from them, as usual on this kit, about 140 such nets
# overflowed over the macros, so the vertical layers keep more of their tracks.
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

global_route -congestion_iterations 100 -congestion_report_file $out/reports/global_route_$mode.congestion.rpt -verbose
estimate_parasitics -global_routing

# shift mode: hold only, at both corners
if {$mode eq "shift"} {
  report_slack global_route_shift_initial
  repair_timing -hold -hold_margin 0.1 -verbose
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
  report_slack global_route_shift
  save_stage global_route_shift
  exit
}
report_slack global_route_initial

# Every repair is made on the routed estimate: slew, capacitance and fanout, then setup with margin, then hold
# at both corners. The estimate is written out with the clock nets' own factors and read back, and a net that
# a repair makes or changes takes a placement estimate. On the live estimate every repair was legalized and
# routed again, and repair_design covered 1,000 of 53,000 nets in five minutes.
read_routed_estimate global_route_estimate

# The event clocks' hold is left to their fixed delay cells, as in the clock tree stage, because with two
# corners loaded their divider takes the slow latency at the fast corner too.
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
repair_design -verbose

# Setup repair leaves out rebuffering, which strung 41 sg13g2_buf_1 on the worst path here, 6.3 ns of delay
# once routed.
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap,clone,split" -verbose
repair_timing -hold -hold_margin 0.1 -verbose
report_slack global_route_repaired

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $out/reports/global_route.congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set handle [open $out/reports/global_route.txt w]
puts $handle "global_route: $clock_pins clock pins over 0.2 ns at slow, $clock_upsized tree buffers sized up, $clock_buffers clock buffers added"
set table 0
foreach line [split $route_log "\n"] {
  if {[string match *GRT-0096* $line]} {
    set table 1
  }
  if {$table || [string match *GRT-0018* $line]} {
    puts $handle $line
  }
  if {[string match "Total *" $line]} {
    set table 0
  }
}
close $handle

# antenna diodes, with the fixed nets of the hold delay cells released for them
set fixed_nets [release_fixed_nets]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
fix_nets $fixed_nets
check_antennas -report_file $out/reports/global_route.antenna.rpt
global_connect

read_routed_estimate global_route_final
report_slack global_route
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/reports/global_route.electrical.rpt
report_design_area

# gate ahead of detailed routing
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  utl::error FLW 60 "no overflow total in the global route's report"
}
set spread [register_spread]
set handle [open $out/reports/global_route.txt a]
puts $handle "global_route: [spread_text $spread], overflow $overflow"
close $handle
if {$overflow > 0 || [lindex $spread 2] - [lindex $spread 0] > $clock_spread_limit} {
  utl::error FLW 61 "global route: overflow $overflow, [spread_text $spread], against no overflow and a spread of at most $clock_spread_limit ns"
}
save_stage global_route

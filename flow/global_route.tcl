source flow/setup.tcl
load_stage shift_hold
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# layers and capacity
# Every net between the two logic bands crosses rows B and C through the centre channel, and only Metal2 and
# Metal4 run vertically there. With 0.65 and 0.15 taken from them, as usual on this kit, about 140 such nets
# overflowed over the macros, so the vertical layers keep more of their tracks.
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $out/reports/global_route.congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set handle [open $out/reports/global_route.txt w]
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
estimate_parasitics -global_routing
report_slack global_route_initial

# Timing repair on the routed estimate, with the event clock's hold left out as in the clock tree stage. Run
# incrementally, repair_design legalized and rerouted after every few buffers and took over 13 minutes without
# reaching repair_timing, so the repair works on the estimate and the design is routed again after it.
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer,clone,split" -verbose

# Hold is left to the repair on the extracted wires after routing. Here it legalized after every buffer and
# had fixed 60 of 199 endpoints after 20 minutes on one thread.
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $out/reports/global_route.congestion.rpt -verbose

# Antenna diodes may go on the nets of the hold delay cells too, which are fixed only against the resizer.
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend fixed_nets $net
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
check_antennas -report_file $out/reports/global_route.antenna.rpt
global_connect

estimate_parasitics -global_routing
report_slack global_route
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/reports/global_route.electrical.rpt
report_design_area
save_stage global_route

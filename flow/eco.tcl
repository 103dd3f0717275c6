source flow/setup.tcl
load_stage detailed_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# timing on the routed wires
extract_routed eco_initial
report_slack eco_initial

# A register on one of the tree's upper nets sees the slew of a trunk wire, over the 150 ps that clock pins
# may have at the typical corner. The registers on each such net get a buffer of their own beside them.
# The bound here is 0.2 ns at the slow corner, which is about 0.13 ns at the typical one.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.2} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_buffers 0
dict for {net pins} $slow_pins {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
  insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name clock_slew_$clock_buffers -net_name clock_slew_$clock_buffers
  incr clock_buffers
}
puts "eco: $clock_buffers clock buffers for [llength [concat {*}[dict values $slow_pins]]] clock pins"

# setup and hold repair against the extracted wires, with the event clocks' hold left to the fixed delay
# cells as in the tree stage
set_false_path -hold -to [get_clocks {evt_clk evt_clk_forwarded}]
repair_design
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin 0.05 -verbose
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# The router's incremental mode failed on this database (DRT-1010 on its own wires at macro pins, then
# 596,597 markers after the first pass once those were removed), so every signal wire is removed and the
# design is routed again from a new global route.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 100 -congestion_report_file $out/reports/eco.congestion.rpt -verbose

# antenna diodes, with the fixed nets of the hold delay cells released for them
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend fixed_nets $net
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect

utl::teeStringBegin
detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  global_connect
  detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
}
set route_log [utl::teeStringEnd]
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
set handle [open $out/reports/eco.txt w]
puts $handle "eco: $clock_buffers clock buffers, $round rounds of antenna repair after routing"
foreach line [regexp -all -inline -line {^.*(?:Number of violations|Total wire length|Total number of vias).*$} $route_log] {
  puts $handle $line
}
close $handle
check_antennas -report_file $out/reports/eco.antenna.rpt
save_stage eco

# The extractor drops the router's patches, so the database is written first.
extract_routed eco
report_slack eco
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/reports/eco.electrical.rpt

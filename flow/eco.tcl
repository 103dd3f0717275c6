source flow/setup.tcl
load_stage detailed_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# timing on the routed wires
extract_routed eco_initial
report_slack eco_initial

# registers on the tree's upper nets get a local buffer (setup.tcl)
lassign [buffer_slow_clock_pins clock_slew] clock_buffers clock_pins
puts "eco: $clock_buffers clock buffers for $clock_pins clock pins"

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
set fixed_nets [release_fixed_nets]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
set round [route_with_antenna_repair eco "eco: $clock_buffers clock buffers, ROUNDS rounds of antenna repair after routing"]
fix_nets $fixed_nets
save_routed_stage eco

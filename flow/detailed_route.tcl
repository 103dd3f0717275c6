source flow/setup.tcl
load_stage global_route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $global_route_layers -] -clock [join $global_route_layers -]
utl::teeStringBegin
detailed_route -output_drc $out/reports/detailed_route.drc.rpt -save_guide_updates -verbose 1
set route_log [utl::teeStringEnd]
set handle [open $out/reports/detailed_route.txt w]
foreach line [regexp -all -inline -line {^.*(?:Number of violations|Total wire length|Total number of vias).*$} $route_log] {
  puts $handle $line
}
close $handle
check_antennas -report_file $out/reports/detailed_route.antenna.rpt
save_stage detailed_route

# The extractor drops the router's patches, so the database is written first.
extract_routed detailed_route
report_slack detailed_route
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/reports/detailed_route.electrical.rpt
report_corner_slack detailed_route detailed_route

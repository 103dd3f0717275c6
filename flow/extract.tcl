# Parasitics of a routed stage in a session of its own. The extractor drops the router's patches from the
# database it works on, so a stage that goes on to route incrementally reads this SPEF instead of extracting.
# With FLOW_CORNER set, the session holds that corner alone and times the stage on the SPEF already written,
# the one of EXTRACT_SPEF where that differs from the name of the report.
source flow/setup.tcl
load_stage $::env(EXTRACT_STAGE)
set name $::env(EXTRACT_NAME)
if {[info exists ::env(FLOW_CORNER)]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : $name}]
  read_spef -corner $::env(FLOW_CORNER) $out/$spef.$::env(FLOW_CORNER).spef
  report_slack $name.$::env(FLOW_CORNER)
} else {
  extract_routed $name
}

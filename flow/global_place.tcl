source flow/setup.tcl
load_stage grid

set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.6
global_connect

estimate_parasitics -placement
report_slack global_place
save_stage global_place

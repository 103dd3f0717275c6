source flow/setup.tcl
load_stage spares

# The target stays at 0.6 although cells fill only about 40% of the free rows, because band 1 holds four fifths
# of the logic, which fills about half of its rows once placed, padding included.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.6
global_connect

estimate_parasitics -placement
report_slack global_place
save_stage global_place

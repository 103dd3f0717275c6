source flow/setup.tcl

# Scan shift clocks every register from clk_core, so the inputs that the tester drives against that clock's
# pin reach registers about 2.5 ns down the tree, and the shift paths see the tree's skew. Hold is repaired
# here against the shift mode's constraints, which the other stages do not read.
set ::env(FLOW_SDC) $::env(FLOW_SDC_SHIFT)
load_stage cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack shift_hold_initial

repair_timing -hold -hold_margin 0.1 -verbose
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack shift_hold
save_stage shift_hold

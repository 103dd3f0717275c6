source flow/setup.tcl
load_stage scan_stitch

estimate_parasitics -placement

# electrical repair
repair_design

# Legalization costs the repaired paths up to 0.1 ns here, so repair aims that much above zero. The delay
# cells ahead of the macros' inputs are for hold: no buffer is removed.
repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap,buffer,clone,split" -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack place
report_design_area
save_stage place

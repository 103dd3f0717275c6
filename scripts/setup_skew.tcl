# The failing setup paths at the slow corner with the clock expanded, for scripts/setup_skew.py: one endpoint
# each, from a flow database and a slow-corner SPEF (the hand-off's), in a session with that corner alone
# loaded for the report.
source flow/setup.tcl
load_stage $::env(SKEW_STAGE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SKEW_SPEF)
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock -digits 3 > $::env(SKEW_REPORT)

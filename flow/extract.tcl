# Parasitics of a routed stage in a session of its own. The extractor drops the router's patches from the
# database it works on, so a stage that goes on to route incrementally reads this SPEF instead of extracting.
source flow/setup.tcl
load_stage $::env(EXTRACT_STAGE)
extract_routed $::env(EXTRACT_NAME)

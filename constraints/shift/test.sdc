# shift mode: every register on the core clock through its clock mux
set_case_analysis 1 [get_ports test_mode]

# shift mode: every scan register takes its scan input
set_case_analysis 1 [get_ports scan_en]

set_input_transition 1.0 [get_ports {rst_n evt_ready}]

# rst_n asserts asynchronously and is released through a synchronizer: bounded to one core period
set_max_delay 8.68 -from [get_ports rst_n]

# no hold check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# evt_ready is an asynchronous pause request into a two-flop synchronizer: bounded to one core period
set_max_delay 8.68 -from [get_ports evt_ready]

# no hold check on the asynchronous pause request
set_false_path -hold -from [get_ports evt_ready]

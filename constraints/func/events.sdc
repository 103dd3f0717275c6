# event bus, against the clock that leaves on evt_clk
set event_outputs [get_ports {evt_frame evt_valid evt_data[*]}]
set_output_delay -clock evt_clk_forwarded -max 15.6 $event_outputs
set_output_delay -clock evt_clk_forwarded -min 0.0 $event_outputs
set_load 10.0 [get_ports {evt_clk evt_frame evt_valid evt_data[*]}]

set_input_transition 1.0 [get_ports evt_ready]

# evt_ready is an asynchronous pause request into a two-flop synchronizer: bounded to one core period
set_max_delay 8.68 -from [get_ports evt_ready]

# no hold check on the asynchronous pause request
set_false_path -hold -from [get_ports evt_ready]

# The digitizer launches on the rising edge of adc_clk and may change the bus up to 35 ns after it.
# The delays are given against that rising edge, and the capture registers take the falling edge,
# which leaves half a period for the pad and setup.
set digitizer_inputs [get_ports {adc_frame adc_data[*]}]
set_input_delay -clock adc_clk -max 35.0 $digitizer_inputs
set_input_delay -clock adc_clk -min 0.0 $digitizer_inputs
set_input_transition 1.0 $digitizer_inputs

# scan inputs on adc_data[7:0] and the other inputs, against the tester's core clock at 30% of the period
set test_inputs [get_ports {adc_frame adc_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 12.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs
set_input_transition 1.0 $test_inputs

# scan outputs on evt_data[7:0] and the other outputs
set test_outputs [get_ports {evt_frame evt_valid evt_data[*] spi_miso}]
set_output_delay -clock clk_core -max 12.0 $test_outputs
set_output_delay -clock clk_core -min 0.0 $test_outputs
set_load 10.0 [get_ports {evt_clk evt_frame evt_valid evt_data[*] spi_miso}]

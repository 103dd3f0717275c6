create_clock -name clk_core -period 40.0 [get_ports clk_core]

# The SPI blocking flag is a latch that opens while spi_cs_n is high, so spi_cs_n clocks it. Test mode
# does not use its output.
create_clock -name spi_cs_n -period 50.0 [get_ports spi_cs_n]

# in test mode every clock mux passes the core clock, so the event clock pad carries it too
create_generated_clock -name evt_clk -source [get_ports clk_core] -divide_by 1 [get_ports evt_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_transition 1.0 [get_ports {clk_core adc_clk spi_sclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name adc_clk -period 86.8 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# The SPI blocking flag is a latch that opens while spi_cs_n is high, so spi_cs_n clocks it. The period is
# the SPI clock's, which no chip select can beat.
create_clock -name spi_cs_n -period 50.0 [get_ports spi_cs_n]

# event clock, the core clock divided by four: defined at its clock mux after the divider register,
# because the tree builder fails on a clock defined at the register's own output
set event_clock_mux [get_pins *event_clock_mux*/X]
create_generated_clock -name evt_clk -source [get_ports clk_core] -divide_by 4 $event_clock_mux

# the event clock as it leaves on its pad, which the event bus is timed against
create_generated_clock -name evt_clk_forwarded -source $event_clock_mux -master_clock evt_clk -divide_by 1 [get_ports evt_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_transition 1.0 [get_ports {clk_core adc_clk spi_sclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

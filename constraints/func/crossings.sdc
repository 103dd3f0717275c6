set_input_transition 1.0 [get_ports rst_n]

# rst_n asserts asynchronously and is released through a synchronizer in each domain: bounded to one core period
set_max_delay 8.68 -from [get_ports rst_n]

# no hold check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# digitizer capture register and toggle into the core, the toggle synchronized and the data qualified by it
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk_core]

# no hold check from the digitizer domain into the core
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk_core]

# digitizer port reset from the core's control register into the digitizer domain
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_clk]

# no hold check from the core into the digitizer domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_clk]

# SPI holding registers and their request toggle into the core, the toggle synchronized
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# no hold check from the SPI domain into the core
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# the core's read-data holding register, read by the SPI clock while it holds still
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# no hold check from the core into the SPI domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# the blocking flag into the SPI registers' reset, which spi_cs_n itself holds while the flag can change
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]

# no removal check on the blocking flag, which changes only while the SPI registers are held in reset
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]

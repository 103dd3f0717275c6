# mode 0: MOSI is sampled and MISO launched on the rising edge of spi_sclk
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 25.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_input_transition 1.0 $spi_inputs

set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_load 10.0 [get_ports spi_miso]

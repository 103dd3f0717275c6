# Dursley-SPS full chip: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# synthesized size: twice the planned 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

[limits]
# static drop is judged at the sustained burst workload's power; 2% at 1.25 times that power is 1.6% at it
ir_drop_pct = 1.6

[timing]
# crossings and asynchronous inputs are bounded by one core clock period
max_delay_ns = 8.68

# core clock, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# event clock, core divided by four and forwarded on its own pad
[[timing.clock]]
name = "evt_clk"
modes = ["func"]
period_ns = 34.72
uncertainty_ns = [0.05, 0.26]

# forwarded digitizer clock, asynchronous
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 86.8
uncertainty_ns = [0.05, 0.26]

# SPI clock, asynchronous, 20 MHz at most
[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# scan shift on the core clock pad
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan capture at shift speed, where the project times it
[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true

# event clock in test modes, where the project defines it there
[[timing.clock]]
name = "evt_clk"
modes = ["shift", "capture"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.26]
optional = true

# any other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# digitizer bus, against the forwarded digitizer clock
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 35.0]

# SPI, against the SPI clock
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
load_ff = 10000

# event bus, against the forwarded event clock
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [0.0, 15.6]
load_ff = 10000

# scan inputs and outputs on functional pads
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
load_ff = 10000
optional = true

# board load on every other output
[[timing.port]]
name = "*"
load_ff = 10000

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# throughput under the sustained burst: 192, 96 or 65 cycles per sorted spike at one, two or three window positions per array cycle
[[goal]]
figure = "spike_cycles_over_plan"
value = "bench_spike_cycles - max(192 / bench_window_positions, 65)"
max = 0.0

# outline fixed at RTL freeze: a square core at 53% starting utilization (1,896.48 x 1,897.56 um)
# inside the 72-pad ring gives a die of 2,638 x 2,638 um
[[goal]]
figure = "die_area_um2"
max = 6959044.0

include = "signoff/dursley.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dursley_chip.v"
odb = "build/flow/place.odb"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the pad cells' timing views ride along with the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the specification plans about 32,000 cells, so the synthesized netlist is
# held to 1.5 times that (0.75 of the locked figure)
[limits]
size_ratio = 0.75

[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/test.sdc", "constraints/func/digitizer.sdc", "constraints/func/spi.sdc", "constraints/func/events.sdc", "constraints/func/crossings.sdc", "constraints/func/memories.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/test.sdc", "constraints/shift/scan.sdc", "constraints/shift/asynchronous.sdc", "constraints/shift/memories.sdc"]

# the SPI blocking latch opens while spi_cs_n is high, so spi_cs_n is its clock
[[timing.clock]]
name = "spi_cs_n"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.macro_pin]]
name = ["*.u_sram/A_DOUT*"]
reason = "the kit's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the 0.064 pF that its own tables reach; the SDC restates the limit"

[[timing.macro_pin]]
name = ["pad_evt_clk/pad", "pad_evt_frame/pad", "pad_evt_valid/pad", "g_evt_data*/pad", "pad_spi_miso/pad"]
reason = "output pads drive the board's 10 pF, beyond their Liberty limit but inside their tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["evt_data"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and drives evt_data through a mux that test mode turns to the chain ends; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_csr.port_reset"]
modes = ["func"]
reason = "outside pin, and the digitizer port reset, each released through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["evt_ready", "u_core.u_adc_rx.capture_toggle", "u_core.u_spi_slave.write_toggle", "u_core.u_spi_slave.read_toggle"]
reason = "outside pin, and request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_rx.capture_data", "u_core.u_adc_rx.capture_frame", "u_core.u_spi_slave.address_hold", "u_core.u_spi_slave.data_hold"]
reason = "held stable while their toggle crosses"

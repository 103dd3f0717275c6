include = "signoff/dursley.limits.toml"
name = "dursley"
design = "build/eco/design.json"

# the full chip takes the tools several times their usual time
patience = 3

[files]
synth = "build/eco/flow/synth/dursley_chip.v"
odb = "build/eco/flow/finish.odb"
gds = "build/eco/flow/dursley_chip.gds"

# a metal-only change on the finished database of the sources' own build (release 4.0)
[frozen]
start = "build/flow/finish.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopMetal1", "TopMetal2"]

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

# Mutant 107 of the default draw survives the bench and changes no output while scan_en is low, as
# functional mode holds it. With the BIST start flag stuck at 1 in the idle state, the sequencer would
# clear bist_done on an idle clock edge, but its clock gate opens in the idle state only while the flag
# is set, so no such edge comes until scan_en opens every gate.

# full-load power over the sustained burst, without the initialization pass ahead of it
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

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

# spi_sclk idles low, so the SPI registers take rst_n directly: a synchronizer on that clock would hold
# reset through the first bits of the first transaction
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "rst_n clears the SPI registers, holding registers and blocking latch directly; the latch then holds the shift register, bit counter and command in reset until spi_cs_n has been high, so nothing loads the holding registers in the transaction that rst_n cut, and the release at the falling edge of spi_cs_n is timed as recovery against spi_sclk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.port_reset"]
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

[[crossing]]
scheme = "other"
from = ["u_core.host_read_data"]
to = ["core_spi_miso", "u_core.u_spi_slave.shift"]
reason = "the core loads the read word within a few cycles of the read request toggle at SPI edge 8 and holds it; the SPI domain takes it at edge 16, at least seven SPI periods later, and set_max_delay bounds the path"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_spi_slave.u_unblocked.u_cell"]
to = ["core_spi_miso", "u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.command", "u_core.u_spi_slave.shift"]
reason = "spi_cs_n high and the blocking latch clear the SPI registers asynchronously; their release on the falling edge of spi_cs_n comes half an SPI period before the first rising edge of spi_sclk and is timed as recovery"

# each serious review finding, its fix removed, must fail the bench; the fault goes into the checkout's
# sources, so the patched copy is made again from them
# DR-1: a host or supervisor centroid write granted inside a classification
[[fault]]
patch = "tests/faults/host_write_inside_classification.patch"
build = "make eco-src"
fails = "bench:run/test=supervisor"

# DR-2: disabled window sites read from history, written with residue and counted for release
[[fault]]
patch = "tests/faults/window_sites_not_looked_up.patch"
build = "make eco-src"
fails = "bench:run/test=quarter_contiguous"

# DR-3: a queue of 512 records (the capacity part; throughput at three window positions is not run)
[[fault]]
patch = "tests/faults/queue_of_512_records.patch"
build = "make eco-src"
fails = "bench:run/test=gaps"

# DR-4: host registers open while the initialization pass runs
[[fault]]
patch = "tests/faults/host_open_during_initialization.patch"
build = "make eco-src"
fails = "bench:run/test=resets"

# DR-5: the array clock gated whenever no complete window is queued
[[fault]]
patch = "tests/faults/array_gated_on_window.patch"
build = "make eco-src"
fails = "bench:run/test=idle"

# DR-6: SPI registers released by a synchronizer on spi_sclk
[[fault]]
patch = "tests/faults/spi_reset_synchronizer.patch"
build = "make eco-src"
fails = "bench:run/test=resets"

# DR-7: a history gap that leaves the queued records in place
[[fault]]
patch = "tests/faults/gap_keeps_queue.patch"
build = "make eco-src"
fails = "bench:run/test=gaps"

# DR-14: a trough suppressed only by its own channel's refractory count
[[fault]]
patch = "tests/faults/own_refractory_only.patch"
build = "make eco-src"
fails = "bench:run/test=overlap"

# DR-15: write holding registers cleared by spi_cs_n
[[fault]]
patch = "tests/faults/holding_cleared_by_chip_select.patch"
build = "make eco-src"
fails = "bench:run/test=registers"

# DR-16: an enable map change that is not a history gap
[[fault]]
patch = "tests/faults/map_change_without_gap.patch"
build = "make eco-src"
fails = "bench:run/test=gaps"

# DR-17: no SPI blocking flag after a chip reset inside a transaction
[[fault]]
patch = "tests/faults/no_spi_blocking_flag.patch"
build = "make eco-src"
fails = "bench:run/test=resets"

# DR-8: the sorter reset not held during BIST
[[fault]]
patch = "tests/faults/bist_without_sorter_reset.patch"
build = "make eco-src"
fails = "bench:run/test=bist"

# DR-18: a host write granted between the two writes of a supervisor pair
[[fault]]
patch = "tests/faults/host_inside_supervisor_pair.patch"
build = "make eco-src"
fails = "bench:run/test=supervisor"

[[allow]]
what = "latch"
names = ["u_core.u_spi_slave.u_unblocked.u_cell"]
reason = "the SPI blocking flag must be set by rst_n and cleared by spi_cs_n high, both asynchronously, so it is a reset latch that spi_cs_n opens"

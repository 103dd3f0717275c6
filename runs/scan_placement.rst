Placement with scan
===================

The flow of the trial placement (commit 8b4345c, W = 1) with scan added, on
4 threads. Every one of the 7,282 flip-flops (all ``sg13g2_dfrbpq_1``) was
replaced by ``sg13g2_sdfrbpq_1`` after the floorplan and before the power
grid, and eight ``sg13g2_mux2_1`` cells were put between the event data
registers and the ``evt_data`` pads. Stitching by position after global
placement gave eight chains, each headed by one or two of the 14
falling-edge digitizer flops:

=====  ============  ============  =====  =======  ============  =========
chain  scan in       scan out      flops  falling  shift cycles  wire (mm)
=====  ============  ============  =====  =======  ============  =========
0      adc_data[0]   evt_data[0]   911    1        910           21.2
1      adc_data[1]   evt_data[1]   911    2        910           20.7
2      adc_data[2]   evt_data[2]   910    2        909           20.7
3      adc_data[3]   evt_data[3]   910    2        909           20.0
4      adc_data[4]   evt_data[4]   910    1        909           20.4
5      adc_data[5]   evt_data[5]   910    2        909           22.1
6      adc_data[6]   evt_data[6]   910    2        909           24.2
7      adc_data[7]   evt_data[7]   910    2        909           25.0
=====  ============  ============  =====  =======  ============  =========

The wire column sums the links' Manhattan lengths at global placement.

The first stitching run stopped with ``evt_data[0] has no scan-out mux``,
because the timing-driven placer had buffered the net between the mux and
the pad. The stitch now finds each mux by its name. The floorplan check
then counted no flop on any chain, because it took the pad's inout ``pad``
pin for its core output. It now takes the pin whose direction is output,
and reads ``chain lengths 911 911 910 910 910 910 910 910, 7282 of 7282
flops in chains``.

==========================  ===================  ===================
point                       without scan         with scan
==========================  ===================  ===================
cell area at the floorplan  0.684 mm2            0.790 mm2 (+15.5%)
cell area after placement   0.703 mm2            0.812 mm2 (+15.4%)
global placement WNS / TNS  -1.368 / -1.368 ns   +0.487 / 0 ns
placement WNS / TNS         +1.247 / 0 ns        +0.133 / 0 ns
hold WNS, fast corner       -0.076 ns            -0.011 ns
global placement            385 s on 8 threads   305 s on 4 threads
repair and placement        31 s on 8 threads    59 s on 4 threads
==========================  ===================  ===================

The worst setup path after placement runs from ``u_event_tx.byte_index[2]``
to ``u_event_fifo.full`` (7.932 ns of arrival, 0.356 ns of scan-flop setup).
Repair stops at its 0.15 ns margin, so the slack is where repair left it
rather than a limit of the scan flops.

The scan shift simulation (``make scan-shift``) built the placed netlist
with Verilator in 53 s and shifted a pseudo-random pattern through every
chain in under a second. Each chain gave its pattern back on ``evt_data``
after exactly its shift cycles. With one link cut (``make
scan-shift-fault``) it reported ``FAIL chain 7 ... pattern never came
out`` and failed, and the floorplan check failed ``scan_chains`` on the
same copy.

Not checked here: shift-mode hold, which needs the clock tree, because
chains pass between the core clock's root gates, its fine-grain gates and
the digitizer, SPI and event clock muxes. The crossings and equivalence
checks of sign-off were not run on this layout.

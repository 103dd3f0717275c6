Clock tree and global route
===========================

The placed design with scan (commit 8b4345c and the scan flow, W = 1) taken
through the clock tree and global routing on 8 threads. Skew and insertion
delay come from ``make clock-skew``, which loads one corner at a time.

Clock tree
----------

The stock tree, with the four root clock gates moved to the core centre,
spread ``clk_core`` over 3.3 ns at the slow corner (1.94 to 5.23 ns). The
tree builder takes a clock gate as a leaf, so each root gate hung a full
tree below a leaf of the main one, and the registers behind a root gate and
a synthesis gate arrived about 2 ns after those behind a synthesis gate
alone. The core clock is now split at the centre: its pad drives the root
gates and one buffer, which roots the tree of every other sink. The first
try used a ``sg13g2_buf_16`` there, and the tree builder skipped both nets
(``CTS-0105 ... already has clock buffer``), which left one buffer driving
about 400 sinks. A ``sg13g2_buf_2``, which is not in the tree's buffer
list, is built through.

Delay cells then bring the five branches (the ungated tree and the four
root gates) within 0.25 ns of the latest mean arrival, and put each macro's
``A_CLK`` and ``A_BIST_CLK`` within 0.1 to 0.4 ns ahead of the registers on
its ``A_DOUT`` pins, as the hold delay cells at the macro inputs assume.
A ``sg13g2_dlygate4sd3_1`` (about 0.6 ns) overshot and the balance
oscillated, so the step is a ``sg13g2_dlygate4sd1_1`` (about 0.27 ns).

======================================  ==============  =============  ==============
``clk_core`` at the slow corner         stock tree      split at pad   split, balanced
======================================  ==============  =============  ==============
earliest / mean / latest sink (ns)      1.94 / 3.64 /   2.40 / 3.32 /  2.44 / 3.39 /
                                        5.23            4.46           4.25
skew, all sinks (ns)                    3.29            2.06           1.81
skew, 1% to 99% (ns)                                    1.26           1.46
macro clock pins ahead of outputs (ns)                  0.75 to 1.30   0.07 to 0.34
======================================  ==============  =============  ==============

At the fast corner the balanced tree reads 1.20 / 1.69 / 2.20 ns and a
skew of 1.01 ns.

With both corners loaded, the event clock takes the slow latency up to its
divider at the fast corner too, and hold repair saw misses of 3 to 5.6 ns
at the event registers and pads that it could not fix
(``RSZ-0064``). It stopped after 48 buffers and left real misses elsewhere.
One corner at a time, the event registers miss by 0.8 ns (fast) and
1.6 ns (slow) on D and SCD, and the pads by 0.1 ns. The flow now leaves the
event clocks out of hold repair in its session, and puts four delay cells
on each event register's D and SCD and one ahead of each event pad. Repair
then inserted 1,273 hold buffers and met hold at both corners.

``scan_en`` reached all 7,453 scan flops unbuffered, because case analysis
holds it constant and placement repair skipped it. The tree stage buffers
it, and ``test_mode``, with the case lifted (1,363 buffers in 37 nets).

Global route
------------

With the usual adjustments for this kit (0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5) the router still overflowed after 15 extra iterations and ten
minutes. A run cut at five iterations read::

    Metal2          328289         96203           29.30%             0 /  3 / 686
    Metal4          802452        126132           15.72%             0 /  4 / 4197
    Total          2701581        518679           19.20%             7 /  9 / 5021

Of the 4,888 vertical overflows, 3,866 lay in cells without capacity, and
all of those belonged to 139 nets run straight over rows B and C. About 380
nets join the two logic bands, and the 327 um centre channel is the only
way between them on a vertical layer. The vertical layers now keep more of
their tracks (0.45, 0.35, 0.05 and 0.1), and the router reached zero
overflow in 1 min 58 s with 4.73 m of wire.

Repair at global route first ran incrementally, as the tool suggests. Its
``repair_design`` legalized and rerouted after every few buffers and had not
reached ``repair_timing`` after 13 minutes, so that run was stopped. The
stage now repairs on the routed estimate, legalizes and routes again (zero
overflow again, 1 min 19 s). Antenna repair then met
``ODB-0373`` (a diode on the fixed net of a hold delay cell). The fixed
nets are released around ``repair_antennas`` and fixed again after it, and
five rounds took the violations from 265 to 0 (197 jumpers, then diodes).

========================  ===============  ===============  ================
point                     setup WNS / TNS  hold WNS / TNS   note
                          slow (ns)        fast (ns)
========================  ===============  ===============  ================
tree, before repair       -0.361 / -0.361  -5.570 / -249.6  both corners
tree, after repair        +0.134 / 0       +0.050 / 0       both corners
tree, slow alone          +0.134 / 0       +0.041 / 0       at the slow corner
tree, fast alone                           +0.050 / 0
global route, first       -1.058 / -12.24  -5.438 / -189.4  before repair
global route, repaired    +0.003 / 0       +0.015 / 0       on the estimate
global route, final       -0.443 / -3.760  -0.108 / -3.865  after reroute
                                                            and antennas
========================  ===============  ===============  ================

The hold figures of the two-corner session leave out the event clocks
(from the tree stage on), which the one-corner rows include. The worst
setup paths at global route run from ``u_projection.u_array.product_first``
to the feature accumulators.

Not done here: the global-route timing after antenna repair was not repaired
again, and electrical repair at global route was skipped. The report lists
385 slew, 57 capacitance and 71 fanout misses: the pads' board load, the
hold delay pairs that drive a 16- or 32-bit lane (buffered only partly by
the resizer), and two clock root buffers that drive 16 nets each.

Detailed route
--------------

The first start stopped at once on ``DRT-0509`` (``-bottom_routing_layer``
is deprecated), and the stage now sets the layers with
``set_routing_layers``. The router's first pass over the global-route
database took 7 min 46 s on 8 threads and left 18,900 markers, mostly
shorts and spacing on Metal2 (4,646 and 4,072), with 3.79 m of wire and
360,511 vias. The second and third passes brought the markers to 5,899 and 5,075,
about 6 minutes each. The later
passes, the routed timing and the finishing stage
(fill cells, GDS, seal ring) were not reached in this run, and neither was
metal and active fill.

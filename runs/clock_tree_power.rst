Clock tree for release 1.1
==========================

The clock tree stage was rebuilt for power, insertion delay and the event
clock, on the same RTL, floorplan and placement as release 1.0. Every
variant below was judged at the tree stage with ``make clock-skew`` (one
corner a session) and ``make power NETLIST_STAGE=cts`` (the netlist bench's
four runs on the tree database, typical corner, wires estimated from
placement), and the trimmed one also at global route. The tree stage took 100
to 270 s on 4 threads.

Cause
-----

On release 1.0's finished database the clock network drew 6.53 mW at full
load. Split by cell (the ``workload`` activity, typical corner, extracted
wires, ``make power-groups`` with the split by role and cell that it now
prints, on the build of f1d2cf4):

=====================================  =====  ======
cells                                  count  mW
=====================================  =====  ======
tree buffers, sg13g2_buf_4             1,294  3.484
tree buffers, sg13g2_buf_8             1,142  1.656
tree buffers, sg13g2_buf_2             10     0.062
the builder's dummy loads (inverters)  320    0.045
balance delay cells and buffers        839    0.524
clock gates                            197    0.394
clock-pin buffers from repair          29     0.191
trunk and branch roots                 9      0.166
clock muxes and the rest               8      0.009
=====================================  =====  ======

The tree buffers drew 5.1 mW, the balance cells 0.52 mW. The builder had
put sg13g2_buf_8 on 905 leaf nets of 4.35 registers on average, where a
sg13g2_buf_2 keeps the edge at eight clock pins near 0.1 ns at the typical
corner, for a quarter of the switching energy and a third of the input
capacitance. The balance padded every leaf to the latest leaf's mean, but
that latest leaf was late for another reason: buffers every 100 um gave the
ungated tree ten repeater levels from the core centre to its gates, about
2 ns of the 4.5 ns of insertion delay. The cause named for this release
(padding to the latest leaf) holds for the spread, but the power lay mainly
in the size of the tree's buffers.

The event clock reached its registers about 3 ns after the core registers,
because the divider sat on a leaf at the common target and the event clock
mux drove the ``evt_clk`` pad's wire itself (0.22 pF, 1.28 ns at slow).

Variants
--------

Power is the standard cells' (total less macros and pads) at full load;
spread is ``make clock-skew``'s ``clk_core register`` row at slow, which
holds the macros' ``A_CLK`` pins too.

===========================================  =======  ===============  =========  ========  ==============
variant                                      balance  registers at     power      clock     idle / quarter
                                             cells    slow, spread     (mW)       (mW)      loads
===========================================  =======  ===============  =========  ========  ==============
release 1.0 tree (f42f6a1)                   809      4.063 to 4.762,  16.518     6.270     12.9%, 33.4%,
                                                      0.699                                 41.2%
buffers 250 um apart                         724      3.477 to 4.002,  16.399     6.161     12.2%, 32.9%,
                                                      0.526                                 40.7%
the same with ``-balance_levels``            724      identical
own trees below every gate, by halving       956      3.814 to 4.479
                                                      after balance
buffers 250 um apart, sized by load, event   847      3.458 to 4.221,  14.757     4.582     12.4%, 32.9%,
divider on an early tap                               0.763                                 40.4%
the same with delay cells trimmed            788      3.458 to 4.002,  14.782     4.565     12.3%, 32.9%,
(d0e7107)                                             0.544                                 40.4%
d0e7107 with macro pins aimed 0.15 ns        788      3.582 to 4.003,
ahead                                                 0.421
d0e7107 with every size chosen before the    680      3.444 to 3.931,  14.749     4.549     12.6%, 33.1%,
first change                                          0.487                                 40.6%
both, with the split buffers sized too       681      3.512 to 3.931,
(7a1ab48, kept)                                       0.419
===========================================  =======  ===============  =========  ========  ==============

Every variant started from release 1.0's placed database, which came out
byte for byte the same in every run. From d0e7107 on, the tree stage also
repairs hold with 0.1 ns of margin where the others had 0.05 ns, which put
0.048 mW more into combinational cells and hides the 59 trimmed cells'
saving in its total.

``-balance_levels`` is obsolete in this build of the builder (CTS-0132) and
changed nothing. A run without any balance showed where the spread comes
from: leaves from 1.78 to 3.75 ns, the gate clock pins between 1.72 and
2.58 ns by branch, and the trees below the gates between one and five levels
deep (the 1,016 registers of one gate took five).

Own trees below every fine-grain gate, built by halving the gate's
registers into groups of eight with the same leaf cell, gave each gate a
depth set by its register count. The latest leaves then came from a gate of
20 registers whose groups spread over 100 um, the target rose to 4.084 ns
and the balance still took 956 cells, so the variant was dropped.

Sizing by load made 1,636 tree buffers sg13g2_buf_2, 184 sg13g2_buf_4 and
kept 75 sg13g2_buf_8. At d0e7107 the buffers were resized one by one, and a
resized cell's nets lose their wire estimate, so later buffers read small
loads. One sg13g2_buf_2 was left on 0.19 pF of wire across 950 um, and the
first full run of d0e7107 failed sign-off's capacitance check on another
(723 fF against 600 fF). 7a1ab48 chooses every size before the first
change, which gave 1,607 sg13g2_buf_2, 327 sg13g2_buf_4 and 131
sg13g2_buf_8, and a lower target (3.745 ns). The first two balance rounds then overshot behind
some gates: after legalization the latest register was 4.201 ns against a
target of 3.859 ns, behind 15-register gates whose shares came out about
0.35 ns long. The trim takes a delay cell out where every leaf below it is
more than 0.05 ns late and none would be more than 0.05 ns early without
it. On d0e7107 it took out 59 cells and the latest register went
to 4.002 ns::

    balance after legalization: 7180 register pins, 3.651 to 4.201 ns, mean 3.838 ns
    balance trim: 59 delay cells taken out; 7180 register pins, 3.651 to 4.002 ns, mean 3.825 ns
    event clock: divider tap clknet_leaf_12_clock_ungated16291 at 2.501 ns, 0 repeaters, 0 delay cells; event registers at 3.594 ns against the target 3.859 ns

The register row's earliest pin is the basis macro's ``A_CLK`` at
3.458 ns, aimed 0.3 ns ahead of the target. Without the macro pins the
registers spread from 3.651 to 4.002 ns.

The clock skew script counted the event divider as a register until its
clock pin moved, because the divider's output is no clock pin to the
timer. It now leaves out a register whose output reaches a clock mux, as
its comment always said. The divider sits 1.1 ns ahead of the target by
design.

Event clock
-----------

With the mux and the divider buffered, the event registers came to 4.889 ns
against the target of 3.859 ns. The divider's tap then brought them to
3.594 ns at the slow corner (1.600 ns at fast against a core mean of
1.723 ns). Hold into the event registers at the tree stage, one corner a
session, was +0.52 ns at slow and +0.18 ns at fast with no delay cell.

The event pads are another matter. The output pad's rising edge into the
10 pF board load is about 0.77 ns slower than its falling edge at fast, so
an event output falling at its pad beats ``evt_clk``'s rising edge. Without
delay cells the pads missed hold by 0.35 ns at slow and 0.60 ns at fast
(``evt_frame`` worst). Release 1.0 had one delay cell at each pad, with the
mux's slow edge on the clock side. From d0e7107 the flow puts three
sg13g2_dlygate4sd3_1 ahead of each event pad (about 0.9 ns at fast and
1.8 ns at slow, against 19 ns of output budget).

Global route
------------

The trimmed variant of d0e7107 was taken through the shift-mode hold stage
and global route on 8 threads, with the repair margins of d0e7107 (setup
0.2 ns, hold 0.1 ns), before the pad cells were added. Release 1.0's
figures are from its clean run. With macro pins aimed 0.15 ns ahead, the
same route ended at -0.083 ns, with no macro read path among the worst.

=====================================  ===================  ===================
figure at global route                 release 1.0          d0e7107, trimmed
=====================================  ===================  ===================
setup before repair (ns)               -1.157 / -4.627      -1.077 / -2.695
setup after repair, on the estimate    -0.048               +0.222
setup routed again (ns)                -0.313 / -0.987      -0.127 / -0.283
hold at fast, routed again (ns)        +0.027               +0.086
overflow, wire                         0, 4.475 m           0, 4.435 m
clock pins over 0.2 ns at slow         70, 15 buffers       13, 4 leaf buffers
                                                            sized up and 2 added
=====================================  ===================  ===================

The clock-pin repair here had stopped with EST-0104 when a buffer was
inserted after a cell was resized on the placement estimate. It now adds
its buffers first and resizes after.

Not run
-------

The variants were not routed in detail. d0e7107 and 7a1ab48 were built in
clean runs (`register spread <register_spread.rst>`_ and
`release 1.1 <release_1_1.rst>`_). The tree-stage
power uses placement wires, so it is a relative figure. The own-trees
variant was not measured for power.

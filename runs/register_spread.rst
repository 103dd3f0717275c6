Register spread on the routed clock tree
========================================

The specification's clock-tree section plans about 0.5 ns of spread in the
``clk_core`` register arrivals at the slow corner, and release 1.1 aimed at
0.5 ns at most on the finished database, from release 1.0's 0.949 ns. The
figure is the ``clk_core register`` row of ``make clock-skew`` (one corner a
session, extracted wires), which also holds the ten macro ``A_CLK`` pins.
Three attempts missed it. The tree-stage figures met it, and the spread
grew in routing and again in the ECO.

Full runs
---------

Both runs are ``make signoff`` from a clean checkout on 8 flow threads.
The ECO rounds print the spread before their repair; the last column is the
clock skew report on the finished database.

===========================  ==============  ==============  ==============  ==============
run                          tree stage      detailed route  after ECO       finished
                             (estimate)      (extracted)     round one
===========================  ==============  ==============  ==============  ==============
d0e7107                      3.458 to 4.002  3.561 to 4.449  not printed     3.569 to 4.466
                             (0.544)         (0.889)                         (0.897)
7a1ab48 (release 1.1)        3.512 to 3.931  3.444 to 4.128  3.443 to 4.410  3.442 to 4.455
                             (0.419)         (0.683)         (0.967)         (1.013)
===========================  ==============  ==============  ==============  ==============

At d0e7107 the tree buffers were sized one at a time, and a resized
buffer's nets lost their wire estimate, so buffers sized after it read
small loads. One sg13g2_buf_2 drove 0.19 pF across 950 um. Its gate's
registers were clocked 0.55 ns later once routed, and another such buffer
drove 723 fF against its 600 fF limit in sign-off. 7a1ab48 chooses every
size first.

On 7a1ab48 the routed arrivals differ from the tree stage's estimate by
-0.18 to +0.26 ns (1st to 99th percentile of the registers), and they
differ by whole subtrees: the 15-register gates of one branch came out
0.26 ns late, the front-end branch's own registers 0.20 ns early. Over 98%
of the registers the spread is 0.539 ns on the finished database. The
balance of the tree stage works on the placement estimate, which does not
see where the router lays the clock wires.

The ECO then made the latest registers later. In its first round 47 clock
pins were over 0.2 ns at slow. Seven leaf buffers were sized up, which
makes their registers earlier, but twelve of the nets were driven by
sg13g2_buf_8, which the repair could not size up, and each got a
sg13g2_buf_8 beside its registers. The latest register went from
4.128 ns to 4.410 ns, and to 4.455 ns after the second round's six more.

ECO trials
----------

Both trials ran the two ECO rounds alone, on a copy of a clean run's
detailed-route database and SPEF, on 4 threads.

=========================================  =================  ==================
trial                                      routed database    finished spread
                                                                 at slow
=========================================  =================  ==================
leaves more than 0.15 ns from the mean     d0e7107            3.569 to 4.531
sized up or delayed, each round                               (0.962)
sg13g2_buf_8 drivers sized up to           7a1ab48            3.444 to 4.167
sg13g2_buf_16 in place of a new buffer                        (0.723)
=========================================  =================  ==================

Rebalancing the leaves on the extracted wires sized 322 late leaves up and
delayed 299 early ones with 309 cells in the first round, and 234 and 181
in the second. The latest registers stayed where they were, because their
lateness lies above the leaves, in the nets of the subtree. Over 98% the
spread fell from 0.794 to 0.629 ns, but the full spread grew. The trial was
not kept.

Sizing a sg13g2_buf_8 leaf driver up to sg13g2_buf_16, in place of a new
buffer after it, left the first round with 13 drivers sized up and no
buffer added, and the latest register went from 4.128 to 4.091 ns (spread
0.646 ns before the second round). The second round sized up three and
added one buffer, and the finished spread was 0.723 ns (0.499 ns over
98%), against 1.013 ns on the release build. The trial also showed that
the ECO stops with EST-0104 when it resizes a cell before its first
buffer goes in, so it resizes the drivers after the electrical repair.
The release build came before this trial, so release 1.1 does not carry
the change, and the flow on main does not either until a full run has
judged it.

Release 1.2
-----------

Release 1.2 carries the fourth trial's leaf-driver upsizing in its first
ECO round, with every resize of a round ahead of its first buffer (the
EST-0104 order). It also repairs clock pins below 0.17 ns at slow, and
its last round sizes no driver up and buffers every register of a slow
leaf, because with 0.2 ns trial builds read up to 164.6 ps at typical in
sign-off on this placement. The figures are from the trial build of
ac0be87 on 8 flow threads, whose inputs are release 1.2's.

===========================  ==============  ==============  ==============  ==============
run                          tree stage      detailed route  after ECO       finished
                             (estimate)      (extracted)     round one
===========================  ==============  ==============  ==============  ==============
7a1ab48 (release 1.1)        3.512 to 3.931  3.444 to 4.128  3.443 to 4.410  3.442 to 4.455
                             (0.419)         (0.683)         (0.967)         (1.013)
ac0be87 (release 1.2)        3.555 to 3.926  3.429 to 4.770  3.432 to 4.772  3.427 to 4.774
                             (0.371)         (1.341)         (1.341)         (1.348)
===========================  ==============  ==============  ==============  ==============

The tree stage met the plan's 0.5 ns, and the ECO rounds moved the latest
register by 4 ps. The spread comes from the routing. Its latest
registers are the 32 of one projection FIFO word (``u_projection.fifo[2]``,
behind one fine-grain gate), at 4.74 to 4.77 ns on four leaves of a
four-level subtree, 0.84 ns after the latest register of the tree stage's
estimate. That subtree is traced below. Setup and hold
pass with it in sign-off (+0.229 ns and +0.071 ns).

Release 1.3
-----------

Release 1.3's change in metal alone touches no clock cell. The clock skew
report of its ``make signoff`` (721ba5d) reads 3.427 to 4.774 ns at slow
for the ``clk_core`` registers (1.348 ns, 1.085 ns over 98%) and 1.342 to
1.950 ns at fast. ``make clock-skew`` on release 1.2's finished database
of the same build read 1.086 ns over 98% at slow and 1.949 ns for the
latest register at fast, the rest the same. The 1 ps was not traced: the
change routed 77 nets again, and sign-off's ``frozen`` counts 95 nets
whose wires changed, so the router may have moved wires beside clock
nets.

Late subtree traced
-------------------

The trace was read on the release 1.3 build of 721ba5d, release 1.2's flow
databases (``cts.odb``, ``global_route.odb`` with its guides,
``detailed_route.odb`` with ``detailed_route.slow.spef``), one corner a
session at slow. Tree-stage arrivals use the placement estimate with the
platform's figures, as the tree stage does, global-route arrivals the
guides with the fitted figures of the flow's settings, and detailed-route
arrivals the extracted wires. On these sessions the ``clk_core`` registers
read 3.556 to 4.068 ns at the tree stage, 3.669 to 4.880 ns at global route
and 3.429 to 4.770 ns after detailed route.

The late registers are the 64 behind the fine-grain gate ``_64348_``
(net ``_32050_``), which clocks the ``u_projection.fifo[2]`` word. Their
gate and its first tree buffer sit just north of the basis macro (which
spans 1482 to 2267 um in x and 1036 to 1100 um in y), and the fanout
buffer of the latest 32 registers sits south of it. Two sg13g2_buf_4 nets
cross the macro. No vertical layer may pass over it, so the global router
took both nets east around the macro's end,
outside the core edge at x = 2300 um, and the detailed router followed
the guides. The lateness is therefore already in the global route (4.880 ns),
not made by the detailed router.

The table lists the path to the latest register (``fifo[2][4]``) at slow.
The delay of a level runs from its driver's input to the next driver's
input, and each pair of figures reads from the tree stage to the detailed
route. Metal2 and Metal4 are the vertical layers, and the macro's
obstructions cover Metal1 to Metal4. The on-estimate subtree is the gate of net ``_32054_`` on the
ungated branch, which clocks 68 delay registers at the data inputs of
history 0. It was chosen as the gate nearest in size (68 registers
against 64) and depth (19 levels against 18) among the gates whose routed
arrivals stay within 0.04 ns of the estimate (mean -0.039 ns).

======================================  ================  ======  ======  ===========  ===========  ==============
late subtree, net (loads)               driver            HPWL    routed  layers (um)  load slew    level delay
                                                          (um)    (um)                 (ns)         (ns)
======================================  ================  ======  ======  ===========  ===========  ==============
clknet_leaf_4_u_core.array_clock (7)    sg13g2_buf_4      347     1111    M2 46,       0.156 to     0.336 to 0.543
                                                                          M3 587,      0.449
                                                                          M4 154,
                                                                          M5 324
``_32050_``, gate output (1)            sg13g2_slgcp_1    52      51      M2, M3       0.050 to     0.196 to 0.325
                                                                                       0.115
four balance cells (1 each)             2 sg13g2_buf_1,   245     248     M2, M3       0.083 to     0.718 to 0.941
                                        2 dlygate4sd1_1   in all  in all               0.145
clknet_0__32050_ (2)                    sg13g2_buf_4      351     870     M2 43,       0.122 to     0.244 to 0.423
                                                                          M3 658,      0.295
                                                                          M4 155,
                                                                          M5 14
fanout_split_120 (8)                    sg13g2_buf_4      136     168     M2, M3       0.092 to     0.232 to 0.330
                                                                                       0.117
clknet_4_4__leaf__32050_ (4)            sg13g2_buf_2      163     187     M2, M3       0.153 to     0.244 to 0.270
                                                                                       0.168
======================================  ================  ======  ======  ===========  ===========  ==============

The arrival above the first of these nets moves by 2 ps, so the path gains
0.864 ns from 3.906 to 4.770 ns. The two long nets add 0.386 ns in their
own levels, because their wire at slow grows from 50 to 219 fF and from 51
to 160 fF. Their slow edges add another 0.450 ns in the weak cells below
them, namely 0.129 ns in the gate, 0.223 ns in the four balance cells and
0.098 ns in the fanout buffer. The leaves add 0.026 ns. Congestion did not
cause the detour. Along the two detoured nets the guides of all nets give
a mean of 5 to 7 nets a gcell on Metal2 and Metal3 (at most 16 and 15),
and the global route reports no overflow. The leaves of the late subtree
lie in busier gcells than those of the on-estimate subtree (8 to 10 nets a
gcell on Metal2 and Metal3 against 3 to 6), and they are routed within
1.46 times their HPWL. The other three FIFO words (``_32049_``, ``_32051_``,
``_32052_``) hang from the same detoured net and share the macro crossing,
and their registers come out 0.66 to 0.75 ns late. Of the 3,027 clock
nets, 12 with an HPWL over 50 um are routed at more than twice it.

======================================  ================  ======  ======  ===========  ==============
on-estimate subtree, net (loads)        driver            HPWL    routed  load slew    level delay
                                                          (um)    (um)    (ns)         (ns)
======================================  ================  ======  ======  ===========  ==============
clknet_3_2_0_clock_ungated16507 (4)     sg13g2_buf_8      1193    1235    0.292 to     0.382 to 0.387
                                                                          0.228
clknet_leaf_17_clock_ungated16507 (3)   sg13g2_buf_4      177     173     0.090 to     0.305 to 0.276
                                                                          0.088
``_32054_`` and balance buffer (1, 1)   sg13g2_slgcp_1,   19      16      0.070 to     0.303 to 0.306
                                        sg13g2_buf_1                      0.068
clknet_0__32054_ (8)                    sg13g2_buf_8      369     455     0.088 to     0.177 to 0.173
                                                                          0.084
clknet_3_0_0__32054_ (2)                sg13g2_buf_2      42      42      0.053 to     0.155 to 0.151
                                                                          0.051
clknet_4_1__leaf__32054_ (4)            sg13g2_buf_2      186     189     0.152 to     0.219 to 0.208
                                                                          0.143
======================================  ================  ======  ======  ===========  ==============

Its registers read 3.555 to 3.655 ns at the tree stage, 3.669 to 3.777 ns
at global route and 3.515 to 3.630 ns after detailed route. Every net of
this subtree is routed within 1.23 times its HPWL, none crosses a macro,
and its long net has a sg13g2_buf_8 driver.

The cause of the late subtree is its placement across the basis macro, not
its layers, a missing rule, a leaf driver or the ECO. The tree builder and
the balance see a straight wire through the macro, and the router must lay
it around the macro's end. The detour falls on sg13g2_buf_4 drivers with a
chain of single-strength balance cells and a clock gate below them, which
turn the slow edge into more delay. The ECO rounds moved the latest
register by 4 ps (above), and the four tree buffers sized up ahead of
global routing lie in the BIST tree.

A few lines of the traced data (driver input to output, latest load and
its slew, at each stage)::

    clknet_leaf_4_u_core.array_clock  L9  buf_4  hpwl 347  gr 1123 [2:43 3:598 4:158 5:324]  dr 1111 [2:46 3:587 4:154 5:324]  vias 30
      cts  50.3+32.4 fF 1.936->2.268 late 2.281 slew 0.156 | gr 228.8+32.4 fF 2.028->2.577 late 2.630 slew 0.432 | dr 219.4+32.4 fF 1.938->2.447 late 2.548 slew 0.449
    clknet_0__32050_                  L15 buf_4  hpwl 351  gr 878 [2:43 3:670 4:151 5:14]  dr 870 [2:43 3:658 4:155 5:14]  vias 15
      cts  50.8+11.8 fF 3.186->3.419 late 3.430 slew 0.122 | gr 173.8+11.8 fF 3.859->4.255 late 4.289 slew 0.310 | dr 159.6+11.8 fF 3.747->4.126 late 4.170 slew 0.295

The picture shows every routed clock net of ``detailed_route.odb`` of the
same build over the macros (Metal2 green, Metal3 orange, Metal4 purple,
Metal5 black), with the nets below ``clknet_leaf_4_u_core.array_clock``
(the gates and trees of the four FIFO words) and below ``_32054_`` in
red. It was drawn by ``make clock-image IMAGE_STAGE=detailed_route
IMAGE_NETS="clknet_leaf_4_u_core.array_clock _32054_"`` on a copy of that
database. The loop round the east end of the basis macro is the detour.

.. image:: register_spread_subtrees.png
   :width: 600
   :alt: routed clock nets of release 1.2 with the fifo subtrees in red, looping round the east end of the basis macro

Clock network after detailed route
----------------------------------

The same build gives these figures for the whole ``clk_core`` network
(3,027 nets). A leaf net drives register or macro clock pins, and a leaf
driver net drives the buffer of a leaf. The level delay change is the
detailed-route delay of a level less its tree-stage estimate, over the
nets of that level.

=============  =====  =========  ========  ========  ========  ========  =====  =============  ======================
level          nets   with rule  Metal2    Metal3    Metal4    Metal5    vias   routed over    level delay change
                                 (mm)      (mm)      (mm)      (mm)             HPWL, median   (ns), median, 99%,
                                                                                and 90%        largest
=============  =====  =========  ========  ========  ========  ========  =====  =============  ======================
trunk          5      5          1.103     0.177     0.017     0         31     1.07, 1.09     -0.028, -0.027, -0.011
branch         5      5          1.005     0.951     0.070     0         30     1.04, 1.04     -0.004, -0.004, 0.000
tree           1023   0          18.081    33.492    13.526    10.486    5343   1.00, 1.17     +0.007, +0.097, +0.265
leaf driver    403    0          23.497    31.644    6.778     3.234     4935   1.07, 1.35     +0.013, +0.110, +0.202
leaf           1591   0          70.995    92.153    12.597    7.939     19658  1.12, 1.35     +0.012, +0.051, +0.161
=============  =====  =========  ========  ========  ========  ========  =====  =============  ======================

Only the 10 nets of the trunk and the branch roots carry ``clock_trunk``.
Of 327.7 mm of clock wire, 114.7 mm (35.0%) lies on Metal2 and 213.1 mm
on Metal3 to Metal5. The trunk runs on Metal2 for 85% of its length. Over
all 7,190 registers the detailed-route arrival less the tree-stage
estimate reads -0.189 ns at the 1st percentile, +0.103 ns at the median,
+0.807 ns at the 99th and +0.877 ns at most. At global route the same
difference reads +0.107, +0.231, +0.948 and +0.983 ns, because the fitted
global-route figures carry 0.196 fF/um on Metal3 at slow against the
platform's 0.145 fF/um for clock wires.

The tree stage's hold repair inserted 827 sg13g2_dlygate4sd3_1 (797
single cells and 9 chains of two to four). It found 898 endpoints under
hold, and its worst endpoint stayed at -1.115 ns
(``u_core.u_event_tx.next_data[5]``, scan data pin) for about 890 of its
920 iterations while cells went in elsewhere. The chains end on 649 scan
data pins (SCD) and 234 data pins (D), the rest on macro and logic inputs.
The overlap stage takes 154 cells (126 on SCD), the projection array 94,
the enable map 75 and the classifier 49, and the macro wrappers and the
SPI slave most of the rest.

Not run
-------

A balance at global route on the routed estimate, and a clone of a
sg13g2_buf_8 fed from the level above in place of a buffer after it, were
not tried. The trace did not read the ECO databases, the fast corner or the
other mode. It judged congestion by counting the guides of every net in
the gcells of the traced nets, because the routing heatmap of
``gui::dump_heatmap`` reported no data (GUI-0072) on ``global_route.odb``
read alone. The guide lengths count each guide's long side less one gcell
(7.2 um), so they are estimates.

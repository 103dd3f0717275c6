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
register by 4 ps. The spread comes from the detailed route. Its latest
registers are the 32 of one projection FIFO word (``u_projection.fifo[2]``,
behind one fine-grain gate), at 4.74 to 4.77 ns on four leaves of a
four-level subtree, 0.84 ns after the latest register of the tree stage's
estimate. Where that subtree's wires went was not traced. Setup and hold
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

Not run
-------

A balance at global route on the routed estimate, and a clone of a
sg13g2_buf_8 fed from the level above in place of a buffer after it, were
not tried.

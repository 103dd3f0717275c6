Clock routing trials for revision B
===================================

Release 1.2 and 1.3 spread their ``clk_core`` register arrivals over
1.348 ns at slow on the finished database, against the specification's
0.5 ns. The register spread record traces it to two sg13g2_buf_4 clock
nets that crossed the basis macro: the global router took them round the
macro's east end at 2.5 and 3.2 times their half-perimeter, and the
balance, which worked on the placement estimate, never saw it. The
spread was already 1.132 ns on the global route's own estimate (4.749 ns
latest, against 4.770 ns once extracted), so the global route predicts
the routed tree and the tree stage did not.

The trials change the tree stage so that it judges the tree on a global
route of the placed design, with the global-route stage's layers,
adjustments and fitted wire figures. Each trial is judged at global route
first. Every trial ran on 8 flow threads from a clean build folder of
revision B's sources, the RTL of 892bd42, which the commits since leave
unchanged. Trial 2's flow is that of ee8e06b, and its power run took the
bench of ee8e06b. The figures are at slow, one corner a session, from ``make
clock-skew`` (``clk_core register`` row, 98% in parentheses), the
stage logs and ``make clock-power`` (typical, every gate open, an upper
bound that only compares trials).

Trials
------

Baseline
  The tree stage of main before the change (8c5e196).
Trial 1
  Sizes, balance rounds and trim read the tree stage's global route; the
  changed nets are routed again incrementally between steps. The first
  attempt stopped with EST-0104 at the first delay cell inserted on the
  live routed estimate, so the estimate is written out and read back over
  a placement estimate, as the global-route stage does. The second stopped
  with FLW-0020: on the routed estimate no tap of the ungated tree reached
  the event divider in time, so the tap is chosen on the placement
  estimate against that estimate's own target. The setup and hold repairs
  stayed on the placement estimate.
Trial 2
  Trial 1 with the tree stage's setup and hold repairs on the routed
  estimate too. On the placement estimate the tree that trial 1 balanced
  on routed wires read as skewed, and its repair inserted 1,066 hold cells.

One attempt of trial 1 also stopped on a syntax error in the routed
estimate's SPEF file. Two tree-stage sessions had been writing it at once,
because the trial's report targets rebuilt the failed stage beside the
next attempt. The later trials run the reports only after the stage has
passed.

================================  ===========  ===========  ===========  ===========
figure                            release 1.2  baseline     trial 1      trial 2
                                  databases
================================  ===========  ===========  ===========  ===========
tree stage, own estimate          0.371        0.335        0.356        0.356
hold cells, tree stage            827          779          1,066        728
hold cells, global route          \-           59 + 237     13 + 105     4 + 21
(func + shift)
global route, spread              1.132        0.805        0.507        0.504
                                  (1.012)      (0.711)      (0.433)      (0.431)
global route, latest register     4.749        4.225        3.915        3.912
setup at global route (estimate)  \-           -0.197       -0.091       -0.067
clock power, tree stage (mW)      \-           5.787        5.894        5.891
clock power, global route (mW)    \-           6.225        6.303        6.337
tree stage run time (s)           126          142          398          924
================================  ===========  ===========  ===========  ===========

The release 1.2 column is read on the databases of the release 1.3 build
of 721ba5d (its tree-stage figure from the stage log, its global route
by ``make clock-skew`` on a copy). Trial 2 met the plan at global route
with no overflow (14.58% of the tracks used), so it went on to a full
build.

Trial 2 to the finished database
--------------------------------

=============================  ==============  ==============  ==============  ==============
run                            global route    detailed route  after ECO       finished
                               (estimate)      (extracted)     round one
=============================  ==============  ==============  ==============  ==============
release 1.2 (ac0be87)          3.616 to 4.749  3.429 to 4.770  3.432 to 4.772  3.427 to 4.774
                               (1.132)         (1.341)         (1.341)         (1.348)
trial 2                        3.408 to 3.912  3.142 to 3.897  3.138 to 3.904  3.138 to 3.955
                               (0.504)         (0.755)         (0.766)         (0.817)
=============================  ==============  ==============  ==============  ==============

The latest register now comes out where the global route put it, but the
earliest moved. Against the global route's estimate, the extracted
arrivals of the registers are 0.109 ns earlier at the median and 0.304 ns
to 0.018 ns earlier in all, and whole subtrees move together: the front
end's registers (``u_biquad.entry_word``, the filter macro's input
registers) came out 0.30 ns early. The fitted wire figures of the
global-route estimate come from the signal nets, and these clock wires
read less capacitance once extracted. The first ECO round sized up 13 tree
buffers and added 3 clock buffers for 56 slow clock pins, and the second
added 14 buffers for 11 pins and made the latest register 0.051 ns later,
over the specification's 0.05 ns a round. The 98% spread is 0.639 ns.

The flow's own figures on the finished database, func mode, one corner a
session, are setup +0.257 ns at slow, and hold +0.173 ns at slow and
+0.046 ns at fast. The worst hold path at fast runs from
``u_projection.fifo[0][0]`` to ``fifo[1][0]``, between two FIFO words
behind gates of their own. The ECO rounds repair hold at the event
registers only, so a skew that extraction opens between two gates' leaves
is left to the margin of the global-route stage's repair.

Against the aims of release 2.0
-------------------------------

=================================================  ==============  ==============  ==============
item                                               release 1.3     trial 2         aim for 2.0
=================================================  ==============  ==============  ==============
``clk_core`` register spread at slow, finished     1.348 ns        0.817 ns        at most 0.5 ns
hold cells inserted by the tree stage              827             728             fewer than 623
setup at slow, func (flow's figure)                +0.229 ns       +0.257 ns       at least +0.15
hold at fast, func (flow's figure)                 +0.076 ns       +0.046 ns       at least +0.05
standard-cell power at full load                   15.494 mW       15.344 mW       at most 15.105
idle, share of full load                           14.1%           13.5%           at most 13.4%
``quarter_contiguous``, ``quarter_interleaved``    34.1%, 41.3%    33.6%, 41.0%    at most 34.1%,
                                                                                   41.3%
=================================================  ==============  ==============  ==============

The power figures are ``make power NETLIST_STAGE=finish`` on the trial's
finished database (typical corner, extracted wires, seed 1), with the
clock group at 4.887 mW against release 1.3's 4.995 mW. The trial meets
the quarter-load aims and misses the spread, the hold-cell, full-load and
idle aims, and its hold at fast reads under the aim in the flow's own
report. Sign-off was not run on it.

::

    power from netlist simulation, finish database at commit ee8e06b, typical corner, parasitics extracted
    run                     total    clock      seq     comb    macro      pad    cells  of full    bar  annotated
    workload               22.217    4.887    7.780    2.678    2.358    4.515   15.344   100.0%      -     99.98%
    idle                    5.658    1.799    0.242    0.026    0.008    3.583    2.067    13.5%    15%     99.98%
    quarter_contiguous      9.047    2.505    2.033    0.625    0.140    3.744    5.163    33.6%    45%     99.98%
    quarter_interleaved    10.343    2.923    2.587    0.778    0.197    3.859    6.288    41.0%    45%     99.98%

Cause and next step
-------------------

The route-aware tree removed release 1.2's late subtree and cut the
spread at global route from 0.805 to 0.504 ns, and the total of hold cells
from 1,075 to 753. What is left comes from the difference between the
global route's estimate and the extracted wires, which is not uniform, and
from the last ECO round's clock-pin buffers. A balance round on the
extracted wires at the level of branches and gates (delay ahead of the
front end's root gate, for instance) in the first ECO round, and wire
figures for clock nets fitted on clock wires alone, would address the
first. A bound in both directions on each ECO round's clock changes
(finding CK-8 of the design review) would address the second. Neither was
tried.

The tree stage's hold cells sit mostly on scan-data pins (649 of 827 on
release 1.2's databases), between chain neighbours on different leaves.
Stitching the chains again by leaf after the tree was not tried.

Not run
-------

Sign-off, the hand-off views and the own checks were not run on trial 2;
the figures above are the flow's and the own scripts'. The shift mode was
judged only at global route (hold repair) and not on the finished
database. Clock nets on Metal4 and Metal5 only, a non-default rule on the
tree levels and routing the clock nets ahead of the signals were not
tried, since the trace showed neither the layers nor the congestion as
the cause.

The picture shows trial 2's routed clock nets after detailed route
(Metal2 green, Metal3 orange, Metal4 purple, Metal5 black, macros blue),
drawn by ``make clock-image IMAGE_STAGE=detailed_route``. One net still
goes round the east end of the basis macro, now with a larger driver.

.. image:: clock_routing.png
   :width: 600
   :alt: routed clock nets of trial 2 over the macros of the floorplan

Builds for release 2.0
----------------------

Three full builds followed, each on 8 flow threads from an empty build
folder. The build of 022927b is main with trial 2's flow and reproduced
trial 2's figures exactly. The trial build of 636d26e adds the clock plan
of release 2.0: clock-net wire factors in the routed estimates, bands that
keep clock nets off the macro rows, the event tap on the routed estimate,
test clock taps, the chains stitched again by leaf, the first ECO round's
balance on extracted wires, the two-sided ECO bound and hold repair after
each ECO route in both modes, and the held core outline. The trial build
of b8bdec4 takes taps only from nets driven by a sg13g2_buf_4 or larger,
narrows the ECO balance to a window of 0.45 ns and stops at global route
over 0.5 ns. The figures come from ``make clock-stages`` (slow corner,
``clk_core`` registers, clock power at typical with every gate open, the
stages' one-corner-a-session slack from detailed route on) and the stage
logs.

Causes found on the way
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the build of 022927b failed ``clocks`` on the port skew of
shift mode, 1.316 ns against at most 1.2 ns. Its digitizer registers took
``clk_core`` through the mux's test input, which sat on a leaf of the
ungated tree, and through the digitizer tree below the mux, 2.245 ns in
all. The test clock taps fix it. The same run failed ``goals`` on the die
area: revision B's netlist had grown the core, which the floorplan sized
from the synthesized area, to a die of 2,642 um. The floorplan now holds
the outline of the RTL freeze (2,638 um).

On the trial build of 636d26e the SPI mux's test tap hung on a net inside
a chain of balance delay cells. The 22 registers below that chain became
the latest of the design (3.986 ns at global route, 4.091 ns extracted,
against 3.753 ns after the tree stage's trim), and the first ECO round's
balance, with a window of 0.4 ns, spent 659 delay cells (467 at leaves)
to narrow the spread from 0.716 to 0.675 ns. Its clock group drew
5.083 mW at full load against 4.887 mW in trial 2.

::

    u_core.u_queue.late$_DFF_PN0_/CLK 4.091 ns <- clkbuf_2_2__f_clock_band16559_regs (buf_4)
      <- clkbuf_0_clock_band16559_regs (buf_8) <- clkbuf_regs_11_ (buf_2) <- clock_balance_delay_37117060 (dlygate4sd1)
      <- clock_balance_delay_1016699 (dlygate4sd3) <- clock_balance_delay_1116700 (dlygate4sd3)
      <- clock_balance_delay_1216701 (buf_1) <- clkbuf_band16560 (buf_8)

Per stage
~~~~~~~~~

=========================  =============  =============  ============  =========  ===========
stage                      registers, ns  spread (98%)   hold cells    setup      hold fast
                                                         (scan only)   (func)     func / shift
=========================  =============  =============  ============  =========  ===========
022927b tree stage         3.247 - 3.891  0.644 (0.547)  728 (418)     +0.058     +0.097 / -
022927b global route       3.408 - 3.912  0.504 (0.431)  1,237 (762)   -0.067     +0.098 / +0.100
022927b detailed route     3.142 - 3.897  0.755 (0.628)  1,237 (762)   +0.171     +0.009 / -
022927b ECO round one      3.138 - 3.904  0.766 (0.636)  1,542 (949)   +0.257     +0.111 / -
022927b finished           3.138 - 3.955  0.817 (0.639)  1,571 (964)   +0.257     +0.046 / +0.046
636d26e tree stage         3.365 - 3.998  0.633 (0.387)  341 (107)     +0.108     +0.100 / -
636d26e global route       3.416 - 3.986  0.570 (0.315)  531 (168)     +0.102     +0.090 / +0.101
636d26e detailed route     3.374 - 4.091  0.716 (0.550)  531 (168)     -0.134     +0.049 / -
636d26e ECO round one      3.420 - 4.095  0.675 (0.364)  784 (254)     +0.259     +0.102 / +0.102
636d26e finished           3.421 - 4.096  0.675 (0.366)  830 (284)     +0.259     +0.110 / +0.110
b8bdec4 tree stage         3.365 - 3.820  0.455 (0.391)  311 (106)     +0.108     +0.098 / -
b8bdec4 global route       3.417 - 3.772  0.356 (0.312)  495 (167)     +0.095     +0.079 / +0.100
b8bdec4 detailed route     3.345 - 3.950  0.605 (0.487)  495 (167)     -0.048     +0.046 / -
b8bdec4 ECO round one      3.415 - 3.986  0.571 (0.393)  650 (235)     +0.363     +0.108 / +0.108
b8bdec4 finished           3.415 - 3.985  0.571 (0.393)  664 (243)     +0.363     +0.113 / +0.113
=========================  =============  =============  ============  =========  ===========

The tree stage's figures are on the placement estimate and its hold cells
are those that its own repair inserted. Hold cells are counted on each
database, so a later stage's count holds the earlier ones. The build of
022927b reports no shift-mode slack on routed stages, since its flow did
not yet time that mode there. Its tree stage took 1,360 s; that of
b8bdec4 took 641 s, because cells inserted away from the rows are now
legalized before each incremental route.

The global route of b8bdec4 met the gate with 0.455 ns and no overflow.
The extracted wires then spread the registers to 0.605 ns, less than
before the clock-net factors (0.504 to 0.755 ns on 022927b), and the
balance of the first ECO round brought the spread to 0.570 ns with 179
delay cells. Its earliest registers sit on leaves that also hold
registers near the latest one, which the balance cannot lift without
making the latest later. The second round moved neither extreme by more
than 1 ps. The clock nets cross the macro rows only through the centre
channel and the gaps of each row, as the picture of its detailed route
shows (``make clock-image IMAGE_STAGE=detailed_route``).

.. image:: clock_routing_2_0.png
   :width: 600
   :alt: routed clock nets of the trial build of b8bdec4 over the macros

Power
~~~~~

``make power NETLIST_STAGE=finish`` on each finished database (typical
corner, extracted wires, seed 1), with trial 2's figures for the build of
022927b, whose flow was the same:

======================  ==============  ==============  ==============
cells, mW (of full)     022927b         636d26e         b8bdec4
======================  ==============  ==============  ==============
workload                15.344          15.483          15.218
idle                    2.067 (13.5%)   1.930 (12.5%)   1.936 (12.7%)
quarter_contiguous      5.163 (33.6%)   5.080 (32.8%)   5.028 (33.0%)
quarter_interleaved     6.288 (41.0%)   6.240 (40.3%)   6.157 (40.5%)
clock group, workload   4.887           5.083           4.832
======================  ==============  ==============  ==============

The clock group of b8bdec4 is the lowest of the three: the bands shorten
the clock wires and the restitch halves the tree stage's hold cells, and
its ECO balance took 179 delay cells against 659.

Against the aims
~~~~~~~~~~~~~~~~

=================================================  =============  =============  ==============
item                                               best build     figure         aim for 2.0
=================================================  =============  =============  ==============
``clk_core`` register spread at slow, finished     b8bdec4        0.571 ns       at most 0.5 ns
hold cells inserted by the tree stage              b8bdec4        311            fewer than 623
setup at slow, func (flow's figure)                b8bdec4        +0.363 ns      at least +0.15
hold at fast and slow, both modes (flow's figure)  b8bdec4        +0.113 ns      at least +0.05
standard-cell power at full load                   b8bdec4        15.218 mW      at most 15.105
idle, quarter contiguous, quarter interleaved      636d26e        12.5%, 32.8%,  at most 13.4%,
                                                                  40.3%          34.1%, 41.3%
=================================================  =============  =============  ==============

The spread aim is missed on trial 2 and both trial builds (0.817, 0.675
and 0.571 ns), and the full-load aim on the same three (15.344, 15.483
and 15.218 mW). What limits the spread is named above. The full load is
0.113 mW over its aim, about the clock group's gain from trial 2 to
b8bdec4 again.

Not run
~~~~~~~

Sign-off ran on the finished databases of the two first builds
(``signoff run signoff/dursley.toml``, 4 threads, signoff 1.6d). The build
of 022927b read SIGNOFF FAIL with 27 checks passed: ``clocks`` on the
shift-mode port skew, ``goals`` on the die area and ``record``, with
``routing`` open on its ``tool:`` row. The trial build of 636d26e read
SIGNOFF FAIL with 29 checks passed and ``record`` alone failed, on
figures that differ from release 1.3's (wire length 3.523 m against
3.606 m, 4,444 excepted endpoints against 4,552, and a bench figure that
the record does not hold yet); ``routing`` is open on its ``tool:`` row.
Its setup was +0.259 ns at slow (func) and +4.941 ns (shift), hold
+0.110 ns at fast in both modes and +0.244 ns at slow, clock pins at most
104.8 ps at typical and port registers within 0.450 ns of their mean.
Sign-off of the trial build of b8bdec4 (6 threads) had passed 26 checks,
among them clocks 16 of 16, slack 39 of 39, electrical, lvs, gatesim,
rtl and mutants, with routing open on its ``tool:`` row, when the session
that ran it ended. A full run on the same build then renewed the record
for release 2.0 (``signoff run --record``, 8 threads) and read SIGNOFF
OPEN with 29 checks passed and ``routing`` open on its ``tool:`` row
alone, drc, goals and faults among the passed. On that build the scan shift through all eight chains of the
final netlist passed, and its copy with one link cut failed as it must.
The other own checks of ``make signoff`` were not run on the first two
builds. Release 2.0 was built from b8bdec4's inputs, and its record gives
its own checks.
The clock-net wire factors were not fitted again on a build
with bands before these builds (CR-9). On the trial build of b8bdec4's
inputs they fit at trunk 0.773, upper 0.942 and leaf 0.960, within 0.01 of
those in use (release 2.0 record). The test taps run in every cycle and were not gated
with ``test_mode`` (CR-5).

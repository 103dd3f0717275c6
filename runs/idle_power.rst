Idle power of the clock tree
============================

The clock tree stage was run on the placement of commit c78d3ee (the new
band shares) with ``flow/cts.tcl`` as committed at 46b948e and with the
changes below, on 4 threads. Each tree database was written out as a
netlist and run in the top-level testbench with the stimulus of d68f3dc
(``make power NETLIST_STAGE=cts``, seed 1, every run BENCH PASS). Power is
at the typical corner with placement parasitics, so the figures are for
comparison only. Skew is from ``scripts/clock_skew.tcl``, one corner a
session.

Measurement
-----------

``scripts/power.tcl`` estimates the wires of an unrouted database before it
propagates the clocks, and the estimator gives an ideal clock net no wire.
On the tree database every clock net came out bare::

    Net clknet_1_0_1_clock_ungated16507_regs
     Pin capacitance: 0.0035-0.0039
     Wire capacitance: 0.0000

``make power`` therefore read idle as 14.7% of full load on the committed
tree. With the clocks propagated first (a copy of the script with that
order, run on the same activity files) the same tree reads 18.3%, close to
the 18.0% of the clean run's extracted final netlist. Every figure below
takes the clock wires. The script itself is not changed here. The
committed tree's database had its three trunk nets renamed before the
netlist was written, because 46b948e named a net and its buffer alike
(``clock_trunk16505``) and Verilator stopped on the netlist (``Instance has
the same name as variable``). The stage names them apart since.

==================================  ===========  ===========
``make power``, committed tree      as scripted  clock wires
==================================  ===========  ===========
``workload`` (mW)                   15.019       16.984
``idle`` (mW)                       2.202        3.105
idle, share of full load            14.7%        18.3%
``quarter_contiguous``              34.2%        36.8%
``quarter_interleaved``             40.9%        43.5%
==================================  ===========  ===========

Where idle power goes
---------------------

``scripts/power_groups.tcl`` was run on the idle activity with placement
parasitics in place of the SPEF, clocks propagated first. At idle every
root gate is closed, and
what switches is the trunk, the ungated branch and what hangs on it.

================================================  =====  ==============  ==============
group (idle)                                      cells  committed (mW)  this tree (mW)
================================================  =====  ==============  ==============
trunk, ungated root and ungated trees (buffers)   191    1.965           1.702
balance cells on the ungated branch               17     0.087           0.102
fine-grain gates on the ungated branch            114    0.199           0.197
registers (134 clock pins without a gate: 0.666)         0.742           0.742
gated subtrees, root gate pins, event clock       1,657  0.086           0.087
================================================  =====  ==============  ==============

The tree builder splits the ungated net into a tree for its 131 registers
and a tree for its 127 other sinks (114 gates, ten ``A_CLK`` pins and the
three clock muxes), both over the whole die. The second took the builder's
default for such sinks::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
    [INFO CTS-0100]  Leaf buffers 32
    [INFO CTS-0102]  Path depth 10 - 10

So 127 sinks hung on 32 leaves of about four, each leaf net up to 500 um,
below an H-tree of 36 more buffers with one every 100 um. The register
tree found no cluster of eight within 60 um among registers spread over
1,000 by 1,400 um, and has 80 buffers for 131 registers.

Change
------

- Gates and macro clock pins are clustered by eight within 300 um. The
  builder then reports 27 clusters, 22 leaf buffers and a path depth of 7
  to 8, and the gate tree has 43 buffers in place of 68. A second builder
  call with these settings for the ungated net alone stopped on
  ``CTS-0065`` (delay tables out of range), so the setting applies to
  every tree.
- An sg13g2_buf_4 of the ungated tree that drives at most two buffers
  within 120 um is an sg13g2_buf_2 (22 buffers). Leaf buffers keep their
  size.

The runs took ``flow/cts.tcl`` of 46b948e with these changes, so they placed
four event hold cells where the stage now places five.

Trials not kept
---------------

Gates on the ungated branch with 4 ns of enable slack before the tree (78
of 114) were placed beside the ungated root, so that their gated subtrees
would carry the distance. The builder moved them back to their sinks
(``_64412_`` from (1309, 1270) to (910, 1194) um) unless they were FIRM.
Held in place, their subtrees set a target 1 ns later (5.368 ns against
4.381 ns), the ungated branch took 62 balance cells at idle against 40,
and gate enables failed setup after repair (-0.370 ns at
``u_core.u_supervisor_gate.u_cell``). Buffers within 200 um made
sg13g2_buf_2 (58 of them) saved 0.05 mW more of the clock network but
spread the registers by 0.830 ns at slow against 0.538 ns. The project's
``buffer_slow_clock_pins`` run ahead of the balance put 19 buffers on 72
register clock pins (54 to 4 pins over 150 ps at typical) but raised idle
to 3.015 mW (17.8%), since 49 more balance cells then ran on the ungated
branch, and it does not reach gate clock pins.

Results
-------

=======================================  =================  =================
figure (tree stage, c78d3ee placement)   committed tree     this tree
=======================================  =================  =================
``workload``, standard cells (mW)        16.984             16.701
``idle`` (mW, share of full load)        3.105 (18.3%)      2.857 (17.1%)
``quarter_contiguous``                   6.256 (36.8%)      6.001 (35.9%)
``quarter_interleaved``                  7.395 (43.5%)      7.127 (42.7%)
``clk_core`` registers at slow (ns)      4.134 to 4.986,    4.085 to 4.625,
(min to max, spread; 98% spread)         0.852 (0.520)      0.540 (0.324)
``clk_core`` registers at fast (ns)      1.852 to 2.174,    1.834 to 2.053,
                                         0.322 (0.220)      0.219 (0.171)
setup WNS at slow (ns)                   -0.018             +0.089
hold WNS at fast / slow (ns)             +0.040 / +0.054    +0.045 / +0.061
balance cells                            841                713
gate and macro clock pins over 150 ps    9 (0.293 ns)       10 (0.418 ns)
at typical (worst)
register clock pins over 150 ps          54                 54
stage runtime on 4 threads               231 s              243 s
=======================================  =================  =================

The wider clusters leave some gate clock pins on long upper nets, so
the worst gate clock pin at typical went from 0.293 ns to 0.418 ns
(``_64456_/CLK``). The skew script's own hold figure is -0.209 ns at slow and -0.053 ns at
fast on the committed tree and -0.227 and -0.058 ns on this one. No clock
net is over the fanout limit of 8 on either, and the stage's electrical
report lists the same 43 items.

What the tree cannot reach
--------------------------

Idle is 17.1% against 15%, which at this full load needs about 0.36 mW
less. The 131 registers without a gate take 0.666 mW at their clock pins,
and the tree that reaches them runs 80 buffers. Most of them need not run
at idle: the macro enables (``*_men``, ``*_ren``, ``*_wen``), the macros'
``read_done`` flags, the queue and arbiter state (``head_state``,
``return_bank``, ``site_count``), pipeline valids (``slot_valid``,
``history_valid``) and event counter pulses. Behind a gate that opens with
the access or the change, as a fine-grain gate on that unit's load
condition or the front-end or array root gate, they would stop at idle.
About 15 must keep running: the synchronizers of ``adc_rx``, ``spi_slave``
and ``event_tx``, the reset stages and the event clock divider. Gating the
rest would remove about 0.55 mW of clock pins and most of the register tree
(about 0.7 mW of its 0.79 mW), which would bring idle near 11%. That is an
RTL change and is not made here.

Not run or not met
------------------

Idle is over the limit at 17.1%. Ten gate and macro clock pins are over
150 ps at typical against nine before, and the routing stage's clock-pin
buffers take only register pins. Routing, extraction and sign-off were not
run on this tree, so the skew after routing and the extracted power are not
known. ``scripts/power.tcl`` still omits clock wires on an unrouted
database. The quarter runs and the workload use seed 1 only.

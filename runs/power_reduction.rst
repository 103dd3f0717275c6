Power reduction
===============

The power estimate of the clock-tree netlist (commit 5bb90ec's tree, W = 1)
missed both limits: idle 22.8% and quarter load 71.1% of full load. This
record breaks that run down, and compares clock-tree settings and RTL
changes, each by ``make power`` on its own netlist (typical corner,
placement parasitics, seed 1, every run BENCH PASS). Figures are standard
cells only, in mW, and are estimates until the routed netlist is extracted.

Where the power went
--------------------

=====================================================  ========  =======  =====
group                                                  workload  quarter  idle
=====================================================  ========  =======  =====
array clock buffers below fine-grain gates (1,088)     4.913     3.320    0.001
overlap window flops (1,024 behind one gate)           3.826     2.680    0.003
ungated clock trunk (143 ``sg13g2_buf_16``)            3.322     3.322    3.322
combinational                                          2.734     1.629    0.103
projection flops                                       1.425     0.983    0.001
flops with no clock gate (263)                         1.29      1.29     1.33
biquad flops                                           0.922     0.332    0
=====================================================  ========  =======  =====

At idle every root gate is closed. The ungated trunk and the 263 flops with
no gate keep running: the six 16-bit event counters, written as
``count <= count + pulse``, which gives synthesis no enable, the queue and
FIFO occupancy counters in the same form, synchronizers, and single
control flops. At quarter load the front-end gate was open in every cycle,
because each slot reloaded its enable whether its channel was enabled or
not.

Variants
--------

=============================================  =========  =====  ==============  ==========  ===========
variant                                        workload   idle   quarter         skew at     setup /
                                                                 (contiguous)    slow (ns)   hold (ns)
=============================================  =========  =====  ==============  ==========  ===========
tree of ``sg13g2_buf_16`` (as committed)       23.181     22.8%  71.1%           1.809       +0.134 /
                                                                                             +0.041
``sg13g2_buf_8`` root, ``sg13g2_buf_4`` tree   16.143     18.5%  69.1%           2.787       -0.023 /
                                                                                             +0.049
same tree, counters, occupancies and front-    15.588     14.0%  64.8%           2.628       +0.102 /
end slots gated                                                                              +0.028
same, and the overlap window as a ring         12.100     17.7%  63.1%           2.675       -0.173 /
                                                                                             +0.045
=============================================  =========  =====  ==============  ==========  ===========

Setup and hold are the tree stage's, on placement parasitics. A tree that
also allowed ``sg13g2_buf_2`` skipped the pad net and the ungated net
(``CTS-0105 ... already has clock buffer``), because the split buffer at
the pad is that cell, so that variant was dropped.

The ring for the overlap window saves 3.5 mW more at full load, but idle is
a share of full load, so it raised idle to 17.7% and was not taken. The
third row was taken: the small-buffer tree in ``flow/cts.tcl`` and the
gated counters, occupancies and front-end slots in commit 7e53f91. Without
the four trailing slots of the front-end change, ``quarter_contiguous``,
``quarter_interleaved`` and ``gaps`` fail, so the bench covers that hazard.

Quarter load
------------

At W = 1 the burst fires channels 0 to 119 only. ``quarter_contiguous``
enables channels 0 to 95, which carry 80% of the firing channels and 173 of
the 256 events, and array power follows the events. That run stays between
62.9% and 71.1% in every variant. ``quarter_interleaved`` enables every
fourth channel, fires 30 of the 120 and gives 42.0% on the committed tree
and 35.5% with the third row. The limit is held on ``quarter_contiguous``,
which misses it, and ``make power`` reports both.

Not run
-------

Routed parasitics, glitch power and other seeds; the fast-corner skew of
every variant but the second.

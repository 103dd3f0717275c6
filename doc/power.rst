Dursley-SPS power note
======================

The core clock reaches the logic through four root-level clock gates and
193 fine-grain gates (``sg13g2_slgcp_1``). Synthesis added 167 of the
fine-grain gates per register enable. The RTL places the other 26: one on
the output registers and one on the read flag of each macro, and one on the
control registers of each of six units on the ungated branch. The
front-end gate closes once no sample is pending and the last history write
is done, and through runs of disabled channels. The array gate closes while
no complete window is queued and no record is in flight, the supervisor
gate between its visits, and the BIST gate outside test. The trunk from the
``clk_core`` pad to these gates, the ungated branch with its balance cells,
the 130 fine-grain gates hung on it and the 30 ``clk_core`` registers
without a gate keep running whatever the load. Each macro's ``A_MEN`` is
high only in a cycle that reads or writes it.

The limits apply to the standard cells alone (total less macros and pads):
idle at most 15% and quarter load at most 45% of full load, on both quarter
runs. Static drop must stay within 2% per rail at 1.25 times full load, fed
from the six VDD and six VSS core pads.

Every figure in this note comes from the build of release 1.3, one
uninterrupted ``make signoff`` of commit 721ba5d from a clean checkout on
8 flow threads (``WINDOW_POSITIONS`` = 1), and from the commands named
below on its finished database. Release 1.1 figures, against which the
releases are compared, and release 1.2 figures are marked as such. Release
1.3 is release 1.2's finished database with a change in metal alone, as
the specification's Metal-only revision section describes. It takes 33
spare cells into the logic of the loss counters (``DROP_GAP``,
``DROP_LATE``, ``DROP_FULL`` and ``EVENT_DROPS``), which now hold at
0xFFFF, and ``METAL_REVISION`` reads 1. No cell is added, moved or resized.
Release 1.2 is the chip of release 1.1 with a pool of 143 spare-cell
clusters and the revision field, built again from synthesis, and its clock
tree follows the specification's Clock tree section as in release 1.1. In
the testbench stimulus the sustained burst of the ``workload`` run fires
every one of the 384 channels.

Method
------

==================  ==========================================================================
item                setting
==================  ==========================================================================
netlist             final netlist written from ``build/eco/flow/finish.odb`` (the ``power``
                    step of ``make signoff``, ``make power NETLIST_STAGE=finish`` on the
                    build in ``build/eco``)
simulation          Verilator, zero delay, seed 1, the testbench of release 1.3, the kit's
                    cell functions from Liberty, the kit's behavioural macro models
activity            SAIF over each run's window (below), read with scope
                    ``netlist_tb/bench/dut``; 171,677 pins annotated, 32 bond-pad pins not
                    (99.98%)
corner              typical, 1.20 V, 25 C (``sg13g2_stdcell_typ_1p20V_25C``)
wires               extracted from the routed database, no corner scaling
constraints         functional mode, clocks propagated
==================  ==========================================================================

=========================  ==========================================  ====================  ======
run                        stimulus                                    window (us)           events
=========================  ==========================================  ====================  ======
``workload``               sustained burst over all 384 channels, all  621.0 to 1,421.1      440
                           channels enabled
``idle``                   digitizer stopped                           606.1 to 646.1        1
``quarter_contiguous``     same burst, channels 0 to 95 enabled        621.0 to 1,421.1      80
``quarter_interleaved``    same burst, every fourth channel enabled    646.5 to 1,446.6      120
=========================  ==========================================  ====================  ======

The one event of the idle run is a lone spike that must still be sorted
with the gates closed.

Workloads
---------

Figures in mW. Macro figures, and the totals that include them, are
estimates, because they rest on the macros' abstract Liberty power tables
and their behavioural models.

=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======
run                        total   clock  registers  combinational  macros            pads   standard cells   of full  limit
                                                                    (estimate)
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======
``workload``               22.366  4.995  7.795      2.705          2.358             4.514  15.494           100%     \-
``idle``                   5.768   1.911  0.242      0.025          0.008             3.582  2.178            14.1%    15%
``quarter_contiguous``     9.163   2.616  2.036      0.628          0.140             3.744  5.279            34.1%    45%
``quarter_interleaved``    10.447  3.025  2.590      0.777          0.197             3.858  6.392            41.3%    45%
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======

The groups are the timer's (``report_power``), exactly as ``make power``
prints them. The table is the one that the ``power`` step of the
``make signoff`` printed, with ``POWER PASS``.

Idle meets its limit by 0.9 points (0.15 mW). The limit is held on both
quarter runs, by 10.9 points on ``quarter_contiguous`` and by 3.7 points
(0.58 mW) on ``quarter_interleaved``. The interleaved map is the harder
case. It carries 120 of the 440 events against 80 for channels 0 to 95, and
its front-end gate stays open as at full load, because every fourth channel
leaves runs of only three disabled channels and the gate closes only from
the fifth slot after an enabled one.

Against release 1.1 (15.105 mW of standard cells at full load, 13.4%,
33.7% and 40.9%), full load is 0.389 mW higher and idle 0.147 mW higher.
The clock network draws 0.279 mW more at full load and 0.145 mW more at
idle, and the combinational cells 0.105 mW more at full load (2.705
against 2.600 mW). Registers, macros and pads are within 0.01 mW of
release 1.1 in every run. Release 1.2 read 15.493 mW at full load, 14.1%
at idle and 34.1% and 41.3% on the quarter runs, so release 1.3 is within
0.001 mW of it and has the same ratios.

The aim of at most 15.26 mW of standard cells at full load, set for
release 1.2, is missed by release 1.3 too (15.494 mW), because the metal
change leaves the clock tree as it is. The cause of the miss, most of it
in the clock network, is given in the release 1.2 record, section Power.

Sign-off's own power check in the run of release 1.3 read 22.40 mW in
all on the same database and window (4.99 clock, 7.83 sequential, 2.70
combinational, 2.36 macros, 4.51 pads), from its own simulation of the
final netlist, against 22.01 mW in release 1.1.

Split by group
--------------

The tables in this section and under Macros come from ``make
power-groups`` on the finished database of release 1.3 and the SAIF files
of the ``power`` step above. The clock network is traced from the clock
pads through buffers, clock balancing delay cells, gates and the three
clock muxes. It comes within 0.003 mW of the timer's clock group in every
run. Registers are every flip-flop and latch, combinational cells are the
rest.

Clock network by root gate, in mW ("below fine gates" counts the
fine-grain gates and the buffers under them):

===============================  =====  ========  =====  ==========  ===========
branch                           cells  workload  idle   quarter     quarter
                                                         contiguous  interleaved
===============================  =====  ========  =====  ==========  ===========
trunk, ungated                   126    1.633     1.633  1.633       1.633
trunk, below fine gates          1,460  0.719     0.254  0.431       0.500
front end                        15     0.176     0.002  0.047       0.176
front end, below fine gates      196    0.332     0.000  0.084       0.104
array, overlap and classifier    44     0.467     0.002  0.089       0.132
array, below fine gates          953    1.643     0.000  0.308       0.455
supervisor                       13     0.002     0.002  0.002       0.002
supervisor, below fine gates     121    0.000     0.000  0.000       0.000
BIST                             53     0.002     0.002  0.002       0.002
BIST, below fine gates           21     0.000     0.000  0.000       0.000
event clock (mux and buffers)    4      0.014     0.014  0.014       0.014
digitizer clock                  5      0.004     0.000  0.004       0.004
SPI clock                        36     0.000     0.000  0.000       0.000
===============================  =====  ========  =====  ==========  ===========

The ungated trunk and branch (104 buffers and 22 balancing delay cells)
draw 1.633 mW in every run, which is 10.5% of full load by itself. In
release 1.1 they were 121 cells drawing 1.487 mW. Together with the
trunk's fine-grain gates and the buffers below them (0.254 mW at idle,
0.225 mW of it in the 130 gates themselves) and the 0.242 mW of registers
that run at idle, that makes 2.13 mW of the 2.178 mW idle total, against
the 2.324 mW that 15% of this full load allows. The event divider's tap
chain hangs on the ungated tree and is counted there.

Clock network by role and cell at full load and at idle, in mW, against
release 1.1 (``make power-groups`` on the release 1.1 build of 7a1ab48):

=====================================  =====  ========  =====  =====  ========  =====
cells                                  1.1    1.1       1.1    1.3    1.3       1.3
                                       count  workload  idle   count  workload  idle
=====================================  =====  ========  =====  =====  ========  =====
tree buffers, sg13g2_buf_2             1,599  1.805     0.168  1,595  1.754     0.139
tree buffers, sg13g2_buf_4             309    1.000     0.413  326    1.183     0.471
tree buffers, sg13g2_buf_8             92     0.775     0.531  79     0.681     0.474
tree buffers, sg13g2_buf_16            0      \-        \-     11     0.179     0.118
balance delay cells and buffers        711    0.431     0.242  742    0.428     0.235
clock gates                            197    0.394     0.232  197    0.392     0.232
clock-pin buffers from repair          20     0.037     0.037  21     0.049     0.048
trunk and branch roots                 9      0.163     0.122  9      0.160     0.123
event tap and pad buffers              2      0.012     0.012  5      0.064     0.064
root splitters, clock muxes, the rest  58     0.097     0.006  62     0.103     0.006
all                                    2,997  4.714     1.763  3,047  4.992     1.908
=====================================  =====  ========  =====  =====  ========  =====

The clock network draws 0.278 mW more than in release 1.1 at full load and
0.145 mW more at idle. The tree is built as the specification's Clock tree
section describes, with buffers up to 250 um apart and 20 levels from the
pad, and every tree buffer sized by the load that it drives (sg13g2_buf_2
up to 45 fF, sg13g2_buf_4 up to 90 fF and sg13g2_buf_8 above). 1,595 of
the 2,011 tree buffers are sg13g2_buf_2. The tree buffers draw 3.80 mW
against 3.58 mW. The sg13g2_buf_4 buffers are 17 more and draw 0.183 mW
more, and the 11 that later repair sized up to sg13g2_buf_16, which
release 1.1 did not have, draw 0.179 mW. The sg13g2_buf_2 and
sg13g2_buf_8 buffers draw 0.145 mW less. The event divider takes its
clock from the net of the ungated tree that needs the fewest repeaters,
through a chain of a sg13g2_buf_4 and three sg13g2_buf_8, and
the event clock mux drives the ``evt_clk`` pad through a sg13g2_buf_8
beside it. These five cells draw 0.064 mW in every run, against 0.012 mW
for the two of release 1.1. Release 1.2's record gives the same counts
and, at full load, figures within 0.002 mW a row (4.991 mW in all).

At idle the tree buffers draw 1.202 mW against 1.112 mW, and the event tap
and pad buffers 0.052 mW more. Nearly all of the idle rise lies on the
ungated trunk and branch, which draw 0.146 mW more in every run. Full load
rose by 2.6% and idle by 7.2%, so the idle ratio moves from 13.4% to
14.1%.

Clock network by tree level, counted in cells from the pad, in mW:

========  =====  ========  =====  ==========  ===========
levels    cells  workload  idle   quarter     quarter
                                  contiguous  interleaved
========  =====  ========  =====  ==========  ===========
1 to 8    69     0.305     0.190  0.215       0.225
9 to 11   115    0.691     0.452  0.501       0.555
12 to 13  284    0.942     0.714  0.769       0.833
14 to 15  641    1.312     0.192  0.425       0.582
16        366    0.486     0.064  0.154       0.188
17        742    0.829     0.232  0.365       0.403
18 to 20  830    0.427     0.065  0.184       0.237
========  =====  ========  =====  ==========  ===========

Registers and combinational cells by unit, in mW. Flat synthesis leaves
combinational cells without a hierarchical name, so each is counted with
the unit of the first register or macro that its outputs reach. The core
top level holds the macro output registers, the control between units and
the 143 spare flops.

========================  =========  ==========  =============  ========  =====  ==========  ===========
unit                      registers  registers   combinational  workload  idle   quarter     quarter
                                     (workload)  (workload)     total            contiguous  interleaved
========================  =========  ==========  =============  ========  =====  ==========  ===========
overlap                   1,263      3.632       0.100          3.732     0.004  0.795       0.990
projection                802        1.363       1.099          2.462     0.003  0.486       0.642
core top level            2,391      0.968       0.478          1.446     0.050  0.413       0.504
biquad                    388        0.908       0.490          1.398     0.001  0.363       0.529
macro wrappers            578        0.295       0.328          0.623     0.024  0.147       0.144
digitizer receiver        108        0.196       0.019          0.215     0.030  0.187       0.216
history                   98         0.139       0.016          0.155     0.051  0.088       0.094
detector                  67         0.073       0.039          0.112     0.000  0.033       0.049
registers and SPI         258        0.032       0.076          0.108     0.033  0.047       0.054
classifier                669        0.063       0.011          0.074     0.002  0.015       0.019
queue                     364        0.063       0.006          0.069     0.010  0.022       0.060
event FIFO and sender     52         0.041       0.011          0.051     0.046  0.047       0.047
BIST, resets, ports       31         0.015       0.034          0.049     0.015  0.021       0.019
supervisor                357        0.003       0.003          0.006     0.001  0.002       0.001
centroid arbiter          11         0.003       0.000          0.003     0.000  0.001       0.001
========================  =========  ==========  =============  ========  =====  ==========  ===========

The overlap stage's window registers and the projection array take 59% of
the registers' and combinational cells' power at full load. At idle the
units draw 0.27 mW. The largest shares are the history (0.051 mW), the
core top level (0.050 mW), the event sender with the event clock divider
(0.046 mW), the SPI and control registers (0.033 mW) and the digitizer
receiver (0.030 mW). The combinational cells' 0.105 mW over release 1.1 is
spread over the units (about 0.03 mW each in the overlap stage and the
biquad), because release 1.2 was synthesized again with the revision field
and mapped differently.

The spare pool of release 1.2 stays in place, 143 clusters of 13 cells
(1,859 cells). In release 1.3, 33 of them are in use in the loss counters'
logic. The others are tied off, with their inputs on tie cells, their
outputs open and the flops' clock and reset tied. The groups count the
spare flops with the core top level (2,391 registers against 2,248 in
release 1.1). The spare cells with open outputs are among the 1,542
combinational cells that reach no register, macro or pad, which draw
0.0002 mW in every run and are left out of the table. The pool draws next
to nothing, and the release 1.2 record gives 0.3 uW for the whole pool
(0.002% of full load).

Macros
------

Macro power in mW. Every figure here is an estimate (abstract Liberty and
behavioural model). The macros see the same accesses as in release 1.1,
and their figures are those of release 1.1 to the last digit.

==============  ========  =====  ==========  ===========
macro           workload  idle   quarter     quarter
                                 contiguous  interleaved
==============  ========  =====  ==========  ===========
basis           1.599     0.001  0.059       0.130
filter          0.389     0.001  0.037       0.037
history 0       0.116     0.001  0.013       0.009
history 1       0.114     0.001  0.013       0.009
history 2       0.119     0.001  0.014       0.009
centroid 0      0.006     0.001  0.001       0.001
centroid 1      0.006     0.001  0.001       0.001
centroid 2      0.006     0.001  0.001       0.001
events          0.002     0.001  0.000       0.001
queue           0.002     0.000  0.000       0.000
all ten         2.358     0.008  0.140       0.197
==============  ========  =====  ==========  ===========

The basis draws 68% of the macros' power at full load, and it falls with
the number of spikes sorted (440 events in ``workload``, 120 in
``quarter_interleaved`` and 80 in ``quarter_contiguous``).

Clock gating and SRAM enables
-----------------------------

======================================  ================================================================
check                                   result
======================================  ================================================================
flops behind a clock gate               7,205 of 7,293 (98.8%, at least 90%), ``make check-gating`` on
                                        the finished database of release 1.3, the spare flops not
                                        counted
macro enabled without an access         none on any of the ten macros over the whole ``workload`` run
                                        of release 1.3 (168,088 ``A_CLK`` and 532 ``A_BIST_CLK`` edges
                                        each), ``scripts/sram_enables.py``, the check of
                                        ``make sram-enables NETLIST_STAGE=finish``
======================================  ================================================================

Both rows are the lines that the ``make signoff`` of release 1.3 printed
for its own checks (``clock gating: 7205 of 7293 registers behind a clock
gate`` and ``SRAM ENABLES PASS``). The metal change adds no register and
no gate, and the gates and the registers behind them are those of release
1.1.

Each check has a target on a damaged input that it must fail:
``make check-gating-fault`` bypasses every gate, and
``make sram-enables-fault`` ties the basis ``A_MEN`` high. Neither was
run on this database.

Static IR drop
--------------

Sign-off's ``ir`` check in the run of release 1.3 solved each core rail
of the finished database at full load, with the six VDD or six VSS bond
pads on TopMetal2 as ideal sources and the macros' and standard cells'
power of its own ``workload`` simulation (17.9 mW, the pads' own current
left out). Its limit of 1.6% at full load is the specification's 2% at
1.25 times full load. A static solution scales with the current, so the
drop at 1.25 times is 1.25 times the figure at full load. That scaling is
derived and was not run. The figures are estimates, because the macros'
share of the current rests on their abstract Liberty power tables.

=====  ============================  ===================  ========================================================================
rail   full load                     1.25 times full      worst spot
                                     load (derived)
=====  ============================  ===================  ========================================================================
VDD    2.03 mV (0.169%)              2.54 mV (0.211%)     ``ANTENNA_319``, (1967.28, 1115.10) um
VSS    1.96 mV (0.163%)              2.45 mV (0.204%)     ``clkbuf_3_5_0_clock_ungated16507``, (1168.28, 1466.94) um
=====  ============================  ===================  ========================================================================

The VDD spot is an antenna diode (``sg13g2_antennanp``), about 650 um east
and 200 um south of the core's centre. The VSS spot is a buffer of the
ungated clock tree, about 150 um west and 150 um north of the centre.
Release 1.1 read 1.95 mV (0.163%) on VDD, at a basis output register, and
1.51 mV (0.125%) on VSS, at a buffer of the ungated clock tree. The I/O
supplies feed no logic cell and were not analysed.

Refreshing this note
--------------------

After a full run, the ``power`` step of ``make signoff`` gives the
workload table and the ratios in ``build/eco/netlist/finish/power.txt``.
``make power-groups BUILD=build/eco FLOW_OUT=build/eco/flow`` then gives
the branch, role, tree-level, unit and macro tables, one report a run in
``build/eco/netlist/finish`` (``RUN.groups.txt``), from
``scripts/power_groups.tcl``. ``POWER_GROUPS_DIR`` points it at the SAIF
files of another build folder of the same database. It reads the same SAIF
files and the hand-off's typical SPEF, which is the extraction that
``make power`` makes, so its totals equal those of ``make power`` to the
last digit. The tables above join its levels into bands, and its roles
and its units (the second level of the instance names) into the rows
shown, and leave out the cells that reach no register, macro or pad.

The IR figures are sign-off's ``ir`` items of the same run, and the gating
and enable rows come from ``make check-gating`` and ``make sram-enables``.

Not checked
-----------

- Glitch power, which zero-delay simulation cannot show.
- Seeds other than 1, and the slow and fast corners.
- The static drop at 1.25 times full load as a run of its own, and any
  dynamic drop.
- The macros' power beyond their Liberty tables.
- The spare flops' power apart from the core top level's, which the groups
  do not separate.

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
gate between its visits, and the BIST gate outside test.

Each branch root drives one band buffer for every logic band that holds
its sinks, and a gate whose sinks lie across a macro row does the same, so
a tree is built per band and only the band feeds cross a row, through its
channels. The test inputs of the three clock muxes take their clock from
early taps of the ungated tree or the trunk. The trunk from the
``clk_core`` pad to the root gates, the ungated branch with its balance
cells, the event and test clock taps, the 130 fine-grain gates hung on the
ungated branch and the 30 ``clk_core`` registers without a gate keep
running whatever the load. Each macro's ``A_MEN`` is high only in a cycle
that reads or writes it.

The limits apply to the standard cells alone (total less macros and pads):
idle at most 15% and quarter load at most 45% of full load, on both quarter
runs. Static drop must stay within 2% per rail at 1.25 times full load, fed
from the six VDD and six VSS core pads.

Every figure in this note comes from the release 2.0 build, one
uninterrupted ``make signoff`` of commit 98073ac from a clean checkout on
8 flow threads (``WINDOW_POSITIONS`` = 1), and from the commands named
below on its finished database. Release 2.0 is revision B, a new mask set
built from synthesis with the clock plan of the specification's Clock tree
section. It takes the metal change of release 1.3 in as ordinary source,
so the loss counters hold at 0xFFFF, and it keeps the pool of 143
spare-cell clusters with none of them in use. Figures of release 1.1, whose
standard-cell power at full load is the aim of release 2.0, and of release
1.3 are marked as such. In the testbench stimulus the sustained burst of
the ``workload`` run fires every one of the 384 channels.

Method
------

==================  ==========================================================================
item                setting
==================  ==========================================================================
netlist             final netlist written from ``build/flow/finish.odb`` (the ``power`` step
                    of ``make signoff``, ``make power NETLIST_STAGE=finish``)
simulation          Verilator, zero delay, seed 1, the testbench of release 2.0, the kit's
                    cell functions from Liberty, the kit's behavioural macro models
activity            SAIF over each run's window (below), read with scope
                    ``netlist_tb/bench/dut``; 169,930 pins annotated and 32 not (99.98%)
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
``workload``               22.091  4.832  7.782      2.604          2.358             4.515  15.218           100%     \-
``idle``                   5.527   1.673  0.241      0.022          0.008             3.583  1.936            12.7%    15%
``quarter_contiguous``     8.913   2.388  2.033      0.607          0.140             3.745  5.028            33.0%    45%
``quarter_interleaved``    10.212  2.810  2.588      0.758          0.197             3.859  6.157            40.5%    45%
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======

The groups are the timer's (``report_power``), exactly as ``make power``
prints them. The table is the one that the ``power`` step of the
``make signoff`` printed, with ``POWER PASS``.

Idle meets its limit by 2.3 points (0.347 mW). The limit is held on both
quarter runs, by 12.0 points on ``quarter_contiguous`` and by 4.5 points
(0.691 mW) on ``quarter_interleaved``. The interleaved map is the harder
case. It carries 120 of the 440 events against 80 for channels 0 to 95, and
its front-end gate stays open as at full load, because every fourth channel
leaves runs of only three disabled channels and the gate closes only from
the fifth slot after an enabled one.

The aims of release 2.0 for standard-cell power take release 1.1's full
load and idle ratio and release 1.3's quarter ratios:

=============================  ===========  ===========  ===========  =================  ======
figure                         release 1.1  release 1.3  release 2.0  aim for 2.0        status
=============================  ===========  ===========  ===========  =================  ======
standard cells, ``workload``   15.105 mW    15.494 mW    15.218 mW    at most 15.105 mW  missed
``idle``, of full load         13.4%        14.1%        12.7%        at most 13.4%      met
``quarter_contiguous``         33.7%        34.1%        33.0%        at most 34.1%      met
``quarter_interleaved``        40.9%        41.3%        40.5%        at most 41.3%      met
clock, ``workload``            4.716 mW     4.995 mW     4.832 mW     \-                 \-
clock, ``idle``                1.766 mW     1.911 mW     1.673 mW     \-                 \-
registers, ``workload``        7.790 mW     7.795 mW     7.782 mW     \-                 \-
combinational, ``workload``    2.600 mW     2.705 mW     2.604 mW     \-                 \-
=============================  ===========  ===========  ===========  =================  ======

Full load misses its aim by 0.113 mW. Registers, combinational cells,
macros and pads are within 0.01 mW of release 1.1 in every run, so the
excess lies in the clock network, which draws 0.116 mW more than in
release 1.1 at full load and 0.093 mW less at idle. The split by role
below shows which cells carry it. Against release 1.3, full load is
0.276 mW lower and idle 0.242 mW lower. The clock group accounts for
0.163 mW and 0.238 mW of that, and the combinational cells draw 0.101 mW
less at full load.

Sign-off's own power check in the run of release 2.0 read 22.13 mW in
all on the same database and window (4.83 clock, 7.82 sequential, 2.60
combinational, 2.36 macros, 4.51 pads), from its own simulation of the
final netlist, against 22.40 mW in release 1.3 and 22.01 mW in release
1.1.

Split by group
--------------

The tables in this section and under Macros come from ``make
power-groups`` on the finished database of release 2.0 and the SAIF files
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
trunk, ungated                   130    1.398     1.398  1.398       1.398
trunk, below fine gates          1,350  0.682     0.251  0.412       0.471
front end                        16     0.201     0.002  0.054       0.201
front end, below fine gates      248    0.372     0.000  0.094       0.115
array, overlap and classifier    68     0.386     0.002  0.074       0.110
array, below fine gates          1,043  1.767     0.000  0.331       0.490
supervisor                       15     0.002     0.002  0.002       0.002
supervisor, below fine gates     118    0.000     0.000  0.000       0.000
BIST                             61     0.002     0.002  0.002       0.002
BIST, below fine gates           29     0.000     0.000  0.000       0.000
event clock (mux and buffers)    4      0.014     0.014  0.014       0.014
digitizer clock                  5      0.005     0.000  0.005       0.005
SPI clock                        36     0.000     0.000  0.000       0.000
===============================  =====  ========  =====  ==========  ===========

The ungated trunk and branch (95 buffers and 35 balancing delay cells)
draw 1.398 mW in every run, which is 9.2% of full load by itself. Release
1.3 had 126 cells there drawing 1.633 mW, and release 1.1 had 121 drawing
1.487 mW. The event divider's tap chain and the four test clock tap
buffers hang on the ungated tree and are counted there. Together with the
trunk's fine-grain gates and the buffers below them (0.251 mW at idle,
0.225 mW of it in the 130 gates themselves) and the 0.241 mW of registers
that run at idle, that makes 1.89 mW of the 1.936 mW idle total, against
the 2.283 mW that 15% of this full load allows.

Against release 1.3, the ungated trunk and branch draw 0.235 mW less, the
array branch above its fine gates 0.081 mW less and the trunk's fine-gated
trees 0.037 mW less. The array's trees below its fine gates draw
0.124 mW more (1,043 cells against 953) and the front end 0.065 mW more
(264 cells against 211). Against release 1.1, the array's trees below its
fine gates draw 0.185 mW more and the front end 0.057 mW more, while the
ungated trunk and branch draw 0.089 mW less and the trunk's fine-gated
trees 0.046 mW less.

Clock network by role and cell at full load and at idle, in mW, against
releases 1.1 and 1.3 (``make power-groups`` on the release builds of
7a1ab48 and 721ba5d):

=====================================  =====  ========  =====  ========  =====  =====  ========  =====
cells                                  1.1    1.1       1.3    1.3       1.3    2.0    2.0       2.0
                                       count  workload  count  workload  idle   count  workload  idle
=====================================  =====  ========  =====  ========  =====  =====  ========  =====
tree buffers, sg13g2_buf_2             1,599  1.805     1,595  1.754     0.139  1,603  1.549     0.059
tree buffers, sg13g2_buf_4             309    1.000     326    1.183     0.471  315    0.842     0.233
tree buffers, sg13g2_buf_8             92     0.775     79     0.681     0.474  133    1.012     0.647
tree buffers, sg13g2_buf_16            0      \-        11     0.179     0.118  1      0.000     0.000
balance delay cells and buffers        711    0.431     742    0.428     0.235  614    0.481     0.279
balance buffers, first ECO round       0      \-        0      \-        \-     179    0.151     0.000
clock gates                            197    0.394     197    0.392     0.232  197    0.372     0.232
clock-pin buffers from repair          20     0.037     21     0.049     0.048  0      \-        \-
trunk and branch roots                 9      0.163     9      0.160     0.123  9      0.203     0.145
event tap and pad buffers              2      0.012     5      0.064     0.064  4      0.041     0.041
test clock tap buffers                 0      \-        0      \-        \-     4      0.029     0.029
root splitters, clock muxes, the rest  58     0.097     62     0.103     0.006  64     0.149     0.007
all                                    2,997  4.714     3,047  4.992     1.908  3,123  4.829     1.671
=====================================  =====  ========  =====  ========  =====  =====  ========  =====

The clock network draws 0.163 mW less than in release 1.3 at full load
and 0.237 mW less at idle. The tree buffers draw 3.40 mW against 3.80 mW,
and 0.94 mW against 1.20 mW at idle, while their count rose from 2,011 to
2,052. The sg13g2_buf_4 buffers draw 0.341 mW less and the sg13g2_buf_2
0.205 mW less. Only one sg13g2_buf_16 is left in the trees, against the 11
that repair had sized up in release 1.3. The sg13g2_buf_8 buffers are 133
against 79 and draw 0.331 mW more. Of them, 23 are band buffers
(``clkbuf_band*``), and the 32 band buffers of all sizes draw 0.167 mW at
full load and 0.067 mW at idle. The balance takes back part of the tree
buffers' fall at full load. The tree stage's balance took 614 cells
against 742, which draw 0.053 mW more, and the first ECO round's balance
on the extracted wires added 179 sg13g2_buf_1
(``eco_first_balance_delay_*``), 114 of them below the array's fine gates,
which draw 0.151 mW at full load and nothing at idle. Neither ECO round
added a clock-pin buffer (0 clock buffers in both rounds' reports).

Against release 1.1 the clock network draws 0.115 mW more at full load,
which is the whole of the excess over the aim. The balance cells of both
kinds draw 0.20 mW more (793 cells against 711), the tap and event pad
buffers 0.06 mW more, the root splitters and the rest 0.05 mW more and the
trunk and branch roots 0.04 mW more, together 0.35 mW. The tree buffers
draw 0.18 mW less (3.40 against 3.58 mW), and the clock gates and
clock-pin buffers 0.06 mW less. Of the array's 0.185 mW over release 1.1
below its fine gates, 0.121 mW is drawn by the first ECO round's balance
cells there. At idle the network draws 1.671 mW against 1.763 mW in
release 1.1, 0.092 mW less.

The hold repair's delay cells are combinational and are not separated by
the groups. The tree stage inserted 311 of them, against 827 on release
1.2's database, which release 1.3 keeps, and the finished database holds
664 (``make clock-stages``). The combinational group draws 2.604 mW at
full load, 0.101 mW less than in release 1.3 and 0.004 mW more than in
release 1.1.

Clock network by tree level, counted in cells from the pad, in mW. The
network reaches 22 levels, against 20 in release 1.3.

========  =====  ========  =====  ==========  ===========
levels    cells  workload  idle   quarter     quarter
                                  contiguous  interleaved
========  =====  ========  =====  ==========  ===========
1 to 8    77     0.310     0.214  0.237       0.248
9 to 11   77     0.354     0.149  0.192       0.252
12 to 13  139    0.498     0.301  0.343       0.403
14 to 15  269    0.699     0.364  0.436       0.520
16        267    0.729     0.382  0.451       0.476
17        531    0.551     0.180  0.263       0.287
18 to 20  1,523  1.550     0.066  0.380       0.503
21 to 22  240    0.139     0.014  0.084       0.116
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
overlap                   1,263      3.627       0.078          3.705     0.004  0.790       0.986
projection                802        1.360       1.085          2.445     0.003  0.483       0.641
core top level            2,391      0.969       0.456          1.425     0.050  0.414       0.509
biquad                    388        0.914       0.481          1.395     0.001  0.362       0.522
macro wrappers            578        0.294       0.307          0.601     0.023  0.143       0.142
digitizer receiver        108        0.197       0.017          0.213     0.030  0.186       0.215
history                   98         0.138       0.014          0.152     0.051  0.087       0.092
registers and SPI         258        0.032       0.076          0.108     0.034  0.047       0.054
detector                  67         0.067       0.036          0.103     0.000  0.027       0.044
classifier                669        0.063       0.010          0.073     0.002  0.015       0.019
queue                     364        0.061       0.004          0.066     0.010  0.021       0.059
BIST, resets, ports       31         0.015       0.034          0.049     0.015  0.022       0.020
event FIFO and sender     52         0.040       0.007          0.047     0.043  0.043       0.044
supervisor                357        0.003       0.003          0.005     0.001  0.001       0.001
centroid arbiter          11         0.003       0.000          0.003     0.000  0.001       0.001
========================  =========  ==========  =============  ========  =====  ==========  ===========

The overlap stage's window registers and the projection array take 59% of
the registers' and combinational cells' power at full load, as in
releases 1.1 and 1.3. At idle the units draw 0.27 mW. The largest shares
are the history (0.051 mW), the core top level (0.050 mW), the event
sender with the event clock divider (0.043 mW), the SPI and control
registers (0.034 mW) and the digitizer receiver (0.030 mW).

The spare pool stays in place, 143 clusters of 13 cells (1,859 cells), and
none of them is in use in release 2.0. The spares are tied off, with their
inputs on tie cells, their outputs open and the flops' clock and reset
tied. The groups count the spare flops with the core top level (2,391
registers, as in release 1.3). The spare cells with open outputs are among
the 1,577 combinational cells that reach no register, macro or pad, which
draw 0.0003 mW in every run and are left out of the table. Summed by name,
the whole pool draws 0.0003 mW in every run as well. ``make spare-pool``
on the finished database counts 143 clusters with each kind 143 times, no
spare in use and the metal revision ties reading 0. The spares are 3.48%
of the standard cells by count and 2.82% of their area, and every standard
cell lies within 94.6 um of a cluster (median 54.1 um).

Macros
------

Macro power in mW. Every figure here is an estimate (abstract Liberty and
behavioural model). Each figure is within 0.001 mW of release 1.3's.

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
events          0.002     0.001  0.000       0.000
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
                                        the finished database of release 2.0, the spare flops not
                                        counted
macro enabled without an access         none on any of the ten macros over the whole ``workload`` run
                                        of release 2.0 (168,088 ``A_CLK`` and 532 ``A_BIST_CLK`` edges
                                        each), ``scripts/sram_enables.py``, the check of
                                        ``make sram-enables NETLIST_STAGE=finish``
======================================  ================================================================

Both rows are the lines that the ``make signoff`` of release 2.0 printed
for its own checks (``clock gating: 7205 of 7293 registers behind a clock
gate (98.8%, at least 90%)`` and ``SRAM ENABLES PASS``). Both counts
equal release 1.3's.

Each check has a target on a damaged input that it must fail:
``make check-gating-fault`` bypasses every gate, and
``make sram-enables-fault`` ties the basis ``A_MEN`` high. Neither was
run on this database.

Static IR drop
--------------

Sign-off's ``ir`` check in the run of release 2.0 solved each core rail
of the finished database at full load, with the six VDD or six VSS bond
pads on TopMetal2 as ideal sources and the macros' and standard cells'
power of its own ``workload`` simulation (17.6 mW, the pads' own current
left out). Its limit of 1.6% at full load is the specification's 2% at
1.25 times full load. A static solution scales with the current, so the
drop at 1.25 times is 1.25 times the figure at full load. That scaling is
derived and was not run. The figures are estimates, because the macros'
share of the current rests on their abstract Liberty power tables.

=====  ============================  ===================  ========================================================================
rail   full load                     1.25 times full      worst spot
                                     load (derived)
=====  ============================  ===================  ========================================================================
VDD    1.96 mV (0.164%)              2.45 mV (0.205%)     ``scan_link_buffer16661``, (1762.54, 1017.31) um
VSS    1.52 mV (0.127%)              1.90 mV (0.159%)     ``clock_balance_delay_54117230``, (1332.44, 1005.27) um
=====  ============================  ===================  ========================================================================

The VDD spot is the sg13g2_buf_4 of a scan link, about 440 um east and
300 um south of the core's centre. The VSS spot is a clock balance buffer
(sg13g2_buf_1), about 310 um south of the centre. Release 1.3 read
2.03 mV (0.169%) on VDD and 1.96 mV (0.163%) on VSS, and release 1.1
1.95 mV (0.163%) and 1.51 mV (0.125%). The I/O supplies feed no logic
cell and were not analysed.

Refreshing this note
--------------------

After a full run, the ``power`` step of ``make signoff`` gives the
workload table and the ratios in ``build/netlist/finish/power.txt``.
``make power-groups`` then gives the branch, role, tree-level, unit and
macro tables, one report a run in ``build/netlist/finish``
(``RUN.groups.txt``), from ``scripts/power_groups.tcl``.
``POWER_GROUPS_DIR`` points it at the SAIF files of another build folder
of the same database. It reads the same SAIF files and the hand-off's
typical SPEF, which is the extraction that ``make power`` makes, so its
totals equal those of ``make power`` to the last digit. The tables above
join its levels into bands, and its roles and its units (the second level
of the instance names) into the rows shown, and leave out the cells that
reach no register, macro or pad.

The report counts the band buffers with the tree buffers, and the first
ECO round's balance cells, the test clock tap buffers and the root
splitters under its role ``other``. The rows and figures that separate
them, the first ECO round's cells below the array's fine gates and
the spare cells' power were summed by instance name (``clkbuf_band*``,
``eco_first_balance_delay_*``, ``clock_test_tap*``, ``fanout_split_*``,
``spare_*``) from the same analysis of the same files, listed per
instance, which ``make power-groups`` does not print.

The IR figures are sign-off's ``ir`` items of the same run, and the gating
and enable rows come from ``make check-gating`` and ``make sram-enables``.

Not checked
-----------

- Glitch power, which zero-delay simulation cannot show.
- Seeds other than 1, and the slow and fast corners.
- The static drop at 1.25 times full load as a run of its own, and any
  dynamic drop.
- The macros' power beyond their Liberty tables.
- The hold repair cells' power, which the groups count with the
  combinational cells of their units.

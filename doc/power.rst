Dursley-SPS power note
======================

The core clock reaches the logic through four root-level clock gates and
195 fine-grain gates (``sg13g2_slgcp_1``). Synthesis added 169 of the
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
ungated branch and the 33 ``clk_core`` registers without a gate keep
running whatever the load. Each macro's ``A_MEN`` is high only in a cycle
that reads or writes it.

The limits apply to the standard cells alone (total less macros and pads):
idle at most 15% and quarter load at most 45% of full load, on both quarter
runs. Static drop must stay within 2% per rail at 1.25 times full load, fed
from the six VDD and six VSS core pads.

Every figure in this note comes from the release 4.0 build and from the
commands named below on its finished database. That build ran ``make
finish handoff`` of commit be5b614 from a clean checkout into an empty
build folder on 8 flow threads (``WINDOW_POSITIONS`` = 1), and then ``make
signoff`` of the release commit a0784ce in the same checkout and build
folder, which found every flow stage up to date by content. Release 4.0 is
revision D, built from its own sources with revision B's clock plan, the
one of the specification's Clock tree section. Its RTL, frozen at be5b614,
differs from revision C's (release 3.0) only in a mend to the filter and in
``LAYER_REVISION``, which reads 3. A filter read that meets a delayed write
of its own channel still waiting now takes that write's word, as the
specification's Detector section states. With the mend the scan chains
hold 7,363 flops, 70 more than the 7,293 of release 3.0. The release keeps
the pool of 143 spare-cell clusters with none of them in use. Figures of
earlier releases stand only in the tables that compare releases and are
marked as such. In the testbench stimulus the sustained burst of the
``workload`` run fires every one of the 384 channels.

Method
------

==================  ==========================================================================
item                setting
==================  ==========================================================================
netlist             final netlist written from ``build/flow/finish.odb`` (``make power
                    NETLIST_STAGE=finish``)
simulation          Verilator, zero delay, seed 1, the testbench of release 4.0, the kit's
                    cell functions from Liberty, the kit's behavioural macro models
activity            SAIF over each run's window (below), read with scope
                    ``netlist_tb/bench/dut``; 172,707 pins annotated and 32 not (99.98%)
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
``workload``               22.386  4.999  7.840      2.673          2.358             4.515  15.512           100%     \-
``idle``                   5.457   1.639  0.209      0.018          0.008             3.583  1.866            12.0%    15%
``quarter_contiguous``     8.981   2.415  2.058      0.624          0.140             3.745  5.097            32.9%    45%
``quarter_interleaved``    10.354  2.880  2.642      0.776          0.197             3.859  6.298            40.6%    45%
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======

The groups are the timer's (``report_power``), exactly as ``make power``
prints them. The table is the one that ``make power NETLIST_STAGE=finish``
printed on the finished database of release 4.0, with ``POWER PASS``, in
the ``power`` step of the ``make signoff`` of a0784ce.

Idle meets its limit by 3.0 points (0.461 mW). The limit is held on both
quarter runs, by 12.1 points on ``quarter_contiguous`` and by 4.4 points
(0.683 mW) on ``quarter_interleaved``. The interleaved map is the harder
case. It carries 120 of the 440 events against 80 for channels 0 to 95, and
its front-end gate stays open as at full load, because every fourth channel
leaves runs of only three disabled channels and the gate closes only from
the fifth slot after an enabled one.

Standard-cell power by release, each from ``make power`` on that
release's finished database:

=============================  ===========  ===========  ===========  ===========  ===========
figure                         release 1.1  release 1.3  release 2.0  release 3.0  release 4.0
=============================  ===========  ===========  ===========  ===========  ===========
standard cells, ``workload``   15.105 mW    15.494 mW    15.218 mW    15.221 mW    15.512 mW
``idle``, of full load         13.4%        14.1%        12.7%        13.1%        12.0%
``quarter_contiguous``         33.7%        34.1%        33.0%        33.8%        32.9%
``quarter_interleaved``        40.9%        41.3%        40.5%        41.2%        40.6%
clock, ``workload``            4.716 mW     4.995 mW     4.832 mW     4.823 mW     4.999 mW
clock, ``idle``                1.766 mW     1.911 mW     1.673 mW     1.766 mW     1.639 mW
registers, ``workload``        7.790 mW     7.795 mW     7.782 mW     7.804 mW     7.840 mW
combinational, ``workload``    2.600 mW     2.705 mW     2.604 mW     2.594 mW     2.673 mW
=============================  ===========  ===========  ===========  ===========  ===========

Against release 3.0, full load is 0.291 mW higher and
``quarter_interleaved`` 0.020 mW higher, while idle is 0.127 mW lower and
``quarter_contiguous`` 0.052 mW lower. The split by root gate below places
the fall in the ungated trunk and branch, which hold 117 cells against 135
and draw 0.127 mW less in every run. That is the whole of the fall at idle.
At full load it is more than offset in the array's trees below its fine
gates, which hold 1,138 cells against 948 and draw 0.276 mW more (0.051 mW
more on ``quarter_contiguous`` and 0.078 mW more on
``quarter_interleaved``). The registers and combinational cells draw
0.115 mW more at full load. Most of that is in the biquad (0.095 mW), whose
registers rise from 388 to 458 with the filter mend, and in the digitizer
receiver (0.049 mW), while the core top level draws 0.048 mW less.

Sign-off's own power check passed in the sign-off run of release 4.0
(5 of 5 items). Its table of instance power, from its own simulation of
the final netlist on the same window at typical, sums to 22.42 mW
(15.55 mW of standard cells, 2.36 mW of macros and 4.51 mW of pads).

Split by group
--------------

The tables in this section and under Macros come from the script of ``make
power-groups`` (``scripts/power_groups.tcl``) on the finished database of
release 4.0, the SAIF files of the ``make power`` run above and the
hand-off's typical SPEF. The clock network is traced from the clock pads
through buffers, clock balancing delay cells, gates and the three clock
muxes. It comes within 0.003 mW of the timer's clock group in every run.
Registers are every flip-flop and latch, combinational cells are the
rest.

Clock network by root gate, in mW ("below fine gates" counts the
fine-grain gates and the buffers under them):

===============================  =====  ========  =====  ==========  ===========
branch                           cells  workload  idle   quarter     quarter
                                                         contiguous  interleaved
===============================  =====  ========  =====  ==========  ===========
trunk, ungated                   117    1.385     1.385  1.385       1.385
trunk, below fine gates          1,385  0.700     0.230  0.421       0.487
front end                        23     0.226     0.002  0.061       0.226
front end, below fine gates      227    0.360     0.000  0.091       0.114
array, overlap and classifier    65     0.388     0.002  0.074       0.110
array, below fine gates          1,138  1.915     0.000  0.358       0.532
supervisor                       16     0.002     0.002  0.002       0.002
supervisor, below fine gates     158    0.000     0.000  0.000       0.000
BIST                             57     0.002     0.002  0.002       0.002
BIST, below fine gates           27     0.000     0.000  0.000       0.000
event clock (mux and buffers)    4      0.013     0.013  0.013       0.013
digitizer clock                  5      0.005     0.000  0.005       0.005
SPI clock                        36     0.000     0.000  0.000       0.000
===============================  =====  ========  =====  ==========  ===========

The ungated trunk and branch (89 buffers and 28 balancing delay cells)
draw 1.385 mW in every run, which is 8.9% of full load by itself. The
event divider's tap chain and the five test clock tap buffers hang on the
ungated tree and are counted there. Together with the trunk's fine-grain
gates and the buffers below them (0.230 mW at idle, 0.223 mW of it in the
130 gates themselves) and the 0.209 mW of registers that run at idle, that
makes 1.82 mW of the 1.866 mW idle total, against the 2.327 mW that 15% of
this full load allows.

Clock network by role and cell at full load and at idle, in mW, against
earlier releases (``make power-groups`` on the release builds of 7a1ab48,
721ba5d, 98073ac and 8d0d2d5):

=====================================  =====  ========  =====  ========  =====  =====  ========  =====  =====  ========  =====  =====  ========  =====
cells                                  1.1    1.1       1.3    1.3       1.3    2.0    2.0       2.0    3.0    3.0       3.0    4.0    4.0       4.0
                                       count  workload  count  workload  idle   count  workload  idle   count  workload  idle   count  workload  idle
=====================================  =====  ========  =====  ========  =====  =====  ========  =====  =====  ========  =====  =====  ========  =====
tree buffers, sg13g2_buf_2             1,599  1.805     1,595  1.754     0.139  1,603  1.549     0.059  1,596  1.605     0.064  1,582  1.691     0.071
tree buffers, sg13g2_buf_4             309    1.000     326    1.183     0.471  315    0.842     0.233  338    0.901     0.228  338    0.783     0.193
tree buffers, sg13g2_buf_8             92     0.775     79     0.681     0.474  133    1.012     0.647  138    0.983     0.691  140    1.016     0.664
tree buffers, sg13g2_buf_16            0      \-        11     0.179     0.118  1      0.000     0.000  0      \-        \-     1      0.000     0.000
balance delay cells and buffers        711    0.431     742    0.428     0.235  614    0.481     0.279  811    0.521     0.298  843    0.620     0.246
balance buffers, first ECO round       0      \-        0      \-        \-     179    0.151     0.000  12     0.007     0.000  74     0.084     0.000
clock gates                            197    0.394     197    0.392     0.232  197    0.372     0.232  197    0.370     0.230  199    0.375     0.230
clock-pin buffers from repair          20     0.037     21     0.049     0.048  0      \-        \-     0      \-        \-     3      0.000     0.000
trunk and branch roots                 9      0.163     9      0.160     0.123  9      0.203     0.145  9      0.204     0.142  9      0.199     0.144
event tap and pad buffers              2      0.012     5      0.064     0.064  4      0.041     0.041  4      0.038     0.038  4      0.041     0.041
test clock tap buffers                 0      \-        0      \-        \-     4      0.029     0.029  7      0.067     0.067  5      0.040     0.040
root splitters, clock muxes, the rest  58     0.097     62     0.103     0.006  64     0.149     0.007  58     0.124     0.006  60     0.145     0.006
all                                    2,997  4.714     3,047  4.992     1.908  3,123  4.829     1.671  3,170  4.821     1.764  3,258  4.996     1.636
=====================================  =====  ========  =====  ========  =====  =====  ========  =====  =====  ========  =====  =====  ========  =====

The tree buffers draw 3.490 mW at full load and 0.929 mW at idle
(2,061 cells). Of the sg13g2_buf_8 buffers, 24 are band buffers
(``clkbuf_band*``), and the 38 band buffers of all sizes draw 0.187 mW at
full load and 0.070 mW at idle. The tree's balance cells
(``clock_balance*``) number 843 and draw 0.620 mW at full load and
0.246 mW at idle. The first ECO round's balance on the extracted wires
added 74 sg13g2_buf_1 (``eco_first_balance_delay_*``), 73 of them below
the array's fine gates, which draw 0.084 mW at full load and nothing at
idle. The five test clock tap buffers (two sg13g2_buf_8 and three
sg13g2_buf_4) draw 0.040 mW in every run. Repair added three sg13g2_buf_8
on clock pins below the array's fine gates (``eco_clock_pin_*``), which
draw 0.0001 mW at full load.

The hold repair's delay cells are combinational and are not separated by
the groups. On release 4.0 synthesis chose no delay cell as logic, so
``make hold-cells`` leaves out no cell of that kind. ``make clock-stages``
read 322 hold cells after the tree stage (134 of them on scan pins alone),
531 after global route and 721 on the finished database (270). The
combinational group draws 2.673 mW at full load.

Clock network by tree level, counted in cells from the pad, in mW. The
network reaches 22 levels, two more than in release 3.0, and its busiest
levels are now 17 to 19 (1,618 cells, 2.133 mW at full load), where they
were 16 and 17. Those three levels therefore have rows of their own, and
levels 14 to 16 and 20 to 22 are joined into bands.

========  =====  ========  =====  ==========  ===========
levels    cells  workload  idle   quarter     quarter
                                  contiguous  interleaved
========  =====  ========  =====  ==========  ===========
1 to 8    77     0.372     0.287  0.307       0.318
9 to 11   96     0.982     0.781  0.824       0.886
12 to 13  376    0.648     0.380  0.452       0.525
14 to 16  917    0.795     0.109  0.270       0.369
17        743    0.683     0.076  0.219       0.316
18        496    0.685     0.003  0.184       0.228
19        379    0.765     0.000  0.144       0.217
20 to 22  174    0.065     0.000  0.012       0.018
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
overlap                   1,263      3.626       0.075          3.701     0.004  0.790       0.986
projection                802        1.361       1.088          2.449     0.003  0.484       0.640
biquad                    458        0.958       0.552          1.511     0.001  0.395       0.586
core top level            2,391      0.981       0.411          1.392     0.066  0.383       0.466
macro wrappers            578        0.295       0.293          0.587     0.023  0.140       0.137
digitizer receiver        106        0.197       0.064          0.261     0.030  0.228       0.267
history                   98         0.139       0.017          0.156     0.000  0.089       0.094
registers and SPI         258        0.031       0.084          0.115     0.033  0.048       0.056
detector                  67         0.068       0.038          0.105     0.000  0.028       0.044
classifier                669        0.063       0.010          0.073     0.002  0.015       0.019
queue                     364        0.062       0.006          0.069     0.011  0.022       0.060
event FIFO and sender     52         0.038       0.007          0.045     0.040  0.041       0.042
BIST, resets, ports       33         0.016       0.028          0.044     0.015  0.021       0.022
supervisor                357        0.003       0.002          0.005     0.001  0.001       0.001
centroid arbiter          11         0.003       0.000          0.003     0.000  0.001       0.001
========================  =========  ==========  =============  ========  =====  ==========  ===========

The overlap stage's window registers and the projection array take 58% of
the registers' and combinational cells' power at full load. The biquad
holds the 70 flops of the filter mend (458 registers against 388 in
release 3.0). At idle the units draw 0.23 mW. The largest shares are the
core top level (0.066 mW), the event sender with the event clock divider
(0.040 mW), the SPI and control registers (0.033 mW), the digitizer
receiver (0.030 mW) and the macro wrappers (0.023 mW). The history draws
nothing at idle, because its written age stands still while the digitizer
is stopped.

The spare pool stays in place, 143 clusters of 13 cells (1,859 cells), and
none of them is in use in release 4.0. The spares are tied off, with their
inputs on tie cells, their outputs open and the flops' clock and reset
tied. The groups count the spare flops with the core top level (2,391
registers). The spare cells with open outputs are among the 1,577
combinational cells that reach no register, macro or pad, which draw
0.0003 mW in every run and are left out of the table. Summed by name, the
whole pool draws 0.0003 mW in every run as well. ``make spare-pool`` on
the finished database counts 143 clusters with each kind 143 times, no
spare in use and the metal revision ties reading 0. The spares are 3.42%
of the standard cells by count and 2.78% of their area, and every standard
cell lies within 94.4 um of a cluster (median 54.4 um, 99% within
86.6 um).

Macros
------

Macro power in mW. Every figure here is an estimate (abstract Liberty and
behavioural model). Each figure is within 0.001 mW of release 3.0's.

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
flops behind a clock gate               7,272 of 7,363 (98.8%, at least 90%), the script of ``make
                                        check-gating`` on the finished database of release 4.0, the
                                        spare flops not counted
macro enabled without an access         none on any of the ten macros over the whole ``workload`` run
                                        of release 4.0 (168,088 ``A_CLK`` and 532 ``A_BIST_CLK`` edges
                                        each), ``make sram-enables NETLIST_STAGE=finish``
======================================  ================================================================

The gating check printed ``clock gating: 7272 of 7363 registers behind a
clock gate (98.8%, at least 90%)`` and the enable check ``SRAM ENABLES
PASS``.

Each check has a target on a damaged input that it must fail:
``make check-gating-fault`` bypasses every gate, and
``make sram-enables-fault`` ties the basis ``A_MEN`` high. The script of
``make check-gating-fault`` on the placed database of release 4.0 counted
0 of 7,363 registers behind a gate and failed as it must.
``make sram-enables-fault`` on the final netlist of release 4.0 found
the basis enabled without an access at 111,736 of its 168,088 ``A_CLK``
edges and failed as it must.

Static IR drop
--------------

Sign-off's ``ir`` check in the run of release 4.0 solved each core rail
of the finished database at full load, with the six VDD or six VSS bond
pads on TopMetal2 as ideal sources and the macros' and standard cells'
power of its own ``workload`` simulation (17.9 mW, the pads' own current
left out), and passed (2 of 2 items). Its limit of 1.6% at full load is
the specification's 2% at 1.25 times full load. A static solution scales
with the current, so the drop at 1.25 times is 1.25 times the figure at
full load. That scaling is derived and was not run. The figures are
estimates, because the macros' share of the current rests on their
abstract Liberty power tables. They are read from the check's own
solutions (``ir/VDD.log`` and ``ir/VSS.log`` in sign-off's output folder,
with the voltage of every instance beside them).

=====  ============================  ===================  ==============================================================
rail   full load                     1.25 times full      worst spot
                                     load (derived)
=====  ============================  ===================  ==============================================================
VDD    2.04 mV (0.170%)              2.56 mV (0.213%)     ``clock_balance_delay_1316966``, (1529.96, 964.215) um
VSS    1.55 mV (0.129%)              1.94 mV (0.162%)     ``clkbuf_band16834``, (1327.64, 997.617) um
=====  ============================  ===================  ==============================================================

The derived figures are scaled from the check's unrounded drops (0.17042%
and 0.12942% of 1.2 V), so the VDD figure comes to 2.56 mV rather than
1.25 times the rounded 2.04 mV. The VDD spot is a balancing delay cell
(sg13g2_dlygate4sd3_1) above the array's fine gates, about 210 um east and
355 um south of the core's centre. The VSS spot is the front end's band
buffer ``clkbuf_band16834`` (sg13g2_buf_8), about 320 um south of the
centre. The I/O supplies feed no logic cell and were not analysed.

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

The IR figures are the solutions of sign-off's ``ir`` check in the same
run, and the gating and enable rows come from ``make check-gating`` and
``make sram-enables``.

Not checked
-----------

- Glitch power, which zero-delay simulation cannot show.
- Seeds other than 1, and the slow and fast corners.
- The static drop at 1.25 times full load as a run of its own, and any
  dynamic drop.
- The macros' power beyond their Liberty tables.
- The hold repair cells' power, which the groups count with the
  combinational cells of their units.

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

Every figure in this note comes from the build of one run, the fourth full
pass (``make signoff`` of commit 4b92997, one uninterrupted run from a clean
checkout, ``WINDOW_POSITIONS`` = 1), and from the checks named below on its
finished database. The release commit f1d2cf4 has the same database, netlist
and activity, and differs only in the Metal4 fill of its GDS, so these
figures are also those of the release. The activity comes from the
testbench stimulus of 4b92997, in which the sustained burst of the
``workload`` run fires every one of the 384 channels.

Method
------

==================  ==========================================================================
item                setting
==================  ==========================================================================
netlist             final netlist written from ``finish.odb`` (``make power NETLIST_STAGE=finish``)
simulation          Verilator, zero delay, seed 1, the kit's cell functions from Liberty, the
                    kit's behavioural macro models
activity            SAIF over each run's window (below), read with scope
                    ``netlist_tb/bench/dut``; 166,782 pins annotated, 32 bond-pad pins not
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
``workload``               23.831  6.539  7.851      2.568          2.358             4.515  16.957           100%     \-
``idle``                   5.921   2.068  0.243      0.018          0.008             3.583  2.330            13.7%    15%
``quarter_contiguous``     9.650   3.120  2.051      0.595          0.140             3.745  5.766            34.0%    45%
``quarter_interleaved``    11.110  3.697  2.611      0.746          0.197             3.859  7.054            41.6%    45%
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======

The groups are the timer's (``report_power``), exactly as ``make power``
prints them.

Idle meets its limit by 1.3 points (0.214 mW). The limit is held on both
quarter runs, by 11.0 points on ``quarter_contiguous`` and by 3.4 points
(0.577 mW) on ``quarter_interleaved``. The interleaved map is the harder
case. It carries 120 of the 440 events against 80 for channels 0 to 95, and
its front-end gate stays open as at full load, because every fourth channel
leaves runs of only three disabled channels and the gate closes only from
the fifth slot after an enabled one.

Sign-off's own power check in the fourth full pass read 23.86 mW in all on
the same database and window (6.53 clock, 7.89 sequential, 2.57
combinational, 2.36 macros, 4.51 pads), from its own simulation of the
final netlist. The release run (``signoff run --release`` on the build of
f1d2cf4, whose database is this one) read the same 23.86 mW.

Split by group
--------------

The tables in this section and under Macros come from ``make power-groups``
on the build of the fourth full pass. The clock network is traced from the
clock pads through buffers, clock balancing delay cells, gates and the three
clock muxes. It comes within 0.009 mW of the timer's clock group in every
run. Registers are every flip-flop and latch, combinational cells are the
rest.

Clock network by root gate, in mW ("below fine gates" counts the
fine-grain gates and the buffers under them):

===============================  =====  ========  =====  ==========  ===========
branch                           cells  workload  idle   quarter     quarter
                                                         contiguous  interleaved
===============================  =====  ========  =====  ==========  ===========
trunk, ungated                   167    1.750     1.750  1.750       1.750
trunk, below fine gates          1,760  1.085     0.275  0.582       0.701
front end                        20     0.241     0.002  0.065       0.241
front end, below fine gates      276    0.576     0.000  0.145       0.170
array, overlap and classifier    61     0.514     0.002  0.097       0.145
array, below fine gates          1,233  2.327     0.001  0.436       0.643
supervisor                       11     0.002     0.002  0.002       0.002
supervisor, below fine gates     144    0.000     0.000  0.000       0.000
BIST                             74     0.002     0.002  0.002       0.002
BIST, below fine gates           39     0.000     0.000  0.000       0.000
event clock (mux and buffers)    7      0.027     0.027  0.027       0.027
digitizer clock                  6      0.007     0.000  0.007       0.007
SPI clock                        50     0.000     0.000  0.000       0.000
===============================  =====  ========  =====  ==========  ===========

The ungated trunk and branch (143 buffers and 24 balancing delay cells)
draw 1.750 mW in every run, which is 10.3% of full load by itself. Twelve
of those cells are the balance delay ahead of the clock pins of the
front-end, supervisor and BIST gates, and none sits ahead of the array
gate. Together with the trunk's fine-grain gates and the buffers below them
(0.275 mW at idle, 0.224 mW of it in the 130 gates themselves) and the
0.243 mW of registers that run at idle, that makes 2.27 mW of the 2.330 mW
idle total, against the 2.544 mW that 15% of this full load allows.

Clock network by tree level, counted in cells from the pad, in mW:

========  =====  ========  =====  ==========  ===========
levels    cells  workload  idle   quarter     quarter
                                  contiguous  interleaved
========  =====  ========  =====  ==========  ===========
1 to 8    88     0.287     0.226  0.243       0.248
9 to 12   130    0.498     0.161  0.230       0.318
13 to 15  256    1.084     0.852  0.903       0.970
16 to 17  545    0.899     0.384  0.497       0.564
18 to 19  1,133  2.187     0.365  0.733       0.941
20 to 21  913    1.049     0.043  0.287       0.401
22 to 25  783    0.527     0.029  0.219       0.246
========  =====  ========  =====  ==========  ===========

Registers and combinational cells by unit, in mW. Flat synthesis leaves
combinational cells without a hierarchical name, so each is counted with
the unit of the first register or macro that its outputs reach. The core
top level holds the macro output registers and the control between units.

========================  =========  ==========  =============  ========  =====  ==========  ===========
unit                      registers  registers   combinational  workload  idle   quarter     quarter
                                     (workload)  (workload)     total            contiguous  interleaved
========================  =========  ==========  =============  ========  =====  ==========  ===========
overlap                   1,263      3.656       0.063          3.719     0.006  0.796       0.996
projection                802        1.365       1.091          2.456     0.003  0.485       0.643
core top level            2,248      0.988       0.462          1.450     0.051  0.418       0.509
biquad                    388        0.911       0.461          1.371     0.001  0.356       0.518
macro wrappers            578        0.301       0.309          0.611     0.023  0.144       0.145
digitizer receiver        108        0.199       0.016          0.215     0.030  0.188       0.217
history                   98         0.137       0.015          0.152     0.050  0.086       0.092
registers and SPI         258        0.033       0.078          0.111     0.039  0.052       0.059
detector                  67         0.070       0.035          0.105     0.000  0.027       0.044
queue                     364        0.066       0.008          0.073     0.010  0.024       0.063
classifier                669        0.063       0.010          0.073     0.002  0.015       0.019
event FIFO and sender     52         0.040       0.003          0.043     0.038  0.039       0.040
BIST, resets, ports       31         0.016       0.023          0.039     0.015  0.020       0.019
supervisor                357        0.003       0.002          0.005     0.001  0.001       0.001
centroid arbiter          11         0.003       0.000          0.003     0.000  0.001       0.001
========================  =========  ==========  =============  ========  =====  ==========  ===========

The overlap stage's window registers and the projection array take 59% of
the registers' and combinational cells' power at full load. At idle the
units draw 0.269 mW. The largest shares are the core top level
(0.051 mW), the history (0.050 mW), the SPI and control registers
(0.039 mW), the event sender with the event clock divider (0.038 mW) and
the digitizer receiver (0.030 mW).

Macros
------

Macro power in mW. Every figure here is an estimate (abstract Liberty and
behavioural model).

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
                                        the finished database of the fourth full pass
macro enabled without an access         none on any of the ten macros over the whole ``workload`` run
                                        of the fourth full pass (168,088 ``A_CLK`` and 532
                                        ``A_BIST_CLK`` edges each), ``scripts/sram_enables.py``, the
                                        check of ``make sram-enables NETLIST_STAGE=finish``
======================================  ================================================================

The gating share is the line that ``make signoff`` printed for its gating
check on the finished database (``clock gating: 7205 of 7293 registers
behind a clock gate``).

Each check has a target on a damaged input that it must fail:
``make check-gating-fault`` bypasses every gate, and
``make sram-enables-fault`` ties the basis ``A_MEN`` high. Neither was
run on this database.

Static IR drop
--------------

Sign-off's ``ir`` check in the fourth full pass solved each core rail of
the finished database at full load, with the six VDD or six VSS bond pads
on TopMetal2 as ideal sources and the macros' and standard cells' power of
its own ``workload`` simulation (19.4 mW, the pads' own current left out). Its limit of 1.6% at
full load is the specification's 2% at 1.25 times full load. A static
solution scales with the current, so the drop at 1.25 times is 1.25 times
the figure at full load. That scaling is derived and was not run. The
figures are estimates, because the macros' share of the current rests on
their abstract Liberty power tables. The release run on the build of
f1d2cf4 read the same drop on both rails.

=====  ============================  ===================  ========================================================================
rail   full load                     1.25 times full      worst spot
                                     load (derived)
=====  ============================  ===================  ========================================================================
VDD    2.18 mV (0.182%)              2.72 mV (0.227%)     ``clkbuf_0_u_core.u_basis_mem.dout_clock``, (1880.60, 1016.37) um
VSS    1.63 mV (0.136%)              2.04 mV (0.170%)     ``clkbuf_4_7__f_u_core.u_basis_mem.dout_clock``, (1789.40, 1013.34) um
=====  ============================  ===================  ========================================================================

Both worst spots are buffers on the clock of the basis output registers,
about 300 um south of the core's centre. The VDD spot is the root buffer
of that clock, about 560 um east of the centre, and the VSS spot is a
buffer further down the same tree, about 470 um east of it. The I/O
supplies feed no logic cell and were not analysed.

Refreshing this note
--------------------

After a full run, ``make power NETLIST_STAGE=finish`` gives the workload
table and the ratios. ``make power-groups`` then gives the branch, tree-level,
unit and macro tables, one report a run in ``build/netlist/finish``
(``RUN.groups.txt``), from ``scripts/power_groups.tcl``. It reads the same
SAIF files and the hand-off's typical SPEF, which is the extraction that
``make power`` makes, so its totals equal those of ``make power`` to the
last digit. The tables above join its levels into bands and its units
(the second level of the instance names) into the rows shown.

The IR figures are sign-off's ``ir`` items of the same run, and the gating
and enable rows come from ``make check-gating`` and ``make sram-enables``.

Not checked
-----------

- Glitch power, which zero-delay simulation cannot show.
- Seeds other than 1, and the slow and fast corners.
- The static drop at 1.25 times full load as a run of its own, and any
  dynamic drop.
- The macros' power beyond their Liberty tables.

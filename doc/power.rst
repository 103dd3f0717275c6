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

Every figure in this note comes from the build of release 1.1, one
uninterrupted ``make signoff`` of commit 7a1ab48 from a clean checkout on 8
flow threads (``WINDOW_POSITIONS`` = 1), and from the commands named below
on its finished database. Release 1.0 figures set against them are marked
as such. Release 1.1 keeps the RTL, testbench, floorplan and pads of
release 1.0 and has a new clock tree, as described in the specification's
Clock tree section. In the testbench stimulus the sustained burst of the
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
                    ``netlist_tb/bench/dut``; 166,136 pins annotated, 32 bond-pad pins not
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
``workload``               21.978  4.716  7.790      2.600          2.358             4.515  15.105           100%     \-
``idle``                   5.622   1.766  0.241      0.025          0.008             3.583  2.031            13.4%    15%
``quarter_contiguous``     8.971   2.447  2.034      0.606          0.140             3.744  5.087            33.7%    45%
``quarter_interleaved``    10.241  2.839  2.588      0.758          0.197             3.859  6.185            40.9%    45%
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======

The groups are the timer's (``report_power``), exactly as ``make power``
prints them. The table was first made on the same finished database by
``make power NETLIST_STAGE=finish`` in a build folder of its own, while the
sign-off run was still going. The power check of the ``make signoff`` then
printed exactly the same figures and ``POWER PASS``, from SAIF files equal
to those byte for byte.

Idle meets its limit by 1.6 points (0.235 mW). The limit is held on both
quarter runs, by 11.3 points on ``quarter_contiguous`` and by 4.1 points
(0.612 mW) on ``quarter_interleaved``. The interleaved map is the harder
case. It carries 120 of the 440 events against 80 for channels 0 to 95, and
its front-end gate stays open as at full load, because every fourth channel
leaves runs of only three disabled channels and the gate closes only from
the fifth slot after an enabled one.

Against release 1.0 (16.957 mW of standard cells at full load, 13.7%,
34.0% and 41.6%), full load is 1.852 mW lower and idle 0.299 mW lower.
Registers, combinational cells, macros and pads are within 0.07 mW of
release 1.0 in every run, so nearly all of the difference lies in the
clock network.

Sign-off's own power check in the release 1.1 run read 22.01 mW in all on
the same database and window (4.71 clock, 7.83 sequential, 2.60
combinational, 2.36 macros, 4.51 pads), from its own simulation of the
final netlist, against 23.86 mW in release 1.0.

Split by group
--------------

The tables in this section and under Macros come from ``make power-groups``
on the finished database of release 1.1 and the SAIF files of the first
``make power`` run above, which equal those of the ``make signoff``. The
clock network is traced from the clock pads through buffers, clock
balancing delay cells, gates and the three clock muxes. It comes within
0.003 mW of the timer's clock group in every run. Registers are every
flip-flop and latch, combinational cells are the rest.

Clock network by root gate, in mW ("below fine gates" counts the
fine-grain gates and the buffers under them):

===============================  =====  ========  =====  ==========  ===========
branch                           cells  workload  idle   quarter     quarter
                                                         contiguous  interleaved
===============================  =====  ========  =====  ==========  ===========
trunk, ungated                   121    1.487     1.487  1.487       1.487
trunk, below fine gates          1,455  0.728     0.256  0.434       0.499
front end                        15     0.176     0.002  0.047       0.176
front end, below fine gates      200    0.340     0.000  0.086       0.107
array, overlap and classifier    43     0.377     0.002  0.072       0.107
array, below fine gates          911    1.582     0.000  0.296       0.438
supervisor                       12     0.002     0.002  0.002       0.002
supervisor, below fine gates     112    0.000     0.000  0.000       0.000
BIST                             54     0.002     0.002  0.002       0.002
BIST, below fine gates           29     0.000     0.000  0.000       0.000
event clock (mux and buffers)    4      0.013     0.013  0.013       0.013
digitizer clock                  5      0.006     0.000  0.006       0.006
SPI clock                        36     0.000     0.000  0.000       0.000
===============================  =====  ========  =====  ==========  ===========

The ungated trunk and branch (93 buffers and 28 balancing delay cells)
draw 1.487 mW in every run, which is 9.8% of full load by itself. Together
with the trunk's fine-grain gates and the buffers below them (0.256 mW at
idle, 0.225 mW of it in the 130 gates themselves) and the 0.241 mW of
registers that run at idle, that makes 1.98 mW of the 2.031 mW idle total,
against the 2.266 mW that 15% of this full load allows. The event
divider's tap buffer hangs on the ungated tree and is counted there.

Clock network by role and cell at full load and at idle, in mW, against
release 1.0 (``make power-groups`` on the release 1.0 build of f1d2cf4,
whose database is that of the fourth full pass):

=====================================  =====  ========  =====  =====  ========  =====
cells                                  1.0    1.0       1.0    1.1    1.1       1.1
                                       count  workload  idle   count  workload  idle
=====================================  =====  ========  =====  =====  ========  =====
tree buffers, sg13g2_buf_2             10     0.062     0.062  1,599  1.805     0.168
tree buffers, sg13g2_buf_4             1,294  3.484     1.128  309    1.000     0.413
tree buffers, sg13g2_buf_8             1,142  1.656     0.095  92     0.775     0.531
buffers splitting 16-load tree roots   4      0.000     0.000  54     0.095     0.005
the builder's dummy loads (inverters)  320    0.045     0.023  0      \-        \-
balance delay cells and buffers        839    0.524     0.244  711    0.431     0.242
clock gates                            197    0.394     0.231  197    0.394     0.232
clock-pin buffers from repair          29     0.191     0.145  20     0.037     0.037
trunk and branch roots                 9      0.166     0.124  9      0.163     0.122
event tap and pad buffers              0      \-        \-     2      0.012     0.012
clock muxes and the rest               4      0.009     0.009  4      0.002     0.001
all                                    3,848  6.530     2.060  2,997  4.714     1.763
=====================================  =====  ========  =====  =====  ========  =====

The clock network draws 1.82 mW less than in release 1.0 at full load and
0.30 mW less at idle. Most of the saving is in the tree buffers (3.58 mW
against 5.20 mW). The tree was rebuilt for power as the specification's
Clock tree section describes. Its buffers stand up to 250 um apart in place
of 100 um, so the tree has 20 levels from the pad against 25, and every
tree buffer is sized by the load that it drives (sg13g2_buf_2 up to 45 fF,
sg13g2_buf_4 up to 90 fF and sg13g2_buf_8 above). A smaller buffer switches
less energy of its own and loads the level above less. 1,599 of the 2,000
tree buffers are now sg13g2_buf_2, where the builder of release 1.0 had
left sg13g2_buf_8 on 905 leaves. The builder adds no dummy loads, and the
balance takes 711 cells against 839. The event divider takes its clock
from an early tap of the ungated tree through a sg13g2_buf_4 of its own,
and the event clock mux drives the ``evt_clk`` pad through a sg13g2_buf_8
beside it, where in release 1.0 it drove the pad's wire itself.

The saving at idle is smaller. Of the 0.775 mW that the 92 remaining
sg13g2_buf_8 draw at full load, 0.531 mW is drawn at idle as well, so most
of them are on the ungated tree, and the tree buffers draw 1.112 mW at
idle against 1.285 mW. Because full load fell further, the idle ratio
moves only from 13.7% to 13.4%.

Clock network by tree level, counted in cells from the pad, in mW:

========  =====  ========  =====  ==========  ===========
levels    cells  workload  idle   quarter     quarter
                                  contiguous  interleaved
========  =====  ========  =====  ==========  ===========
1 to 8    71     0.353     0.222  0.253       0.280
9 to 11   144    0.968     0.757  0.800       0.848
12 to 13  425    0.631     0.332  0.411       0.492
14 to 15  722    1.383     0.193  0.437       0.574
16        674    0.640     0.200  0.304       0.334
17        479    0.474     0.041  0.143       0.180
18 to 20  482    0.264     0.019  0.098       0.131
========  =====  ========  =====  ==========  ===========

Registers and combinational cells by unit, in mW. Flat synthesis leaves
combinational cells without a hierarchical name, so each is counted with
the unit of the first register or macro that its outputs reach. The core
top level holds the macro output registers and the control between units.

========================  =========  ==========  =============  ========  =====  ==========  ===========
unit                      registers  registers   combinational  workload  idle   quarter     quarter
                                     (workload)  (workload)     total            contiguous  interleaved
========================  =========  ==========  =============  ========  =====  ==========  ===========
overlap                   1,263      3.627       0.070          3.698     0.007  0.792       0.988
projection                802        1.355       1.092          2.447     0.003  0.484       0.641
core top level            2,248      0.978       0.464          1.442     0.049  0.414       0.504
biquad                    388        0.905       0.461          1.366     0.001  0.355       0.516
macro wrappers            578        0.299       0.315          0.613     0.024  0.145       0.146
digitizer receiver        108        0.198       0.017          0.215     0.030  0.187       0.216
history                   98         0.135       0.017          0.152     0.049  0.086       0.091
registers and SPI         258        0.033       0.077          0.110     0.033  0.047       0.054
detector                  67         0.069       0.037          0.106     0.000  0.028       0.044
classifier                669        0.063       0.011          0.073     0.002  0.015       0.019
queue                     364        0.065       0.007          0.073     0.010  0.024       0.062
event FIFO and sender     52         0.040       0.009          0.049     0.044  0.045       0.045
BIST, resets, ports       31         0.016       0.025          0.040     0.015  0.020       0.019
supervisor                357        0.003       0.002          0.005     0.001  0.001       0.001
centroid arbiter          11         0.003       0.000          0.003     0.000  0.001       0.001
========================  =========  ==========  =============  ========  =====  ==========  ===========

The overlap stage's window registers and the projection array take 59% of
the registers' and combinational cells' power at full load. At idle the
units draw 0.267 mW. The largest shares are the core top level and the
history (0.049 mW each), the event sender with the event clock divider
(0.044 mW), the SPI and control registers (0.033 mW) and the digitizer
receiver (0.030 mW).

Macros
------

Macro power in mW. Every figure here is an estimate (abstract Liberty and
behavioural model). The macros see the same accesses as in release 1.0,
and their figures are unchanged.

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
                                        the finished database of release 1.1
macro enabled without an access         none on any of the ten macros over the whole ``workload`` run
                                        of release 1.1 (168,088 ``A_CLK`` and 532 ``A_BIST_CLK`` edges
                                        each), ``scripts/sram_enables.py``, the check of
                                        ``make sram-enables NETLIST_STAGE=finish``
======================================  ================================================================

Both rows are the lines that the ``make signoff`` of release 1.1 printed
for its own checks (``clock gating: 7205 of 7293 registers behind a clock
gate`` and ``SRAM ENABLES PASS``). The RTL is that of release 1.0, so the
gates and the registers behind them are the same.

Each check has a target on a damaged input that it must fail:
``make check-gating-fault`` bypasses every gate, and
``make sram-enables-fault`` ties the basis ``A_MEN`` high. Neither was
run on this database.

Static IR drop
--------------

Sign-off's ``ir`` check in the release 1.1 run solved each core rail of
the finished database at full load, with the six VDD or six VSS bond pads
on TopMetal2 as ideal sources and the macros' and standard cells' power of
its own ``workload`` simulation (17.5 mW, the pads' own current left out).
Its limit of 1.6% at full load is the specification's 2% at 1.25 times full
load. A static solution scales with the current, so the drop at 1.25 times
is 1.25 times the figure at full load. That scaling is derived and was not
run. The figures are estimates, because the macros' share of the current
rests on their abstract Liberty power tables.

=====  ============================  ===================  ========================================================================
rail   full load                     1.25 times full      worst spot
                                     load (derived)
=====  ============================  ===================  ========================================================================
VDD    1.95 mV (0.163%)              2.44 mV (0.203%)     ``u_core.basis_dout[51]$_DFF_P_``, (2120.32, 1017.31) um
VSS    1.51 mV (0.125%)              1.88 mV (0.157%)     ``clkbuf_3_5_0_clock_ungated16291``, (1195.64, 1504.74) um
=====  ============================  ===================  ========================================================================

The VDD spot is a basis output register, about 800 um east and 300 um
south of the core's centre. The VSS spot is a buffer of the ungated clock
tree, about 190 um north of the centre. Release 1.0 read 2.18 mV (0.182%)
on VDD and 1.63 mV (0.136%) on VSS, both at buffers of the basis output
registers' clock. The I/O supplies feed no logic cell and were not
analysed.

Refreshing this note
--------------------

After a full run, ``make power NETLIST_STAGE=finish`` gives the workload
table and the ratios. ``make power-groups`` then gives the branch, role,
tree-level, unit and macro tables, one report a run in
``build/netlist/finish`` (``RUN.groups.txt``), from
``scripts/power_groups.tcl``. ``POWER_GROUPS_DIR`` points it at the SAIF
files of another build folder of the same database. It reads the same SAIF
files and the hand-off's typical SPEF, which is the extraction that
``make power`` makes, so its totals equal those of ``make power`` to the
last digit. The tables above join its levels into bands, and its roles
and its units (the second level of the instance names) into the rows
shown.

The IR figures are sign-off's ``ir`` items of the same run, and the gating
and enable rows come from ``make check-gating`` and ``make sram-enables``.

Not checked
-----------

- Glitch power, which zero-delay simulation cannot show.
- Seeds other than 1, and the slow and fast corners.
- The static drop at 1.25 times full load as a run of its own, and any
  dynamic drop.
- The macros' power beyond their Liberty tables.

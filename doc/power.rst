Dursley-SPS power note
======================

The core clock reaches the logic through four root-level clock gates and,
below them, 177 fine-grain gates (``sg13g2_slgcp_1``) that synthesis added
per register enable. The front-end gate closes once no sample is pending and
the last history write is done, the array gate while no complete window is
queued and no record is in flight, the supervisor gate between its visits,
and the BIST gate outside test. The trunk from the ``clk_core`` pad to these
gates, the fine-grain gates hung directly on it and about 190 registers
without a gate keep running whatever the load. Each macro's ``A_MEN`` is
high only in a cycle that reads or writes it.

The limits apply to the standard cells alone (total less macros and pads):
idle at most 15% and quarter load at most 45% of full load. Static drop must
stay within 2% per rail at 1.25 times full load, fed from the six VDD and
six VSS core pads.

Every figure in this note comes from one run, the clean run of
``make signoff`` from a checkout of commit bffe0c9 (RTL of 7e53f91,
``WINDOW_POSITIONS`` = 1), on its finished database. The activity comes
from the testbench stimulus of that commit, in which the sustained burst of
the ``workload`` run fires channels 0 to 119 only. A stimulus spread over
all 384 channels will change every figure here, and above all the
quarter-load ratio, so the tables must be refreshed from the next full run.

Method
------

==================  ==========================================================================
item                setting
==================  ==========================================================================
netlist             final netlist written from ``finish.odb`` (``make power NETLIST_STAGE=finish``)
simulation          Verilator, zero delay, seed 1, the kit's cell functions from Liberty, the
                    kit's behavioural macro models
activity            SAIF over each run's window (below), read with scope
                    ``netlist_tb/bench/dut``; 168,041 pins annotated, 32 bond-pad pins not
                    (99.98%)
corner              typical, 1.20 V, 25 C (``sg13g2_stdcell_typ_1p20V_25C``)
wires               extracted from the routed database, no corner scaling
constraints         functional mode, clocks propagated
==================  ==========================================================================

=========================  ==========================================  ====================  ======
run                        stimulus                                    window (us)           events
=========================  ==========================================  ====================  ======
``workload``               sustained burst on channels 0 to 119, all   554.3 to 1,020.9      256
                           channels enabled
``idle``                   digitizer stopped                           606.1 to 646.1        1
``quarter_contiguous``     same burst, channels 0 to 95 enabled        554.3 to 1,020.9      173
``quarter_interleaved``    same burst, every fourth channel enabled    579.8 to 1,046.4      53
=========================  ==========================================  ====================  ======

The one event of the idle run is a lone spike that must still be sorted
with the gates closed.

Workloads
---------

Figures in mW. Macro figures are estimates, because they rest on the
macros' abstract Liberty power tables and their behavioural models.

=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======
run                        total   clock  registers  combinational  macros            pads   standard cells   of full  limit
                                                                    (estimate)
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======
``workload``               25.845  7.303  8.437      3.179          2.457             4.469  18.919           100%     \-
``idle``                   7.024   2.647  0.740      0.027          0.008             3.601  3.414            18.0%    15%
``quarter_contiguous``     17.766  5.416  5.444      1.793          0.940             4.173  12.653           66.9%    45%
``quarter_interleaved``    11.167  3.910  2.589      0.746          0.141             3.780  7.245            38.3%    45%
=========================  ======  =====  =========  =============  ================  =====  ===============  =======  ======

The groups are the timer's (``report_power``), exactly as ``make power``
prints them.

Idle misses its limit by 3.0 points (0.576 mW), and quarter load on
``quarter_contiguous`` misses by 21.9 points. Both misses stand in
``signoff/pending``. The contiguous quarter (channels 0 to 95) carries 173
of the 256 events, 80% of the firing channels of this stimulus, so its
ratio measures the stimulus more than the gating. ``quarter_interleaved``
fires 30 of the 120 channels and meets the limit. The limit is held on
``quarter_contiguous``.

Sign-off's own power check read 25.87 mW in all on the same database and
window (7.29 clock, 8.48 sequential, 3.18 combinational, 2.46 macros, 4.46
pads), from its own simulation of the final netlist.

Split by group
--------------

The clock network is traced from the clock pads through buffers, clock
balancing delay cells, gates and the three clock muxes. It comes within
0.009 mW of the timer's clock group in every run. Registers are every flip-flop
and latch, combinational cells are the rest.

Clock network by root gate, in mW ("below fine gates" counts the
fine-grain gates and the buffers under them):

===============================  =====  ========  =====  ==========  ===========
branch                           cells  workload  idle   quarter     quarter
                                                         contiguous  interleaved
===============================  =====  ========  =====  ==========  ===========
trunk, ungated                   230    2.367     2.367  2.367       2.367
trunk, below fine gates          1,266  0.775     0.239  0.561       0.423
front end                        18     0.226     0.002  0.060       0.226
front end, below fine gates      254    0.583     0.000  0.147       0.169
array, overlap and classifier    56     0.602     0.002  0.408       0.126
array, below fine gates          1,121  2.709     0.001  1.830       0.556
supervisor                       8      0.002     0.002  0.002       0.002
supervisor, below fine gates     137    0.000     0.000  0.000       0.000
BIST                             61     0.002     0.002  0.002       0.002
BIST, below fine gates           25     0.000     0.000  0.000       0.000
event clock (mux and buffers)    7      0.025     0.025  0.025       0.025
digitizer clock                  5      0.006     0.000  0.006       0.006
SPI clock                        50     0.000     0.000  0.000       0.000
===============================  =====  ========  =====  ==========  ===========

The ungated trunk (180 buffers and 50 balancing delay cells) draws
2.367 mW in every run, which is 12.5% of full load by itself. Together
with the trunk's fine-grain gates and the buffers below them (0.239 mW at
idle) and the 0.740 mW of registers that run at idle, that makes 3.35 mW
against the 2.84 mW that 15% of this full load allows.

Clock network by tree level, counted in cells from the pad, in mW:

========  =====  ========  =====  ==========  ===========
levels    cells  workload  idle   quarter     quarter
                                  contiguous  interleaved
========  =====  ========  =====  ==========  ===========
1 to 8    98     0.338     0.287  0.323       0.302
9 to 12   185    1.119     0.611  0.941       0.744
13 to 15  888    2.525     1.520  2.098       1.928
16 to 17  954    0.901     0.196  0.609       0.398
18 to 19  857    2.315     0.023  1.392       0.509
20 to 21  256    0.097     0.000  0.045       0.022
========  =====  ========  =====  ==========  ===========

Registers and combinational cells by unit, in mW. Flat synthesis leaves
combinational cells without a hierarchical name, so each is counted with
the unit of the first register or macro that its outputs reach. The core
top level holds the macro output registers and the control between units.

========================  =========  ==========  =============  ========  =====  ==========  ===========
unit                      registers  registers   combinational  workload  idle   quarter     quarter
                                     (workload)  (workload)     total            contiguous  interleaved
========================  =========  ==========  =============  ========  =====  ==========  ===========
overlap                   1,263      3.815       0.087          3.902     0.007  2.732       0.768
projection                802        1.430       1.497          2.927     0.003  1.994       0.551
core top level            2,248      1.176       0.618          1.794     0.259  1.110       0.650
biquad                    388        0.913       0.488          1.401     0.001  0.363       0.527
macro wrappers            578        0.357       0.343          0.700     0.073  0.370       0.185
digitizer receiver        108        0.197       0.017          0.214     0.095  0.187       0.215
history                   98         0.159       0.013          0.172     0.084  0.113       0.119
detector                  67         0.074       0.042          0.116     0.000  0.030       0.049
classifier                669        0.071       0.014          0.085     0.002  0.054       0.015
queue                     367        0.077       0.005          0.082     0.074  0.078       0.076
registers and SPI         258        0.052       0.043          0.095     0.058  0.083       0.066
centroid arbiter          11         0.054       0.000          0.054     0.054  0.054       0.054
event FIFO and sender     52         0.044       0.011          0.055     0.050  0.054       0.051
supervisor                357        0.002       0.003          0.005     0.001  0.003       0.001
BIST, resets, ports       21         0.016       0.007          0.023     0.015  0.020       0.016
========================  =========  ==========  =============  ========  =====  ==========  ===========

The overlap stage's window registers and the projection array take 59% of
the registers' and combinational cells' power at full load. At idle the
units draw 0.776 mW, mostly in registers without a clock gate: the core top
level, the digitizer receiver, the history and queue counters, the centroid
arbiter, the SPI registers and the event sender.

Macros
------

Macro power in mW. Every figure here is an estimate (abstract Liberty and
behavioural model).

==============  ========  =====  ==========  ===========
macro           workload  idle   quarter     quarter
                                 contiguous  interleaved
==============  ========  =====  ==========  ===========
basis           1.684     0.001  0.773       0.075
filter          0.390     0.001  0.036       0.038
history 0       0.124     0.001  0.040       0.008
history 1       0.123     0.001  0.040       0.008
history 2       0.113     0.001  0.038       0.009
centroid 0      0.006     0.001  0.003       0.001
centroid 1      0.006     0.001  0.004       0.001
centroid 2      0.007     0.001  0.004       0.001
events          0.002     0.001  0.001       0.000
queue           0.001     0.000  0.001       0.000
all ten         2.457     0.008  0.940       0.141
==============  ========  =====  ==========  ===========

The basis draws 69% of the macros' power at full load, and it follows the
number of spikes sorted (173 events in ``quarter_contiguous``, 53 in
``quarter_interleaved``).

Clock gating and SRAM enables
-----------------------------

======================================  ================================================================
check                                   result on the finished database of the clean run of bffe0c9
======================================  ================================================================
flops behind a clock gate               7,097 of 7,286 (97.4%, at least 90%), ``make check-gating``
macro enabled without an access         none on any of the ten macros over the whole ``workload`` run
                                        (121,981 ``A_CLK`` and 531 ``A_BIST_CLK`` edges each),
                                        ``make sram-enables NETLIST_STAGE=finish``
======================================  ================================================================

Each check has a target on a damaged input that it must fail:
``make check-gating-fault`` bypasses every gate, and
``make sram-enables-fault`` ties the basis ``A_MEN`` high. Neither was
run on this database.

Static IR drop
--------------

Sign-off's ``ir`` check solved each core rail of the finished database at
full load, with the six VDD or six VSS bond pads on TopMetal2 as ideal
sources and the macros' and standard cells' power of its own ``workload``
simulation (21.4 mW, the pads' own current left out). Its limit of 1.6% at
full load is the specification's 2% at 1.25 times full load. A static
solution scales with the current, so the drop at 1.25 times is 1.25 times
the figure at full load. That scaling is derived and was not run.

=====  ============================  ===================  ==============================================
rail   full load                     1.25 times full      worst spot
                                     load (derived)
=====  ============================  ===================  ==============================================
VDD    2.86 mV (0.238%)              3.57 mV (0.298%)     ``hold17406``, (1456.52, 1523.65) um
VSS    1.96 mV (0.163%)              2.45 mV (0.204%)     ``clkbuf_3_5_0__32182_``, (1469.64, 1541.86) um
=====  ============================  ===================  ==============================================

Both worst spots lie about 250 um northeast of the core's centre, in the
part of the core farthest from the pads. The I/O supplies feed no logic
cell and were not analysed.

Refreshing this note
--------------------

After a full run, ``make power NETLIST_STAGE=finish`` gives the workload
table and the ratios. ``make power-groups`` then gives the branch, tree-level
and unit tables, one report a run in ``build/netlist/finish``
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
- A stimulus spread over all 384 channels, which the testbench does not
  yet have at bffe0c9.

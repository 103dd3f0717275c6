Dursley-SPS integration notes
=============================

Dursley-SPS is delivered as a complete chip, ``dursley_chip``, with its own
pad ring of 72 pads, so integration is at the board and the package. The
chip is one flat design with no hardened block inside it, so flat timing
across a hierarchy has nothing to judge, and every timing figure below is
that of the whole chip. The position, cell and bond pad of every pad are in
the Dursley-SPS pad list, which ``make pad-list`` generated from the
finished database of release 4.0 and checked against the floorplan's pad
order. The function and the register map at the pads are in the
Dursley-SPS interface specification.

Every result in these notes comes from the build of release 4.0, or
from the commands named below on that build. ``make finish handoff`` of
commit be5b614 from a clean checkout into an empty build folder on 8 flow
threads built it, and ``make signoff`` of the release commit a0784ce then
ran in the same checkout and folder, where every flow stage was up to date
by the content of its inputs. The commits between be5b614 and a0784ce
change no design or flow input. Release 4.0 is revision D. It is built
from its own sources through every stage of the flow, from synthesis to
the sealed GDS, and needs a full mask set of its own. It is not a change
in metal of an earlier release. Revision D differs from revision C only in
the filter mend given under Design freeze and in ``LAYER_REVISION``, and
it keeps revision B's clock plan, the clock tree of the specification's
Clock tree section, inside the die outline of the RTL freeze. The pads, port budgets and board conditions below are those of
release 1.0.

A host tells the dies apart by ``BUILD`` (address 0x17). It holds
``WINDOW_POSITIONS`` in [1:0], ``LAYER_REVISION`` in [7:4] and
``METAL_REVISION`` in [11:8], and every other bit reads 0.

==========  ======================  ====================  ====================  ==============
release     ``WINDOW_POSITIONS``    ``LAYER_REVISION``    ``METAL_REVISION``    ``BUILD``
==========  ======================  ====================  ====================  ==============
1.0 to 1.2  1                       0                     0                     0x00000001
1.3         1                       0                     1                     0x00000101
2.0         1                       1                     0                     0x00000011
3.0         1                       2                     0                     0x00000021
4.0         1                       3                     0                     0x00000031
==========  ======================  ====================  ====================  ==============

The sign-off run of that ``make signoff`` (``signoff run
signoff/dursley.toml``) read SIGNOFF OPEN: 30 checks passed, ``routing``
is open on its ``tool:`` row, and ``frozen``, ``rebuilt`` and ``levels``
do not apply. The release run (``signoff run --release``) on the same
build read SIGNOFF FAIL on that row alone. The chip is therefore not
signed off. Its checks stood as follows:

=====================================================  ==================================================
checks                                                 result
=====================================================  ==================================================
``lock``, ``design``, ``size``, ``structure``,         passed, every item
``crossings``, ``bench``, ``antenna``, ``placement``,
``grid``, ``parasitics``, ``electrical``,
``coverage``, ``slack``, ``corners``, ``equiv``,
``constrained``, ``clocks``, ``exceptions``, ``sdc``,
``gatesim``, ``power``, ``macros``, ``ir``,
``mutants``, ``rtl``, ``lvs``, ``drc``, ``goals``,
``faults``, ``record``
``routing``                                            open on its ``tool:`` row (``top_layer``) alone,
                                                       5 of 6 items passed
``frozen``, ``rebuilt``, ``levels``                    not applicable
=====================================================  ==================================================

``routing`` is open on its ``tool:`` row, as in every release, because
the command counts the 32 bond-pad ports on TopMetal2 as signal routing
(``32 nets above Metal5: adc_clk on TopMetal2 at 105.000 1152.000 um`` and
the rest). ``frozen`` does not apply, because revision D is built whole
and its configuration freezes nothing. The timing figures below are read
from sign-off's own timing tables (``timing/MODE/CORNER/sta.tsv`` in its
output folder), one corner a session with extracted wires and 5% OCV:

=====================================  =================================================================
item                                   release 4.0
=====================================  =================================================================
setup at slow, func                    +0.268 ns, ``u_core.u_projection.slot[2]`` into a clock-gate
                                       enable
setup at slow, shift                   +4.772 ns, from ``rst_n``
hold at fast, func                     +0.111 ns, ``u_core.refractory[0]`` into the scan input of a
                                       BIST compare register
hold at fast, shift                    +0.110 ns, an SPI holding register into the scan input of
                                       ``u_core.host_read_data[5]``
hold at slow, func and shift           +0.236 ns, an SPI register into the scan input of the SPI bit
                                       counter (shift mode)
hold at fast, ``clk_core`` into        +0.152 ns at least (``u_core.u_event_tx.next_data[1]`` into
``evt_clk``                            ``core_evt_data[1]``)
=====================================  =================================================================

The project's own checks, which ``make signoff`` runs after sign-off on
the finished database and its hand-off views, every one passed: scan shift,
four-state, netlist BIST, power, SRAM enables, clock gating, floorplan,
clock skew, spare pool, the sorter reset at idle on the final netlist,
the hand-off read-back and the pad list. The copy of the final netlist
with the array gate held open in the sorter reset at idle failed as it
must. The fault targets of the read-back (an abstract without
``spi_miso``) and of the pad list (``spi_sclk`` and ``spi_cs_n``
swapped), which ``make signoff`` does not run, were run by their make targets on the
same build afterwards and failed as they must.

Supplies
--------

The core and the I/O ring have separate supplies. Every supply pad must be
bonded, because the core grid is fed only from its pads and the static drop
given in the Dursley-SPS power note assumes all six VDD and six VSS pads.

======  =======  =====  =====================  ====  ====  =====  =====
supply  nominal  pads   pad cell               west  east  south  north
======  =======  =====  =====================  ====  ====  =====  =====
VDD     1.2 V    6      ``sg13g2_IOPadVdd``    1     1     2      2
VSS     0 V      6      ``sg13g2_IOPadVss``    1     1     2      2
IOVDD   3.3 V    14     ``sg13g2_IOPadIOVdd``  2     2     3      7
IOVSS   0 V      14     ``sg13g2_IOPadIOVss``  2     2     3      7
======  =======  =====  =====================  ====  ====  =====  =====

The core pads feed a ring of TopMetal1 and TopMetal2 (10 um wide) around
the core and a mesh of 4 um straps on a 75.6 um pitch in both top metals,
which reaches the standard-cell rails on Metal1 and, through Metal5 straps,
the supply bars of the ten macros. The I/O supply is carried by the pad
ring's own abutted rails. Signal inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The instance names are those of
``rtl/dursley_chip.sv``.

Process-monitor keep-out
------------------------

The northeast 300 x 300 um of the core, from (1967.04, 1968.00) to
(2267.04, 2268.00) um measured from the die's southwest corner, is reserved
for the process monitor. It holds no row, cell, routing, grid metal or fill
below TopMetal2. Only the TopMetal2 straps of the core grid, and TopMetal2
fill, cross it. The chip has no port or net for the monitor. The project's
floorplan check holds the finished database to this keep-out (rows, cells
and every layer below TopMetal2). ``make check-floorplan`` passed on the
finished database of release 4.0, with no row, instance, wire or via below
TopMetal2 in the keep-out.

Clocks and reset
----------------

==============  ===========  ===========================================================
clock           frequency    source
==============  ===========  ===========================================================
``clk_core``    115.2 MHz    headstage oscillator, pad ``clk_core`` (25 MHz in scan shift)
``adc_clk``     11.52 MHz    digitizer, forwarded with its data, asynchronous to the core
``spi_sclk``    20 MHz max   SPI host, idles low, asynchronous to the core
``evt_clk``     28.8 MHz     ``clk_core`` divided by 4, forwarded with the event bus
==============  ===========  ===========================================================

The board must bring the chip up in this order:

1. Supplies up, with ``rst_n`` low, ``scan_en`` and ``test_mode`` low.
2. ``clk_core`` running at 115.2 MHz before ``rst_n`` rises. ``rst_n``
   asserts asynchronously and is released through a two-flop synchronizer
   in the ``clk_core`` and ``adc_clk`` domains.
3. After the release the initialization pass clears the ten macros in 512
   core cycles (4.4 us). Until it ends, an SPI write is discarded and a read
   returns zero, and the digitizer port takes no sample. The host polls
   ``STATUS`` until ``INIT_DONE`` is set, then loads the registers and the
   basis.
4. ``adc_clk`` must run for at least two cycles after ``rst_n`` rises before
   samples are taken. The first sweep starts at the next ``adc_frame``
   after ``INIT_DONE``, and windows are valid 16 sweeps later
   (``HISTORY_VALID``).

The SPI registers are cleared directly by ``rst_n`` and by ``spi_cs_n``
high, because ``spi_sclk`` idles low and a synchronizer on it would hold
reset into the first transaction. A transaction during which ``rst_n`` was
low is ignored to its end, so the host starts the first transaction after a
reset with a fresh falling edge of ``spi_cs_n``. ``spi_cs_n`` must stay high
for at least 100 ns between transactions. The digitizer counts as stopped
after 64 core cycles without a sample, and a restart is a history gap.

No control output is unknown after reset. The four-state simulation of the
final netlist of release 4.0 (``make four-state
FOUR_STATE_DESIGN=finish``) ran 70,428 core cycles after reset, through the
initialization pass and 16 sweeps with six planted spikes, and found no
control output unknown. The six events on the bus matched the reference
model.

A sorter reset (``SORT_RESET``) may be issued while the chip is idle with
every clock gate closed. The run ``sorter_idle_reset`` issues one with the
30 gates of the RTL watched closed for 20 us before and after it, and then
sorts again. The run is part of ``make bench`` on the RTL. On the
final netlist of release 4.0 (``make netlist-idle-reset``) it passed with
42 events, and on a copy of that netlist with the array gate held open it
failed as it must, the gated clocks rising 2,304 times in 20 us.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are built as the specification's Clock tree section
describes, and the event registers take their clock from the event clock
divider. The table gives the late arrival of the rising edge at the clock
pins, counted from the clock's pad, on the finished database with
extracted wires and the 5% late derate, one corner a session. It is the
report of ``make clock-skew CLOCK_STAGE=finish`` on the finished database
of release 4.0.

=======================  =====  ===============================  ===============================
sinks                    count  slow (ns)                        fast (ns)
=======================  =====  ===============================  ===============================
``clk_core`` registers   7,260  3.539 to 4.021, mean 3.747       1.407 to 1.634, mean 1.515
``clk_core`` macro pins  20     3.564 to 3.797, mean 3.672       1.449 to 1.546, mean 1.501
``evt_clk`` registers    10     3.585 to 3.625, mean 3.605       1.466 to 1.483, mean 1.475
``adc_clk`` registers    14     2.475 to 2.507, mean 2.491       1.407 to 1.422, mean 1.415
``spi_sclk`` registers   88     1.116 to 1.668, mean 1.442       0.433 to 0.642, mean 0.554
=======================  =====  ===============================  ===============================

The ``clk_core`` registers spread over 0.483 ns at slow, and 98% of them
over 0.390 ns, within the specification's aim of about 0.5 ns. At fast
the figures are 0.226 ns and 0.171 ns. The macro clock pins are aimed
0.15 ns ahead of the register target, and their mean lies 0.075 ns ahead
of the registers' mean at slow. The one ``clk_core`` port register, the
first stage of the ``evt_ready`` synchronizer, is reached 0.014 ns after
the mean at slow and 0.083 ns after it at fast.

The event registers are clocked from the event clock divider, whose own
clock pin is fed from a tap of the ungated tree. They are reached
0.142 ns ahead of the mean ``clk_core`` register at slow and 0.040 ns
ahead at fast. In release 1.0 they were clocked about 3.2 ns after the
core registers that launch into them. Hold into the event registers
therefore needs no delay cell on their data.

Board conditions
----------------

The constraints assume these conditions at the pads in both modes. No
driving cell is given at the inputs, so an input is modelled only by its
transition.

===========================================================  ==========================
ports                                                         condition
===========================================================  ==========================
every input (clocks, ``rst_n``, data, ``evt_ready``)          1.0 ns transition
``evt_clk``, ``evt_frame``, ``evt_valid``, ``evt_data``,      10 pF load
``spi_miso``
``scan_en``, ``test_mode``                                    tied low in operation
``evt_ready``                                                 may be tied high
===========================================================  ==========================

The output pads' Liberty limit on load lies below 10 pF, but their delay
tables reach it, so sign-off holds those pins to the SDC's load and the
tables' range.

Port timing
-----------

Delays count from the named clock edge at its pad: ``adc_clk``,
``spi_sclk`` and ``clk_core`` at their input pads, and the forwarded
``evt_clk`` at its output pad. Every clock has 0.26 ns of setup and
0.05 ns of hold uncertainty, and every path carries 5% on-chip variation.

Functional mode (``func``):

==========================  =====  ================================  ========  ==========================
ports                       dir    clock and edge                    min (ns)  max (ns)
==========================  =====  ================================  ========  ==========================
``adc_frame``,              in     ``adc_clk`` rising, captured on   0         35.0
``adc_data[9:0]``                  the falling edge
``spi_cs_n``, ``spi_mosi``  in     ``spi_sclk`` rising               0         25.0
``spi_miso``                out    ``spi_sclk`` rising               0         25.0
``evt_frame``,              out    ``evt_clk`` rising at its pad     0         15.6
``evt_valid``,                     (``evt_clk_forwarded``)
``evt_data[7:0]``
``rst_n``, ``evt_ready``    in     none, asynchronous                no hold   8.68 to the synchronizer
``scan_en``, ``test_mode``  in     none, held at 0                   \-        \-
==========================  =====  ================================  ========  ==========================

Scan shift mode (``shift``, ``clk_core`` at 40 ns, ``scan_en`` and
``test_mode`` held at 1):

==========================  =====  ================================  ========  ==========================
ports                       dir    clock and edge                    min (ns)  max (ns)
==========================  =====  ================================  ========  ==========================
``adc_frame``,              in     ``clk_core`` rising at its pad    0         12.0
``adc_data[9:0]``,
``spi_cs_n``, ``spi_mosi``
``evt_frame``,              out    ``clk_core`` rising at its pad    0         12.0
``evt_valid``,
``evt_data[7:0]``,
``spi_miso``
``evt_clk``                 out    ``clk_core`` divided by 1         \-        \-
``rst_n``, ``evt_ready``    in     none, asynchronous                no hold   8.68 to the synchronizer
==========================  =====  ================================  ========  ==========================

``adc_clk`` and ``spi_sclk`` are not clocks in shift mode. No capture mode
is constrained, so at-speed capture is not timed.

Digitizer bus
~~~~~~~~~~~~~

The digitizer changes the bus up to 35 ns after the rising edge of
``adc_clk``, and the chip takes it on the falling edge, 43.4 ns after the
rising edge. That leaves 8.4 ns for the pad, the wire to the capture
register, setup and uncertainty. The capture needs about 36.3 ns of the
half period in all, so the digitizer may run up to 15% fast.

SPI
~~~

The host drives ``spi_mosi`` and ``spi_cs_n`` within 25 ns of a rising edge
of ``spi_sclk``, and the chip samples them on the next rising edge. MISO is
launched on a rising edge and sampled by the host on the next one, so at
20 MHz the chip has 25 ns of the 50 ns period for clock insertion, the
register and the output pad into 10 pF, and the host keeps 25 ns of setup.
``spi_cs_n`` must fall at least 25 ns (half a period at 20 MHz) before the
first rising edge of ``spi_sclk``, because the SPI registers leave reset on
that falling edge and the release is timed as recovery against
``spi_sclk``.

Event bus
~~~~~~~~~

``evt_clk`` and the event outputs leave through the same output pad cell.
The outputs are launched on the rising edge of the divided clock that
leaves on ``evt_clk`` and are sampled by the receiver on the next rising
edge of ``evt_clk``. The chip has 34.72 - 15.6 = 19.1 ns from an edge of
``evt_clk`` at its pad to valid outputs. The outputs never change before
that edge at the pads (minimum output delay 0 ns), so the receiver may
need no hold time beyond zero at the chip's pins. ``evt_ready`` is
synchronized into the core and may change at any time. At most one event
begins after it falls.

The event registers are clocked a little ahead of the core registers (see
Clock insertion and skew), so the outputs follow the edge that leaves on
``evt_clk`` by the registers' clock-to-output and the pad. The output pad's
rising edge into 10 pF is about 0.77 ns slower than its falling edge at the
fast corner, so an output that falls would reach its pad ahead of the
rising edge of ``evt_clk``. Three ``sg13g2_dlygate4sd3_1`` ahead of each of
the ten event output pads hold it back, by about 0.9 ns at fast and 1.8 ns
at slow out of the 19.1 ns budget. The flow leaves the event clocks out of
its own hold repair, so the hold at the event registers and pads is judged
by sign-off alone, one corner a session. In sign-off's timing tables of
release 4.0 the hold at the event pads is met by 0.394 ns at fast and
1.682 ns at slow (``evt_frame``), and setup there by 14.911 ns at slow
(``evt_data[1]``). In ``make clock-skew CLOCK_STAGE=finish`` the ten event
registers lie within 0.040 ns of each other at slow and 0.017 ns at fast.

Test mode and scan
------------------

With ``test_mode`` high every register is clocked from ``clk_core`` through
the clock muxes, and asynchronous resets come straight from ``rst_n``.
With ``scan_en`` also high, eight chains shift from ``adc_data[k]`` to
``evt_data[k]`` (k = 0 to 7) at up to 25 MHz. ``rst_n`` is held high while
shifting. In this mode the digitizer, SPI and event registers take
``clk_core`` from early taps of the clock tree, so that they are clocked
with the core registers. Sign-off allows the port registers of shift mode
1.2 ns from the mean arrival of the core registers. In the sign-off run of
release 4.0 they lie within 0.321 ns of it at slow, 0.259 ns at typical
and 0.403 ns at fast (27 port registers).

=====  ===============  ================  =====  =====================  ============
chain  scan input       scan output       flops  falling-edge flops     shift cycles
=====  ===============  ================  =====  =====================  ============
0      ``adc_data[0]``  ``evt_data[0]``   921    1                      920
1      ``adc_data[1]``  ``evt_data[1]``   921    2                      920
2      ``adc_data[2]``  ``evt_data[2]``   921    2                      920
3      ``adc_data[3]``  ``evt_data[3]``   920    2                      919
4      ``adc_data[4]``  ``evt_data[4]``   920    1                      919
5      ``adc_data[5]``  ``evt_data[5]``   920    2                      919
6      ``adc_data[6]``  ``evt_data[6]``   920    2                      919
7      ``adc_data[7]``  ``evt_data[7]``   920    2                      919
=====  ===============  ================  =====  =====================  ============

The scan stage stitches the chains after placement, and the tree stage
stitches them again by clock leaf once the tree is built, keeping each
chain's length, its falling-edge head, its scan input and its scan-out
mux. The table is the tree stage's report of the release 4.0 build
(``build/flow/reports/scan_restitch.txt``), and it must be taken from the
report of the run that is delivered. The order of the flops inside a
chain follows the clock leaves, so it changes with each build. The eight
chains hold all 7,363 flops of the design. The 143 spare flops are on no
chain. Every chain begins with falling-edge digitizer registers, whose
head takes its bit half a cycle after the tester drives it, so a bit
leaves a chain one cycle less than its flop count after it was driven
(the shift cycles above). A shift simulation through all eight chains of
the final netlist of release 4.0 (``make scan-shift SCAN_STAGE=finish``)
passed, with every pattern leaving its chain after the shift cycles in
the table. No ATPG pattern set is delivered.

Memory BIST
-----------

Memory BIST runs in functional mode and is started over SPI by writing
``BIST_START`` to ``COMMAND``. It runs March C- on all ten macros in
parallel through their BIST ports, holds the sorter reset and refuses host
SRAM access for the whole run. The host polls ``STATUS`` until
``BIST_DONE`` is set and reads ``BIST_FAIL``, one bit per macro. A passing
run leaves every macro cleared, so the basis must be loaded again. Each
macro's compare result is registered once before it joins ``BIST_FAIL``,
and the run ends a cycle later to wait for the last one, so ``BIST_FAIL``
is complete when ``BIST_DONE`` is set. The netlist BIST run on the final
netlist of release 4.0 (``make netlist-bist NETLIST_STAGE=finish``) read
``BIST_FAIL`` 000, and sorting resumed after it (80 events).

Hand-off views
--------------

``make handoff`` writes the views of the finished chip to
``build/flow/handoff``, and ``make signoff`` builds them on its way. None
of them is committed.

===============================================  ===============================================================
file                                             content
===============================================  ===============================================================
``dursley_chip.gds``                             layout with seal ring and density fill
``dursley_chip.v``                               final netlist without fill cells, for simulation and timing
``dursley_chip.fill.v``                          final netlist with the fill cells and I/O fillers
``dursley_chip.pg.v``                            final netlist with fill cells and supply connections
``dursley_chip.lef``                             abstract of the die: outline, the 36 bond-pad pins on
                                                 TopMetal2, obstructions
``dursley_chip_<corner>.lib``                    timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                                                 ``fast_1p32V_m40C``
``dursley_chip_<corner>.spef``                   extracted parasitics of the same corners, capacitance scaled by
                                                 1.12 at slow and 0.88 at fast
``dursley_chip.func.sdc``,                       constraints of each mode, the files of ``constraints/``
``dursley_chip.shift.sdc``                       joined in order
===============================================  ===============================================================

Each timing model and its SPEF are written in an OpenROAD session that
loads only that corner, because with several corners loaded the fast
model takes the slow corner's delays. The event outputs carry no arc in the
timing models, since they are timed against a clock generated on the
``evt_clk`` port, so the event bus is judged from the functional SDC and
the budget above. The latest ``clk_core`` insertion of each model is the
latest register arrival of the clock skew report without the 5% late
derate (3.830 ns at slow against 4.021 ns).

``make handoff-readback`` reads the views back: both netlists link against
the kit's LEF and Liberty, the LEF and the GDS agree on the top cell's
outline and on each pin (a label of its name on its layer inside every
shape of it), each timing model is of its own corner and has the pins of
the abstract, the clock insertion of the models runs fast < typical < slow,
each SPEF annotates every driver that has wire, and each mode's SDC reads
on the final netlist without a warning. A driver may go without
parasitics only where it has no wire: the tree's dummy loads, the pads
and ports that join their bond pads by abutment, outputs that the netlist
leaves open (those of the free spares), and drivers whose net reaches no
other pin. On the views that the ``make signoff`` of release 4.0 wrote it
read:

================================  ============================================================
view                              result
================================  ============================================================
``dursley_chip.v``                links, 54,510 instances, no fill cell, 32 ports
``dursley_chip.fill.v``           links, 191,466 instances, of which 136,956 fill cells
``dursley_chip.lef``, ``.gds``    2,638 x 2,638 um both, 36 pins with 72 labels, all in place
Liberty                           clock insertion of ``clk_core`` (latest) 1.556, 2.381 and
                                  3.830 ns at fast, typical and slow
SPEF                              1,609 drivers unannotated at each corner, all without wire
SDC                               ``func`` 6 clocks, ``shift`` 3 clocks, no warning
================================  ============================================================

It ended with ``HANDOFF READBACK PASS``.

``make handoff-readback-fault`` runs it on a copy whose LEF has lost the pin
``spi_miso``, which it must fail. On the views of release 4.0 it ended with
``HANDOFF READBACK FAIL``, on the two netlists, the GDS and the three
Liberty views, each of which differs from the damaged abstract at
``spi_miso``.

``make pad-list`` rewrites the pad list from the finished database and
fails when a pad stands elsewhere than the pad order puts it, and
``make pad-list-fault`` runs it against a pad order with ``spi_sclk`` and
``spi_cs_n`` swapped, which it must fail. On the finished database of
release 4.0 ``make pad-list`` passed with 72 pads in the floorplan's order
and wrote a pad list equal to the committed one, which is that of release
1.0. ``make pad-list-fault`` on the same database failed on the swapped
south side as it must.

Spare cells and metal-only changes
----------------------------------

The core carries 143 clusters of spare cells, placed by a stage of their
own between the power grid and global placement on a lattice of about
160 um over the standard-cell rows, clear of the macros, their pin edges
and the keep-out. Each cluster holds a two-input NAND and NOR, two
inverters (sg13g2_inv_1 and sg13g2_inv_2), an AND-OR (sg13g2_a21o_1), a
two-input multiplexer, an exclusive OR, a buffer (sg13g2_buf_4), a delay
cell (sg13g2_dlygate4sd3_1), a flip-flop with reset (sg13g2_dfrbp_1) and
three tie-low cells that hold the other inputs low. A free spare's
outputs are open, and the flops are on no scan chain and no clock reaches
them. Each spare is named ``spare_N_KIND`` after its cluster index and its
kind, so a change finds the free spares on the finished database by
query, and the metal stage takes the nearest free one of each kind that
it needs. The specification's section on spare cells and metal revisions
gives the rules.

``make spare-pool`` counts the pool and the distances on a database. On
the finished database of release 4.0 it read:

================================================  ===============================================
figure                                            release 4.0
================================================  ===============================================
clusters                                          143, each holding every one of the 13 kinds once
spare cells                                       1,859, 3.42% of the 54,352 standard cells
spare cell area                                   25,427 um\ :sup:`2`, 2.78% of the standard-cell
                                                  area
utilization without and with the spares           58.60% and 59.31%
distance from a standard cell's centre to the     median 54.4 um, 99% within 86.6 um, worst
nearest cluster centre                            94.4 um
spares in use                                     none
``METAL_REVISION`` read from the ties             0
================================================  ===============================================

``BUILD`` [11:8] ``METAL_REVISION`` is set by four pairs of tie cells, one
pair a bit (``u_core.u_csr.u_metal_revision.g_bit[n]``). In revision D
every bit is driven by its tie-low (``u_tie``), with the tie-high
(``u_opposite``) placed two sites east of it and left open, so the field
reads 0.

Release 4.0's finished database (``build/flow/finish.odb`` of its
``make signoff``) is the base of revision D's changes in metal alone.
Revision D has no such change yet, so ``eco/`` holds no patch and no
change script, and ``make eco-metal`` stops with an error. A change
follows the specification's Metal-only revision section:

1. The change is made in the RTL and the bench as an ordinary design
   change and kept as patches in ``eco/``, which make applies to a copy of
   the sources (``make eco-src``). The revision's own sources stay as they
   are, so make still rebuilds the base database from them. The patched
   RTL also sets the ``REVISION`` parameter of ``metal_revision`` to the
   new value.
2. ``eco/metal.tcl`` is the ECO stage, and the change itself is a script
   of its own that the stage sources (``ECO_CHANGE``, by default
   ``eco/change.tcl``). The stage loads the base's finished database,
   takes each spare as the nearest free one of its kind, cuts and joins
   nets, routes again only the nets it touched and writes the list of
   spares used. It adds, moves, resizes and removes no cell, fill cells
   included. Timing repair is made with spare buffers and delay cells
   alone, a net over a fanout of 8 is split by spare buffers, and a spare
   input left over the antenna limit takes the input of another free spare
   of its cluster for gate area. ``eco/finish.tcl`` fills the changed
   metal again and writes the GDS.
3. The change raises ``METAL_REVISION`` by moving bits from their tie-low
   to the tie-high beside them. A first change, which takes the field to
   1, moves bit 0, and ``BUILD`` then reads 0x00000131.
4. ``make signoff-eco`` builds the base, applies the change, writes the
   changed database, its GDS and its hand-off views under
   ``build/eco/flow`` and signs the result off with
   ``signoff/dursley_eco.toml``. Its ``[frozen]`` table holds every
   layer below Metal1, the pins, the outline, TopMetal1 and TopMetal2 to
   the base's finished database, and its ``equiv`` and ``rtl`` checks
   compare the final netlist with the patched RTL. The project's own
   checks follow on the changed build, and ``make mask-compare`` compares
   the sealed and filled GDS files of the change and the base layer by
   layer, failing if any layer below Metal1 differs, contacts included.

A change may therefore touch Metal1 to Metal5, Via1 to Via4 and the fill
of those metals, and nothing else. The grid and the pads, which lie on
TopMetal1 and TopMetal2, stay as they are.

A fix that needs more cells of one kind than the nearest clusters hold
takes them from farther ones, and the check of the pool measures straight
lines only, so a larger change may find its nets longer than the distances
suggest. The metal stage has run only with release 1.3's change on release
1.3's base, and not yet on a database of revision B, C or D.

Design freeze
-------------

The RTL was frozen at commit 7e53f91 and has changed since only for a
reason from a run record, a release plan or a failing test. Commit 3e81065
put clock gates on the control registers of the ungated clock branch,
because their clocks kept idle power above the specification's limit.
Commit 238d150 registers each macro's BIST compare result before the
failure flags, because that path was the worst setup path of every full run
before it. Release 1.2 added the revision field's tie cells. Release 1.3
changed the loss counters and the revision in a patch on a copy of the
sources, and its commit rebuilds it. Revision B, the sources of release
2.0, takes that change in as ordinary source and adds ``LAYER_REVISION``,
and its RTL is frozen at commit 892bd42. Revision C, the sources of release
3.0, is frozen at commit 8d0d2d5 with ``LAYER_REVISION`` 2 and three mends:
the digitizer port lets a frame start its sweep in the slot of the last
flush bubble owed, because a run of frames on consecutive samples
overflowed its four-entry FIFO, the history's written age stands still
while the port is stopped or held in reset, because a long stop or port
reset dropped a queued record as late (``DROP_LATE``) rather than by the
gap (``DROP_GAP``), and the queue neither starts nor drops as late its head
record while a gap is on its way from the port and in the cycle that it
arrives, because the first frame after a restart could release that record
from a window spliced across the gap. Revision D, the sources of
release 4.0, is frozen at commit be5b614 with ``LAYER_REVISION`` 3 and one
mend: a filter read that meets a delayed write of its own channel still
waiting takes that write's word, because after a frame error right after
a sweep start the next sweep's first channels read their words before the
short sweep's writes had reached the macro. A later RTL change needs a reason
from a report, a review or a failing test, and a change after tapeout is
made in metal alone as above.

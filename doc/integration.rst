Dursley-SPS integration notes
=============================

Dursley-SPS is delivered as a complete chip, ``dursley_chip``, with its own
pad ring of 72 pads, so integration is at the board and the package. The
chip is one flat design with no hardened block inside it, so flat timing
across a hierarchy has nothing to judge, and every timing figure below is
that of the whole chip. The position, cell and bond pad of every pad are in
the Dursley-SPS pad list, which ``make pad-list`` generated from the
finished database of release 1.1 and checked against the floorplan's pad
order. The function and the register map at the pads are in the
Dursley-SPS interface specification.

Every result in these notes comes from the build of release 1.1, one
uninterrupted ``make signoff`` from a clean checkout of commit 7a1ab48 on 8
flow threads, or from the commands named below on that build. Release 1.1
has the RTL, constraints, floorplan and pads of release 1.0 (f1d2cf4) and
a new clock tree. The pads, port budgets and board conditions below are
therefore unchanged, and the clock arrivals, the timing models and the
event clock are new.

The sign-off run of that ``make signoff`` ended::

    SIGNOFF FAIL dursley (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels

``routing`` is open on its ``tool:`` row alone, as in release 1.0, because
the command counts the 32 bond-pad ports on TopMetal2 as signal routing.
``record`` failed on four figures that moved further from those recorded
for release 1.0 than the record allows: cell area 886,182 um\ :sup:`2`
against 904,680, excepted endpoints 4,552 against 4,550, power 22.013 mW
against 23.86 and setup slack +0.296 ns against +0.086 ns. Commit 7577579
renews the record with the figures of this build and changes nothing that
the flow reads. The full sign-off run from a clean checkout of 7577579 on
the same build then read::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

and the release run (``signoff run --release``) on it::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

Every other check passed, among them setup at slow (+0.296 ns, into a
clock-gate enable in the supervisor), hold at fast (+0.058 ns, on a scan
path into a history 2 bit-mask register), DRC (863 rules of the kit's
deck with its extra and density rules, no marker) and LVS (26 of 26). The
chip is not signed off.

Every one of the project's own checks that ``make signoff`` runs on the
finished database passed (scan shift, four-state, netlist BIST, power,
SRAM enables, clock gating, floorplan and clock skew). The run ended with
``make signoff: failed: signoff-run`` because of the sign-off verdict.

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
and every layer below TopMetal2). It passed on the finished database of
release 1.1 in its ``make signoff``, with no row, instance, wire or via
below TopMetal2 in the keep-out.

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
final netlist in the ``make signoff`` of release 1.1 (``make four-state
FOUR_STATE_DESIGN=finish``) found none unknown in 7,847 core cycles from
reset.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees are built as the specification's Clock tree section
describes, and the event registers take their clock from the event clock
divider. The table gives the late arrival of the rising edge at the clock
pins, counted from the clock's pad, on the finished database with
extracted wires and the 5% late derate, one corner a session. It is the
report of ``make clock-skew CLOCK_STAGE=finish`` in the ``make signoff``
of release 1.1.

=======================  =====  ===============================  ===============================
sinks                    count  slow (ns)                        fast (ns)
=======================  =====  ===============================  ===============================
``clk_core`` registers   7,190  3.442 to 4.455, mean 3.772       1.364 to 1.799, mean 1.502
``clk_core`` macro pins  20     3.342 to 3.828, mean 3.626       1.388 to 1.544, mean 1.467
``evt_clk`` registers    10     3.403 to 3.441, mean 3.422       1.360 to 1.376, mean 1.368
``adc_clk`` registers    14     2.407 to 2.434, mean 2.423       1.378 to 1.395, mean 1.388
``spi_sclk`` registers   88     0.998 to 1.461, mean 1.259       0.392 to 0.570, mean 0.492
=======================  =====  ===============================  ===============================

The ``clk_core`` registers spread over 1.013 ns at slow, and 98% of them
over 0.539 ns, against the specification's aim of about 0.5 ns. At fast
the figures are 0.435 ns and 0.214 ns. Release 1.0 had its ``clk_core``
registers from 4.150 to 5.099 ns at slow (0.949 ns, 0.648 ns over 98%)
and from 1.636 to 2.122 ns at fast, so the latest register arrives
0.644 ns earlier at slow. The ECO rounds report the spread at slow before
each repair, 3.444 to 4.128 ns before the first and 3.443 to 4.410 ns
before the second, so the latest registers became late in the ECO. The
five ``clk_core`` port registers lie within 0.389 ns of the mean at slow,
the latest being the first stage of the ``evt_ready`` synchronizer. The
macro clock pins are aimed 0.15 ns ahead of the register target.

The event registers are clocked from the event clock divider, whose own
clock pin is fed from an early tap of the ungated tree. They are reached
0.350 ns ahead of the mean ``clk_core`` register at slow and 0.134 ns
ahead at fast, and at slow the latest of them is ahead of the earliest
``clk_core`` register. In release 1.0 they were clocked about 3.2 ns after
the core registers that launch into them. Hold into the event registers
therefore needs no delay cell on their data, and the ECO rounds of
release 1.1 added none there.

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
by sign-off alone, one corner a session. In the sign-off run of release
1.1 the hold at the event pads was met by 0.407 ns at fast and 1.719 ns at
slow (``evt_frame``), setup there by 14.903 ns at slow (``evt_valid``),
and the ten event port registers lay within 0.019 ns of their mean at
slow.

Test mode and scan
------------------

With ``test_mode`` high every register is clocked from ``clk_core`` through
the clock muxes, and asynchronous resets come straight from ``rst_n``.
With ``scan_en`` also high, eight chains shift from ``adc_data[k]`` to
``evt_data[k]`` (k = 0 to 7) at up to 25 MHz. ``rst_n`` is held high while
shifting.

=====  ===============  ================  =====  =====================  ============
chain  scan input       scan output       flops  falling-edge flops     shift cycles
=====  ===============  ================  =====  =====================  ============
0      ``adc_data[0]``  ``evt_data[0]``   912    1                      911
1      ``adc_data[1]``  ``evt_data[1]``   912    2                      911
2      ``adc_data[2]``  ``evt_data[2]``   912    2                      911
3      ``adc_data[3]``  ``evt_data[3]``   912    2                      911
4      ``adc_data[4]``  ``evt_data[4]``   912    1                      911
5      ``adc_data[5]``  ``evt_data[5]``   911    2                      910
6      ``adc_data[6]``  ``evt_data[6]``   911    2                      910
7      ``adc_data[7]``  ``evt_data[7]``   911    2                      910
=====  ===============  ================  =====  =====================  ============

The table is the stitching report of release 1.1
(``build/flow/reports/scan_stitch.txt``), which equals release 1.0's, and
it must be taken from the report of the run that is delivered. The eight
chains hold all 7,293 flops. Every chain begins with falling-edge
digitizer registers, whose head takes its bit half a cycle after the
tester drives it, so a bit leaves a chain one cycle less than its flop
count after it was driven (the shift cycles above). A shift simulation
through all eight chains of the final netlist (``make scan-shift
SCAN_STAGE=finish``) passed in the ``make signoff`` of release 1.1, with
every pattern leaving its chain after the shift cycles in the table. No
ATPG pattern set is delivered.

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
netlist in the ``make signoff`` of release 1.1 read ``BIST_FAIL`` 000, and
sorting resumed after it (80 events).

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
derate (4.243 ns at slow against 4.455 ns).

``make handoff-readback`` reads the views back: both netlists link against
the kit's LEF and Liberty, the LEF and the GDS agree on the top cell's
outline and on each pin (a label of its name on its layer inside every
shape of it), each timing model is of its own corner and has the pins of
the abstract, the clock insertion of the models runs fast < typical < slow,
each SPEF annotates every driver that has wire, and each mode's SDC reads
on the final netlist without a warning. On the views that the
``make signoff`` of release 1.1 wrote it read:

================================  ============================================================
view                              result
================================  ============================================================
``dursley_chip.v``                links, 52,272 instances, no fill cell, 32 ports
``dursley_chip.fill.v``           links, 189,341 instances, of which 137,069 fill cells
``dursley_chip.lef``, ``.gds``    2,638 x 2,638 um both, 36 pins with 72 labels, all in place
Liberty                           clock insertion of ``clk_core`` (latest) 1.714, 2.629 and
                                  4.243 ns at fast, typical and slow (release 1.0: 2.021,
                                  3.023 and 4.856 ns)
SPEF                              32 drivers unannotated at each corner, all without wire (the
                                  20 input ports and the pad pins of the 12 output pads; the
                                  clock tree has no dummy loads)
SDC                               ``func`` 6 clocks, ``shift`` 3 clocks, no warning
================================  ============================================================

``make signoff`` does not run the read-back, so ``make handoff-readback``
was run on its own on those views once they were written, while the
sign-off run of that ``make signoff`` was still going, and it ended with
``HANDOFF READBACK PASS``.

``make handoff-readback-fault`` runs it on a copy whose LEF has lost the pin
``spi_miso``, which it must fail. On the same views it ended with
``HANDOFF READBACK FAIL``, on the two netlists, the GDS and the three
Liberty views, each of which differs from the damaged abstract at
``spi_miso``.

``make pad-list`` rewrites the pad list from the finished database and
fails when a pad stands elsewhere than the pad order puts it, and
``make pad-list-fault`` runs it against a pad order with ``spi_sclk`` and
``spi_cs_n`` swapped, which it must fail. On the finished database of
release 1.1 ``make pad-list`` passed with 72 pads in the floorplan's order
and wrote a pad list equal to that of release 1.0, and
``make pad-list-fault`` failed on the swapped south side as it must.

Design freeze
-------------

The RTL was frozen at commit 7e53f91 and has changed twice since, each
time for a reason from a run record. Commit 3e81065 put clock gates on the
control registers of the ungated clock branch, because their clocks kept
idle power above the specification's limit. Commit 238d150 registers each
macro's BIST compare result before the failure flags, because that path was
the worst setup path of every full run before it. Release 1.1 carries
both, and the RTL has not changed since 238d150. Release 1.1 changes the
clock tree stage and the repair settings of the later stages (commits
d0e7107 and 7a1ab48), and leaves the constraints, the floorplan and the
placement of release 1.0 as they were. A later RTL change needs a reason
from a report, a review or a failing test.

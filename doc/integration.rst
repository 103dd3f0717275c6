Dursley-SPS integration notes
=============================

Dursley-SPS is delivered as a complete chip, ``dursley_chip``, with its own
pad ring of 72 pads, so integration is at the board and the package. The
chip is one flat design with no hardened block inside it, so flat timing
across a hierarchy has nothing to judge, and every timing figure below is
that of the whole chip. The position, cell and bond pad of every pad are in
the Dursley-SPS pad list, which ``make pad-list`` generated from the
finished database of the fourth full pass and checked against the
floorplan's pad order. The function and the register map at the pads are in
the Dursley-SPS interface specification.

Every result in these notes comes from the fourth full pass, one
uninterrupted ``make signoff`` from a clean checkout of commit 4b92997. The
release commit f1d2cf4 differs from it only in the Metal4 fill of the GDS
and in documents, so its netlist, database, timing and power are those of
the fourth pass.

The sign-off run of the fourth pass ended SIGNOFF FAIL with 27 checks
passed. Its ``drc`` check failed on one density marker (``M4Fil.h``,
Metal4 with its fill at 24.883% against 25% in the 800 um window from
(800, 800) to (1600, 1600) um), the ``electrical`` and ``clocks`` checks
failed only because their pending rows had nothing left under them, and
``routing`` stayed open on its ``tool:`` row. Every one of the project's
own checks passed. Commit f1d2cf4 changes the Metal4 fill for that marker.
One ``make signoff`` from a clean checkout of f1d2cf4 then read SIGNOFF
OPEN, with 30 checks passed, no DRC marker, and only the ``tool:`` row of
``routing`` open. The release run on that build read SIGNOFF FAIL on that
row alone, so the chip is not signed off.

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
and every layer below TopMetal2). It passed on the fourth full pass, with
no row, instance, wire or via below TopMetal2 in the keep-out.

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
final netlist of the fourth full pass (``make four-state
FOUR_STATE_DESIGN=finish``) found none unknown in 7,847 core cycles from
reset.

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

The table is the stitching report of the fourth full pass
(``build/flow/reports/scan_stitch.txt``), and it must be taken from the
report of the run that is delivered. The eight chains hold all 7,293 flops.
Every chain begins with falling-edge digitizer registers, whose head takes
its bit half a cycle after the tester drives it, so a bit leaves a chain
one cycle less than its flop count after it was driven (the shift cycles
above). A shift simulation through all eight chains of the final netlist
(``make scan-shift SCAN_STAGE=finish``) passed on that run, with every
pattern leaving its chain after the shift cycles in the table. No ATPG
pattern set is delivered.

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
netlist of the fourth full pass read ``BIST_FAIL`` 000, and sorting resumed
after it (80 events).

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
the budget above.

``make handoff-readback`` reads the views back: both netlists link against
the kit's LEF and Liberty, the LEF and the GDS agree on the top cell's
outline and on each pin (a label of its name on its layer inside every
shape of it), each timing model is of its own corner and has the pins of
the abstract, the clock insertion of the models runs fast < typical < slow,
each SPEF annotates every driver that has wire, and each mode's SDC reads
on the final netlist without a warning. On the views of the finished
database of the fourth full pass it read:

================================  ============================================================
view                              result
================================  ============================================================
``dursley_chip.v``                links, 52,584 instances, no fill cell, 32 ports
``dursley_chip.fill.v``           links, 188,473 instances, of which 135,889 fill cells
``dursley_chip.lef``, ``.gds``    2,638 x 2,638 um both, 36 pins with 72 labels, all in place
Liberty                           clock insertion of ``clk_core`` (latest) 2.021, 3.023 and
                                  4.856 ns at fast, typical and slow
SPEF                              387 drivers unannotated at each corner, all without wire (the
                                  clock tree's 355 dummy loads, the 20 input ports and the pad
                                  pins of the 12 output pads)
SDC                               ``func`` 6 clocks, ``shift`` 3 clocks, no warning
================================  ============================================================

``make signoff`` does not run the read-back, so it was run on its own on
those views once they were written, and it ended with
``HANDOFF READBACK PASS``. The views of the release build of f1d2cf4, whose
GDS carries the changed Metal4 fill, read back with the same figures.

``make handoff-readback-fault`` runs it on a copy whose LEF has lost the pin
``spi_miso``, which it must fail. ``make pad-list`` rewrites the pad list
from the finished database and fails when a pad stands elsewhere than the
pad order puts it, and ``make pad-list-fault`` runs it against a pad order
with ``spi_sclk`` and ``spi_cs_n`` swapped, which it must fail.

Design freeze
-------------

The RTL was frozen at commit 7e53f91 and has changed twice since, each
time for a reason from a run record. Commit 3e81065 put clock gates on the
control registers of the ungated clock branch, because their clocks kept
idle power above the specification's limit. Commit 238d150 registers each
macro's BIST compare result before the failure flags, because that path was
the worst setup path of every full run before it. The fourth full pass
carries both, and the RTL has not changed since 238d150. A later RTL change
needs a reason from a report, a review or a failing test.

Dursley-SPS specification
=========================

Dursley-SPS sorts the spikes of 384 recording sites online. A digitizer
streams one 10-bit sample per forwarded-clock cycle, channel 0 first in each
sweep. Every sample is band-pass filtered, thresholded against its channel's
noise estimate and checked for a spatial peak. Each detected spike is
projected onto four principal components over a window of 16 samples on four
sites, classified against the 12 units of its peak site and the two
neighbouring sites, and reported to the host as a 48-bit event. The fitted
template is subtracted from the stored history, so that an overlapping spike
is projected from the residue.

The chip is one flat design on IHP SG13G2 with a 72-pad ring and ten
single-port SRAM macros. Ports, registers, the SPI protocol and the event
format are given in the Dursley-SPS interface specification. This document
gives the function, the arithmetic that the reference model repeats bit for
bit, the clocks, the memories, the floorplan and the spare cells.

Names
-----

============================  ==========================================
item                          name
============================  ==========================================
top module (pads and core)    ``dursley_chip``
core module                   ``dursley_core``
sizing parameter              ``WINDOW_POSITIONS`` (1 to 3, planned 2)
sign-off level                ``dursley``
timing modes                  ``func``, ``shift`` (``capture`` optional)
clocks                        ``clk_core``, ``adc_clk``, ``spi_sclk``,
                              ``evt_clk``
============================  ==========================================

Rates and main sizes
--------------------

The core clock runs at 115.2 MHz (8.68 ns). The digitizer clock is a tenth of
it, 11.52 MHz, so each channel sample owns a slot of ten core cycles and one
sweep of 384 channels takes 3,840 cycles (33.3 us, 30 kS/s per channel).

The array handles ``WINDOW_POSITIONS`` (W) window positions a cycle. A spike
has 64 positions (16 samples on four sites), which take 64/W cycles forward
and as many again for the template rebuild. The budget per spike is
T = max(192/W, 65) cycles: 192, 96 and 65 cycles at W = 1, 2 and 3. At W = 2
the array sorts 3,840/96 = 40 spikes per sweep.

A record waits from detection at sweep p until sweep p+10 is written, and
must be finished before sweep p+11 overwrites the window's oldest sample. At
40 spikes a sweep about 11 sweeps of records are queued, 440 records, so the
queue holds 768 records (three 9-bit channel numbers in each 32-bit word).

Clocks and resets
-----------------

==============  ===============================  =================  ======================================
clock           source                           frequency          registers
==============  ===============================  =================  ======================================
``clk_core``    pad ``clk_core``                 115.2 MHz          all except those below
``adc_clk``     pad ``adc_clk``, asynchronous    11.52 MHz          capture register and toggle
``spi_sclk``    pad ``spi_sclk``, asynchronous   up to 20 MHz       shift register, bit counter, command,
                                                                    write holding registers, MISO register
``evt_clk``     ``clk_core`` divided by 4        28.8 MHz           event output registers
==============  ===============================  =================  ======================================

Digitizer data is captured on the falling edge of ``adc_clk``, because the
bus may change at the rising edge (input delay 0 to 35 ns). The falling-edge
capture needs half a digitizer period of about 36.3 ns (35 ns input delay,
pad, setup and uncertainty), so the digitizer may run up to 15% fast. The
capture register and a toggle cross into ``clk_core`` as a qualified
crossing behind a two-flop synchronizer. A four-entry FIFO absorbs the phase
drift, and the filter accepts a sample every eight cycles at most.

MOSI is sampled and MISO launched on the rising edge of ``spi_sclk``, so MISO
has a full period against its 25 ns output delay. Event outputs are launched
on the rising edge of the divided clock, the edge that leaves on ``evt_clk``,
which gives 19 ns against the 15.6 ns output delay and keeps hold by
construction. ``evt_ready`` is synchronized into ``clk_core``.

``rst_n`` asserts asynchronously everywhere and is released through a
two-flop synchronizer in ``clk_core`` and in the ``adc_clk`` domain. Each
domain can also be reset alone, and no port accepts a transfer while the
logic behind it is in reset.

==============  ===============================  =========================================  ==============================
reset           source                           clears                                     keeps
==============  ===============================  =========================================  ==============================
chip            ``rst_n`` pad                    everything                                 nothing (SRAM contents are
                                                                                            undefined)
sorter          ``SORT_RESET`` bit, or BIST      filter pipeline's pending judgements,      registers, counters, enable
                                                 queue, array, classifier, supervisor,      map, SRAM contents, the
                                                 event FIFO and transmitter                 filter's delayed writes,
                                                                                            which complete as at any gap
digitizer port  ``ADC_RESET`` bit                capture register, toggle, core FIFO,       filter and sorter state
                                                 channel counter
SPI             ``spi_cs_n`` high, and           bit counter, command and shift register    write holding registers and
                ``rst_n``                                                                   core registers
==============  ===============================  =========================================  ==============================

The SPI registers take no synchronized reset, because ``spi_sclk`` idles low
and a synchronizer clocked by it would still hold reset during the first bits
of the first transaction. ``rst_n`` and ``spi_cs_n`` clear them directly, and
their release on the falling edge of ``spi_cs_n`` is timed as recovery
against ``spi_sclk``. ``rst_n`` also sets a blocking flag in the SPI domain
that only ``spi_cs_n`` high clears. While it is set the SPI registers stay in
reset, so the remainder of a transaction that was cut by ``rst_n`` is
ignored and the next transaction starts cleanly at a falling edge of
``spi_cs_n``.

A completed write is copied, with its command, into holding registers on the
edge that samples its last bit, and a request toggle is flipped. These
holding registers are cleared by ``rst_n`` only, so a host that raises
``spi_cs_n`` right after the last clock cannot cut the write before the core
has taken it.

Initialization
~~~~~~~~~~~~~~

SRAM contents are undefined after power-up. After a chip reset an
initialization pass writes zero to every word of the ten macros in
parallel through their BIST ports, using the BIST address counter
(512 cycles). Until it ends (``INIT_DONE``), the digitizer port and host SRAM
access accept nothing. The first sweep then starts at the next
``adc_frame``.

Clock tree
~~~~~~~~~~

``clk_core`` enters on its pad on the south side, below the centre channel
between the filter and history 0. A trunk of four sg13g2_buf_16 climbs that
channel to the core centre, about 313 um apart (940 um from the core edge
to the centre, in steps of at most 320 um). The flow sets the number of
trunk buffers from the core's size, so a larger core gets more of them.
Each trunk stage takes about
0.16 ns at the slow corner and keeps the edge under 50 ps.

The last trunk buffer, at the core centre, drives the four root gates and
the root buffer of the ungated branch. Each root gate is a single-strength
cell and drives a sg13g2_buf_16 beside it. A gated branch is later than
the ungated one by its gate, and the balance below takes that up. Below each branch root the tree builder places a tree with a
sg13g2_buf_8 at its root, sg13g2_buf_4 elsewhere, at most 250 um between
buffers, and leaf clusters of at most eight registers within 60 um. A
fine-grain gate from synthesis or a macro output gate is a sink of the tree
above it and roots a tree of its own. Gates and macro clock pins are
clustered by eight within 300 um, where the builder would take four across
the die. The builder adds no dummy loads. ``adc_clk``, ``spi_sclk``,
``spi_cs_n`` and the event clock get their trees from the same builder.

With buffers at most 100 um apart, as in release 1.0, the ungated tree took
ten repeater levels from the core centre to its gates, about 2 ns of an
insertion delay of 4.5 ns at the slow corner. At 250 um a sg13g2_buf_4
still drives its wire with a clean edge, and the tree is about four levels
shallower.

Every buffer of the built trees is then sized by the capacitance that it
drives at the slow corner, on the tree stage's own global route (see Clock
routing below): sg13g2_buf_2 up to
45 fF, sg13g2_buf_4 up to 90 fF and sg13g2_buf_8 above. A leaf of eight
registers within 60 um is about 36 fF, so most leaves take sg13g2_buf_2, and
its edge at the clock pins stays near 0.1 ns at the typical corner. The
reason is power. A buffer's own switching energy and the input capacitance
that the level above must drive both grow with its size (0.0095, 0.0177
and 0.036 pJ a rising edge and 2.5, 3.5 and 8.0 fF for sg13g2_buf_2, _4 and
_8 at the typical corner), and every leaf buffer switches on every edge
that its gate lets through. In release 1.0 the tree buffers drew 5.1 of the
6.5 mW of the clock network at full load, and the builder had left
sg13g2_buf_8 on 905 leaves of 4.35 registers on average. The balance cells
drew 0.52 mW.

=================  ==============================  ===================================  ===========
level              cells                           placement                            fanout
=================  ==============================  ===================================  ===========
trunk              four sg13g2_buf_16              centre channel of row A, the last    1, and 5 at
                                                   at the core centre                   the centre
root gates         ``u_frontend_gate``,            core centre, 6 um apart              1
                   ``u_array_gate``,
                   ``u_supervisor_gate``,
                   ``u_bist_gate``
branch roots       five sg13g2_buf_16              beside the root gates                up to 8
trees              sg13g2_buf_2, sg13g2_buf_4 and  by the tree builder, at most         up to 8
                   sg13g2_buf_8, each by its load  250 um apart
balance cells      sg13g2_dlygate4sd3_1,           ahead of root gates, behind other    1
                   sg13g2_dlygate4sd1_1,           clock gates, ahead of leaf buffers
                   sg13g2_buf_1
event tap          sg13g2_buf_4, with delay cells  beside the event clock divider       1
                   ahead of it where needed
test taps          sg13g2_buf_4, with delay cells  beside each clock mux's test input   1
                   ahead of it where needed
band buffers       sized by load, as the trees     beside a branch root or gate, or at  up to 8
                                                   the mouth of a channel
=================  ==============================  ===================================  ===========

Each tree is balanced only within itself, so a register behind a
fine-grain gate would be clocked one gate and one subtree later than its
neighbour on the tree above. Once the trees are built and sized, every leaf
(a net that drives register clock pins) is delayed to the latest leaf's
mean arrival at the slow corner, on the tree stage's global route. Delay that every
leaf below a branch, a tree or a gate needs is placed once at its top.
Behind a fine-grain gate it stops with the gate, so few delay cells run at
idle. At a root gate it goes ahead of the gate's clock pin, because the
root gates' enables are launched by leaves near the common target. Placed
behind a root gate, that delay left the gate's clock pin about 3.7 ns ahead
of the enable's launch, and the supervisor gate's enable (the visit pacing
compare) missed its gating check by 0.655 ns at global route. The leaves
take the rest. At the slow corner the delay cells give about 0.61 ns
(sg13g2_dlygate4sd3_1), 0.21 ns (sg13g2_dlygate4sd1_1) and 0.1 ns
(sg13g2_buf_1) ahead of a buffer input. No share exceeds the delay that
the latest leaf below it needs, because a leaf that arrives late cannot be
made earlier. Each macro clock pin is a leaf of its own, aimed 0.15 ns
ahead of the target, and takes its own delay cells ahead of a buffer beside the
pin. Once the cells are legalized, a delay cell is taken out again where
every leaf below it is more than 0.05 ns late and none would be more than
0.05 ns early without it. Note that a fine-grain gate's enable is captured at the gate's own
clock pin, which the delay behind the gate leaves earlier than the gate's
registers, so the enable paths lose that time. They are timed as
clock-gating setup checks and repaired by the setup repair with every other
path.

The event clock is the ``divider`` register's output through the event
clock mux. The mux drives the ``evt_clk`` pad through a sg13g2_buf_8 beside
it and the event tree's root, and the divider drives the mux and one buffer
for its other loads, so that neither carries a long wire. In release 1.0 the
mux drove the pad's wire (0.22 pF, 1.28 ns at the slow corner), the divider
sat on a leaf at the common target, and the event registers were clocked
about 3 ns after the core registers that launch into them, which took 26
delay cells on their data for hold. Once the tree is balanced, the
divider's clock pin therefore moves to a tap of the ungated tree, or of the
trunk where no net of that tree is early enough. A
sg13g2_buf_4 beside the divider takes its clock from the tap, through a
sg13g2_buf_8 every 250 um where the tap is farther away, each stage
counted at 0.2 ns. The tap is the ungated tree's net with a free fanout
slot whose arrival at the slow corner, with that chain, comes latest
without passing the target less the divider's own lead to the event
registers and a margin of 0.15 ns. Delay cells ahead of the chain make up
what the tap leaves. The event registers are then clocked a
little ahead of the core registers that feed them, and their hold and the
hold at the event pads rest on those registers' clock-to-output, with no
delay cell on the data. The ``divider`` register's other loads are core
logic, which sees it launch early; hold there is repaired as on any other
core path.

In shift mode every clock mux passes ``clk_core``, so the digitizer, SPI
and event registers take it through the mux's test input and their own
trees. With each test input on a leaf of the ungated tree, the digitizer
registers of a trial build came 1.32 ns after the mean of the core
registers at the slow corner, against the 1.2 ns that sign-off allows a
port register in that mode. Each test input therefore takes its clock from
an early tap, chosen as the divider's is. The mux's delay and its tree's
delay to its registers are read in functional mode, the mux's own on the
digitizer mux, because the event clock is defined at its mux's output.
The tap, its chain and delay cells ahead of it then bring the registers'
mean to the common target. A tap is taken only from a net driven by a
sg13g2_buf_4 or larger, since a tap inside a chain of balance cells made
the 22 registers below that chain the latest of a trial build. These taps run in every cycle, since the mux
passes the other input in functional mode.

=============================  ===================  ==================================================
sinks                          arrival              reason
=============================  ===================  ==================================================
``clk_core`` registers         the common target    setup paths between neighbours keep the period
macro ``A_CLK``,               0.15 ns ahead of     the 6.56 ns read leaves about 1.2 ns of the
``A_BIST_CLK``                 the target           period, and the lead goes to it. Macro inputs
                                                    gain hold and have about 5 ns of setup to spare.
                                                    Release 1.0 aimed 0.3 ns ahead. On the tree of
                                                    release 1.1, a trial at 0.15 ns had no macro
                                                    read path among the worst at global route.
port registers, both modes     the common target    port budgets count from the mean arrival, and
(scan-out registers included)                       sign-off holds port registers of a design with
                                                    macros within 3% of the period or 500 ps of
                                                    it, 500 ps in functional mode and 1.2 ns of
                                                    the 40 ns shift clock
event registers                0.15 ns ahead of     timed against ``evt_clk`` at its pad; clocked
                               the target, through  ahead of the core registers that feed them, so
                               the divider's tap    that hold needs no delay cell on the data
``divider``                    the event lead       the divided clock leaves it, so it is clocked
                               ahead of the event   early by the delay of the divider, the mux and
                               registers            the event tree
digitizer, SPI and event       the common target,   port registers in shift mode, held within
registers in shift mode        through test taps    1.2 ns of the mean of the core registers
=============================  ===================  ==================================================

The spread of ``clk_core`` register arrivals should be about 0.5 ns at the
slow corner. It counts the clock pins of registers and leaves out clock
gates and every register that drives a clock, the event divider among
them, which is early on purpose. ``make clock-skew`` reports it at the slow and the fast corner,
one corner a session, from the tree stage on and on the finished database
with extracted wires. Every clock net keeps the
kit's fanout limit of 8, and clock pins see at most 150 ps of slew at the
typical corner.

Clock routing
^^^^^^^^^^^^^

Release 1.2 balanced the tree on the placement estimate, which draws each
clock net as a straight tree of wires. Its latest 64 registers, behind the
gate of one projection FIFO word, hung from two sg13g2_buf_4 nets that
crossed the basis macro. The macro blocks Metal1 to Metal4, and Metal2 and
Metal4 are the only vertical layers, so the global router took both nets
round the macro's east end at 2.5 and 3.2 times their half-perimeter
(219 and 160 fF of wire at slow, against 50 and 51 fF on the estimate).
The wire and the slow edges that it gave the gate and the single-strength
balance cells below it made those registers 0.86 ns later than the
estimate, and the ``clk_core`` registers spread 1.21 ns at global route and
1.34 ns once extracted. The detailed route followed the global route's
guides. The layers, the congestion and the non-default rules were not the
cause (register spread record).

The tree is therefore judged on routed wires:

1. Once the tree builder has placed its buffers, the tree stage routes the
   whole placed design globally, with the layers, adjustments and wire
   figures of the global-route stage. The buffer sizes, the three balance
   rounds, the trim of delay cells, the taps and the stage's repairs read
   that route's estimate, with the clock nets' own capacitance factors
   (below). The nets that a step changes are routed again incrementally
   before the next estimate. The estimate is written out and read back over
   a placement estimate, because a buffer inserted on the live routed
   estimate stops with EST-0104. Cells that a step inserts away from the
   rows are legalized before the incremental route, which otherwise took
   up to 800 s.
2. No clock net crosses a macro row (see Bands below). After the stage's
   first global route, and again as it saves its database, every clock net
   routed over 1.5 times its half-perimeter and at least 30 um over it is
   listed, with any macro row that it crosses. A clock net across a macro
   row stops the stage.
3. The event divider's tap and the test clock taps (see Clock tree) are
   chosen on the same routed estimate, against the target that it gives.
   Where no net of the ungated tree is early enough, the tap is taken from
   the trunk. The stage then times hold from ``clk_core`` into ``evt_clk``
   at the fast corner alone, which must be positive.
4. The tree stage's setup and hold repairs run on the routed estimate, with
   the slow and fast corners loaded, so hold is judged on the clock wires
   that the balance saw. The delay cells that the hold repair inserts at
   the tree stage should number fewer than 623, release 1.1's count. The
   budget is an aim that each build reports, split into scan-data and
   functional pins, and not a limit of the repair.
5. The global-route stage reports the register spread on its own estimate,
   with the same factors (``make clock-skew CLOCK_STAGE=global_route``), and
   so does every later stage on its extracted wires. Detailed routing
   starts only when that spread is at most 0.5 ns and the global route has
   no overflow.

Wire figures for clock nets
"""""""""""""""""""""""""""

The fitted wire figures of the global route's estimate come from the
signal nets. On the full build of 19689bf they put the ``clk_core``
registers 0.107 ns late at the median against the extracted wires, and by
up to 0.303 ns, so a tree balanced to 0.504 ns at global route read
0.755 ns once extracted. Most of the error sat on the first net of each
gated branch, whose ``clock_trunk`` rule the estimate does not see. Every
routed estimate of the tree stage and the global-route stage therefore
scales each clock net's capacitance by a factor for its level, the
extracted capacitance over the estimate summed over that build's clock
nets.

=============================================  ==================  ==================
level                                          nets on that build  capacitance factor
=============================================  ==================  ==================
trunk and first branch nets (``clock_trunk``)  10                  0.777
upper tree nets                                1,306               0.951
leaf nets (register and macro clock pins)      1,569               0.968
=============================================  ==================  ==================

Resistance keeps the layer figures, because the stage delays of upper and
leaf nets agreed within 2 ps at the median. The ``clock_trunk`` rule is
assigned ahead of the tree stage's first global route, so the estimate
routes those nets as the global-route stage does. ``make wire-correlation
CORRELATION_NETS=clock`` compares the estimate with the extracted wires per
clock net and per register, and the factors are fitted again from it when
the tree or the layers change. With the factors, the same build's register
arrivals were 0.018 ns early at the median against extraction (0.119 ns
late to 0.096 ns early).

Bands
"""""

The macros block Metal1 to Metal4, and Metal2 and Metal4 are the vertical
layers, so a clock net can cross a macro row straight only through a
channel between the row's macros. The tree stage reads the rows, their
channels and the three logic bands between them from the placed macros.
Ahead of the tree builder, each fine-grain gate is moved to the middle of
the sinks of the band that holds most of them, where the builder would
take it. Each branch root then drives one buffer for each band that holds
its sinks. The buffer for its own band stands beside it, and each other
band's buffer stands 40 um inside that band at the mouth of the channel
that leads there. A gate whose sinks lie on both sides of a row over the
same macros drives one buffer beside it, which keeps the gate's own band
and feeds each other band through a buffer at the channel mouth on its own
side. The builder thus builds one tree per band, and only the band feeds
cross a macro row, through a channel. Gates and band buffers are held in
place while the builder runs, because it moves the driver of each tree to
the tree's root. The band buffers are sized by their load with the other
tree buffers. On the placement of 19689bf, the tree builder alone laid 15
clock nets across a macro row, at up to 4.6 times their half-perimeter.

The clock nets are routed with the signal nets on Metal2 to Metal5, and no
clock net is routed ahead of the others. The fitted wire figures give the
four layers the same resistance (0.44 ohm/um) and capacitances within 25%,
so a layer choice would change a clock net's delay little, and Metal4 and
Metal5 are vertical and horizontal layers of which only Metal5 may pass
over a macro. Release 1.2 laid 35% of its 328 mm of clock wire on Metal2.

=====================================  =================  ==============================================
level                                  rule               reason
=====================================  =================  ==============================================
trunk, and the first net of each       ``clock_trunk``    the longest and strongest clock wires, where
branch                                 (0.2 um wide,      coupling would move the whole tree
                                       0.42 um apart)
tree nets above the leaf drivers       default            routed within 1.17 times their half-perimeter
                                                          at the 90th percentile on release 1.2
leaf-driver and leaf nets              default            short, and the leaves' tracks are shared with
                                                          the registers' own signal pins
=====================================  =================  ==============================================

Just ahead of global routing, a
register clock pin over 0.2 ns of slew at the slow corner on the placement
estimate (about 0.13 ns at the typical corner) is repaired. Where its leaf
is driven by a tree buffer smaller than sg13g2_buf_16, trunk buffers aside,
that buffer is sized up a step (sg13g2_buf_1 and sg13g2_buf_2 to
sg13g2_buf_4, sg13g2_buf_4 to sg13g2_buf_8, sg13g2_buf_8 to
sg13g2_buf_16), which makes its registers earlier, not later. The slow
registers of any other net get a sg13g2_buf_8 beside them. The ECO rounds
below add clock-pin buffers on the routed database and route their nets
again.

Each ECO round repeats that repair on the extracted wires with a bound of
0.17 ns at the slow corner, and a buffer added there serves only the
registers within 50 um of the first register of its group. In release 1.0
every such pin got a buffer, and the latest register went from 4.762 ns at
the tree stage to 5.099 ns on the finished database, at the slow corner.
The bound is lower than before routing because on a long routed leaf the
wire, not the driver, sets the slew, and the typical corner gains little on
it. With 0.2 ns in the ECO, a trial build's sign-off read 162.59 ps at the
typical corner on 7 register clock pins. An ECO round routes a clock net
again only where its pins changed or a cell on it was resized or moved.
The repair sizes a driver up before it adds a buffer.

The first ECO round balances the tree again on the detailed route's
extracted wires, which came out earlier than the global route's estimate
by whole subtrees. Every leaf whose earliest register is more than 0.45 ns
ahead of the latest ``clk_core`` register is brought up to that line, and
no register is taken past the latest one. The leaves are those of the
tree stage's balance, so the divider and the other registers that drive a
clock keep their lead, and macro clock pins keep theirs. Delay goes first
ahead of a branch root or root gate, or behind another gate, whose leaves
all need it, and then ahead of the leaf driver, every share chosen on the extracted wires before
the first cell goes in. This balance must narrow the spread. Apart from
it, no ECO round may move the earliest or the latest ``clk_core`` register
by more than 0.05 ns at the slow corner, in either direction. A tree
buffer sized up that would break the bound is taken back. A clock-pin
buffer is not added where its registers, with 0.2 ns counted for it at
slow, would pass the bound, because such a buffer showed about twice its
estimated delay once routed (0.124 ns against 0.062 ns on the trial build
of 19689bf, where it opened the worst hold path at fast to +0.046 ns).
Each round reports the spread before its changes and after its route, and
stops with an error when the routed result breaks the bound.

After its route, each round repairs hold again on its own extracted wires
in both modes, each mode in a session of its own. An input under 0.1 ns of
hold at either corner takes delay cells where setup in functional mode at
slow keeps 0.2 ns, and the hold repair keeps setup at 0.15 ns. The ECO and
finish stages report setup and hold of both modes at the slow and fast
corners, one corner a session.

The flow's own clock-pin and electrical repairs are made in rounds, one
ahead of global routing (clock pins only) and one in each ECO round. A
round chooses every change on the parasitics in place before it makes the
first. All its resizes then go in, the leaf-driver upsizing from
sg13g2_buf_8 to sg13g2_buf_16 among them. The parasitics are estimated
again and, in an ECO round, the routed stage's extracted SPEF is read
again, since no net has changed its pins. Only then come the insertions:
delay cells at the data, reset and scan pins of event registers that
miss hold at slow, clock-pin buffers and electrical
buffers. A resized cell's nets lose their parasitics, and without the new
estimate the next insertion, repair or estimate stops with EST-0104, in a
round that only resizes as well.

=====================  ==========================================================================
branch                 logic
=====================  ==========================================================================
front end              biquad and detector
array                  projection array, overlap stage and classifier
supervisor             supervisor, which keeps its visit timer on the free clock
BIST                   the March C- sequencer's test registers
ungated                digitizer receiver and its FIFO, history and queue control, centroid
                       arbiter, event FIFO and transmitter with the event clock divider, SPI core
                       side, control and status registers, BIST start logic and the ten macro
                       wrappers (``A_CLK``, ``A_BIST_CLK``, read flags and output gates), each
                       unit's control registers behind a fine-grain gate of its own
=====================  ==========================================================================

The ungated branch holds every unit that wakes a gated one or serves the
host while the units are stopped, and the macro wrappers, which all units
share. The control registers of these units load in most cycles, so
synthesis cannot gate them, and they carry gates in the RTL instead. Each
gate's enable is high in every cycle in which a register behind it would
change, so the registers hold exactly the values that an ungated clock would
give them. Where the cover is not evident from the enable, the unit asserts
that no register behind the gate would change while it is closed. A macro
enable is behind such a gate and the gate stays open while the enable is
high, so ``A_MEN`` and ``A_BIST_MEN`` load 0 in the cycle after an access
whatever the root gates do.

==========================================  ==========================================  ==========================================
gate                                        registers                                   enabled by
==========================================  ==========================================  ==========================================
``u_adc_rx.u_stream_gate``                  FIFO pointers, ``in_sync``, ``live``,       an arrival, a sample in the FIFO, a
                                            ``bubbles_owed``, ``sweep_started``,        bubble owed, a live or synchronized
                                            ``sweep_advance``, ``map_load``,            stream, a gap pulse on its way, or one
                                            ``slot_valid``, ``history_gap``,            of the listed pulses set
                                            ``history_valid``
``u_history.u_control_gate``                ``filter_valid``, bank enables, read        a filter write, an array read or write
                                            return bank                                 request, a bank enabled, or return bank
                                                                                        stages that differ
``u_queue.u_control_gate``                  head state with ``fetch_wait`` and          a detection, a restart, a queued record,
                                            ``site_count``, ``tail_lane``,              a head past ``HEAD_EMPTY``, or a pending
                                            ``write_pending``, queue enables, drop      write or pulse
                                            and gap pulses
``u_centroid_arbiter.u_control_gate``       ``host_pending``, ``pair_pending``,         a classification, a host or supervisor
                                            ``visit_dirty``, bank enables, return       request or visit, a pending write or
                                            pipelines                                   return, or a return bank that differs
                                                                                        from the supervisor's bank
``u_event_fifo.u_control_gate``             event enables, ``read_load``,               a push, a clear, a head read or pop, or
                                            ``head_valid``, count pulses                a pending access
``u_csr.u_command_gate``                    control bits, command pulses, memory        a host write or a memory request in
                                            request state                               progress
``u_done_gate`` in each macro wrapper       ``read_done``                               a read and the cycle after it
==========================================  ==========================================  ==========================================

After synthesis 30 ``clk_core`` registers have no gate, against 131 before
the gates above. They run at idle, together with 130 fine-grain gates and
the ten ``A_CLK`` pins on the ungated branch.

===================  =============================================  ==================================================
unit                 registers without a gate                       reason
===================  =============================================  ==================================================
``adc_rx``           toggle synchronizer and ``toggle_seen``        see the first sample after a stop
``adc_rx``           ``idle_count`` top bit (stopped),              follow the port hold and the enable map while the
                     ``hold_seen``, ``map_differs``                 front end is stopped
``spi_slave``        toggle synchronizers, ``write_toggle_seen``,   host transfers arrive at any time
                     ``read_toggle_seen``, ``write_valid``,
                     ``read_valid``
``event_tx``         ready synchronizer                             ``evt_ready`` is asynchronous
``event_tx``         ``divider``                                    the event clock runs at idle; only the chip
                                                                    reset clears it, so ``evt_clk`` keeps its
                                                                    period through sorter resets and BIST
``u_core_reset``     both synchronizer stages                       reset release
``csr``              ``sort_clear``, ``port_reset``,                follow the control bits and the BIST in every
                     ``accept_samples``                             cycle and feed the root gate enables
``mbist``            ``start_pending``                              requests the BIST clock
``queue``            ``released``, ``late``                         follow the history write position in every cycle,
                                                                    and their cover would lengthen the release path
``history``          byte-lane masks of bank 2                      synthesis leaves this enable group without a gate
===================  =============================================  ==================================================

The trunk, the ungated branch root and its trees run at idle, and the four
gated branch roots stop with their gates. The ungated branch's balance delay
therefore sits at the roots of its trees and not at each leaf.

Data path
---------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. sat\ :sub:`n` (v) clamps v to the range of
an n-bit signed number.

Sample stream
~~~~~~~~~~~~~

A sample with ``adc_frame`` high is channel 0 of a new sweep. The sweep
number s counts the frames taken and wraps at 2\ :sup:`16`. The first frame
taken after a chip reset starts sweep 0. Frames that arrive while the port or
the sorter is in reset are not taken.
A sample is taken into sweep s as channel k when k < 384 and the frame rule
holds. A frame that does not come exactly 384 samples after the previous
frame, or a 385th sample without a frame, is a frame error: samples are
discarded, the early frame's own sample included, until the next frame, which
starts a sweep. After a stop, samples are discarded until the next frame.

A channel is enabled by its bit in the enable map. A disabled channel makes
no SRAM access and moves no datapath register, but its slot still passes.

Band-pass filter
~~~~~~~~~~~~~~~~

Each channel runs a direct-form I biquad with coefficients shared by all
channels. The input x is the 10-bit sample. The output y is a 16-bit number
in units of 1/8 of an input step. The coefficients B0, B1, B2, A1 and A2 are
16-bit signed numbers with 14 fractional bits.

::

    acc = ((B0*x + B1*x1 + B2*x2) << 3) - A1*y1 - A2*y2
    y   = sat16(acc >>> 14)

x1 and x2 are the channel's previous two inputs and y1 and y2 its previous two
outputs, held in the filter word with the noise estimate and refractory
count. After the sample the word holds x1 = x, x2 = old x1, y1 = y,
y2 = old y1.

Detector
~~~~~~~~

The noise estimate n (8 bits) tracks the median of \|y\|, in units of 16
output steps. With a = min(\|y\|, 32767) and m = 16n::

    if a > m and n < 255:  n = n + 1
    if a < m and n > 0:    n = n - 1

The threshold uses the estimate read from the word, before this update::

    thr = max(4 * n * THRESHOLD, THRESHOLD_MIN)

THRESHOLD is an 8-bit multiple with two fractional bits (24 means 6.0). The
floor THRESHOLD_MIN keeps quiet channels, and every channel in the sweeps
after initialization, from flagging noise.

When the sample of sweep s arrives for channel c, the detector judges the
sample of sweep q = s-1. With y0 the new output, y1 the old y1 and y2 the old
y2 of the word, (c, q) is flagged when all of these hold::

    -y1 > thr,   y1 < y2,   y1 <= y0

A flat minimum is therefore flagged on its first sample.

A flagged (c, q) is a spatial peak when its y1 is lower than the y1 of every
flagged channel among c-2 and c-1, and not higher than that of every flagged
channel among c+1 and c+2, all at the same q. A tie goes to the lower channel.
Channels outside 0 to 383 and disabled channels are never flagged. A
disabled channel suppresses nothing.

A spatial peak is a detection unless a detection on any channel from c-2 to
c+2 was made at a trough sweep from q-R to q-1, where R is the REFRACTORY
register (0 to 15). This covers a spike that reaches its trough on adjacent
sites one sample apart, which would otherwise be detected twice. The rule is
kept in the refractory count r of each filter word. When channel j's word is
written in sweep s it gets r = R if (j, s-1) was detected, else
max(r-1, 0). The judgement of (c, q) reads the counts of channels c-2 to c+2
as they came from their words in sweep s, and any nonzero count suppresses
it.

The judgement of (c, q) needs the samples of channels c+1 and c+2 of sweep
s, so it is made in the slot of channel c+2. Channels 382 and 383 are judged
in the slots of channels 0 and 1 of the next sweep. The filter word of a
channel is therefore written two slots after it was read, once its own
judgement is known. A gap discards the judgements that are still pending,
as not detected, and completes the delayed filter writes. A read of a
channel whose delayed write has not yet reached the memory, which can
happen when a sweep starts within three slots of a short one, takes the
word that is waiting to be written.

History
~~~~~~~

Every filtered sample of an enabled channel is written into that channel's
ring of 16 samples. Channel c lies in history bank c mod 3 at word
4*(c div 3) + (slot >> 2), lane slot & 3 (bits 16*lane+15 down to
16*lane), where slot = s mod 16. The write is a masked 16-bit write.

A window is valid only if the 16 sweeps that it spans were written without a
gap. These events are gaps:

- a chip reset (the start after initialization), a sorter reset and the end
  of a BIST run,
- a digitizer port reset,
- a frame error,
- a restart after the digitizer stopped: no sample for 64 core cycles,
- a change of the enable map, which takes effect at the next frame (writing
  a word with the value that it holds is no change).

After a gap, the first sweep that starts at a frame is v. A detection
(c, p) is admitted to the queue only if p-5 >= v, so that its window lies
wholly after the gap. Every record still queued at a gap is dropped. Both are
counted in DROP_GAP.

Queue
~~~~~

An admitted detection becomes a record (c, p). The queue memory holds the
channel numbers, three to a word, in arrival order. Records arrive in sweep
order, so a table of 16 entries holds the sweep number and record count of
each queued sweep. A detection that finds the memory or the table full is
dropped and counted in DROP_FULL.

The window of (c, p) covers sweeps p-5 to p+10 on the four sites
w0 = min(max(c-1, 0), 380) to w0+3. The candidate sites are c-1, c and c+1
where they lie within 0 to 383. Release and deadline count enabled window
sites only.

- Release: the record at the head of the queue may start once sweep p+10 has
  been written for its highest enabled window site.
- Deadline: all of its history writes must be done before sweep p+11 is
  written for its lowest enabled window site. A record that can no longer
  finish in time when it would start is dropped and counted in DROP_LATE.
  The array starts a record only if at least ceil(T/10)+1 sample slots
  remain before that write. The slots are counted at ten cycles, and a
  record of the built configuration takes at most about 140 cycles at W = 1
  (bench run ``workload``), so 21 slots still cover it with the digitizer
  15% fast (183 cycles).

Projection array
~~~~~~~~~~~~~~~~

Window position i = 16*k + t holds the sample of site w0+k (k = 0 to 3) at
sweep p-5+t (t = 0 to 15). A disabled site reads as zero. The basis holds
8-bit signed coefficients b_j(i) for components j = 0 to 3. The features
are::

    acc_j = sum over i of x(i) * b_j(i)              (exact, 30 bits)
    f_j   = sat12(acc_j >>> FEATURE_SHIFT)

The template at each position, and the residue written back to the history
for enabled sites, are::

    tmpl(i) = sat16((f_0*b_0(i) + f_1*b_1(i) + f_2*b_2(i) + f_3*b_3(i)) >>> TEMPLATE_SHIFT)
    x'(i)   = sat16(x(i) - tmpl(i))

The template is subtracted for every record that is started, sorted or not.
The next record's window reads start only after the previous record's last
history write, so a record sees every earlier record's subtraction. A record
takes at most T cycles from its first window read to its last history write,
including the cycles that the filter writes take at the history banks.

The basis has two banks of 32 words. The array reads the active bank and the
host writes the other. A swap requested over SPI takes effect before the next
record's first basis read, never inside a record.

Classifier
~~~~~~~~~~

Each site has four units. A unit is live when its count is nonzero. Its word
holds four 12-bit centroid features c_j, an 8-bit count and an 8-bit spread.
The candidates are the live units of the candidate sites that are enabled,
taken in the order site c-1 units 0 to 3, site c, site c+1. The distance of a
candidate is::

    d = |f_0-c_0| + |f_1-c_1| + |f_2-c_2| + |f_3-c_3|

The winner is the first candidate with the least d. If it exists and
d <= ACCEPT_LIMIT the spike is accepted, and the winner's word is written
with::

    c_j'    = c_j + ((f_j - c_j) >>> MOVE_SHIFT)
    count'  = min(count + 1, 255)
    spread' = spread + ((min(d >> 2, 255) - spread) >>> MOVE_SHIFT)

Otherwise the spike seeds the first free unit u of its peak site c, whose word
is written with c_j = f_j, count = 1 and spread = 0. If site c has no free
unit, the spike is reported as unsorted and nothing is written.

From the first candidate read to the write-back takes at most 12 cycles
without contention, so the next spike sees the moved centroid. From the first
read to the write-back no host or supervisor write is granted to any centroid
bank. A classification waits, before its first read, for a supervisor write
pair that has started (two cycles at most).

Every classified spike gives one event: its trough sweep p, its channel c,
the winner's or seeded unit's site and index (site c and index 0 when
unsorted), the flags and min(d_min, 1023), where d_min is the least d over all
candidates (1023 when there is none). The event format is in the interface
specification. An event that finds the event FIFO full is dropped and counted
in EVENT_DROPS.

Supervisor
~~~~~~~~~~

The supervisor merges and splits units in the background, one site a visit.
It visits the enabled sites in turn from 0 to 383. A visit starts
max(SUPERVISOR_INTERVAL, 256) cycles after the previous one started, or
when that one ends if it is later, while SUPERVISOR_ENABLE is set and the
digitizer is running. It takes the next enabled site, and its search passes
disabled sites at one a cycle. The interval counter also runs while the
supervisor is disabled or the digitizer is stopped, so a visit can start at
once when both allow it. A sorter reset restarts the counter, and the order
restarts at site 0. A visit reads the site's four units and makes at most
one change, a merge or else a split.

- Merge: the first pair (i, j) in the order (0,1), (0,2), (0,3), (1,2),
  (1,3), (2,3) of live units whose L1 distance is at most MERGE_LIMIT. Unit i
  gets c_j' = c_i + ((c_j - c_i) >>> 1) per feature, count min(count_i +
  count_j, 255) and spread max(spread_i, spread_j). Unit j is then written
  as all zeros.
- Split: the first live unit u with spread above SPLIT_LIMIT and count at
  least 2, when the site has a free unit; v is the first free unit. Unit u
  gets feature 0 sat12(c_0 - spread), count (count >> 1) and spread
  (spread >> 1). Unit v gets feature 0 sat12(c_0 + spread), the other three
  features of u, count count - (count >> 1) and spread (spread >> 1).

The two writes of a change are issued back to back, first i (or u), then j
(or v). Once the first is granted the second cannot be refused: host access
and classification wait for it. The supervisor yields to the classifier and
the host before its first write. If the classifier or the host writes a unit
of the visited site between the supervisor's first read and its first write,
the visit is discarded and the same site is visited again next time.

Events
~~~~~~

The event FIFO holds 256 events in its SRAM. An event leaves the FIFO with
its last byte, so the 256 include the event on the bus. The transmitter sends
each event as six bytes on ``evt_clk``, most significant byte first, and
starts an event only while the synchronized ``evt_ready`` is high. A sorter reset empties the
FIFO and ends an event on the bus at once.

Counters
~~~~~~~~

DETECTIONS counts every detection and EVENTS every event written to the
event FIFO. Both wrap at 2\ :sup:`16`. The loss counters DROP_GAP,
DROP_LATE, DROP_FULL and EVENT_DROPS hold at 0xFFFF instead, so that a host
that polls slowly still sees that the losses passed the counter's range. A
gap can drop every queued record at once, so DROP_GAP may add several
hundred in one update, and that sum is also held at 0xFFFF. The loss
counters wrapped in releases 1.0 to 1.2. Only a chip reset clears the counters.

Memories
--------

Every macro's output is registered by the first cell that it meets, placed at
its pins. The 512x64 read takes up to 6.56 ns at the slow corner, which leaves
about 1.2 ns of the period after uncertainty and derate, so nothing else may
sit between the macro and its output register. Every macro input needs up to
1.05 ns of hold at the slow corner (A_DIN, A_BM; A_ADDR 0.85 ns). A flop and
one sg13g2_dlygate4sd3_1 give about 0.87 ns after derate, so the wrappers
place two delay cells on each driven data and address pin. Constant bit masks
are tied. A_DLY is tied high. A macro's A_MEN is high only in a cycle that
reads or writes it.

=============  ================================  =========================================  ========================================
macro          kit cell                          word                                       access
=============  ================================  =========================================  ========================================
filter         RM_IHPSG13_1P_512x64_c2_bm_bist   x1 [9:0], x2 [19:10], y1 [35:20],          one read and one write per enabled
                                                 y2 [51:36], n [59:52], r [63:60];          channel per sweep
                                                 address = channel
history 0..2   RM_IHPSG13_1P_512x64_c2_bm_bist   four 16-bit samples                        masked sample writes, window reads,
                                                                                            residue writes
centroid 0..2  RM_IHPSG13_1P_512x64_c2_bm_bist   c_0 [11:0], c_1 [23:12], c_2 [35:24],      classifier, host, supervisor
                                                 c_3 [47:36], count [55:48],
                                                 spread [63:56]; site s in bank s mod 3 at
                                                 4*(s div 3) + unit
basis          RM_IHPSG13_1P_64x64_c2_bm_bist    byte e of word 32*bank + w is b_j(i) with  array reads the active bank, host
                                                 i = 2w + (e >> 2), j = e & 3               writes the other
queue          RM_IHPSG13_1P_256x32_c2_bm_bist   three 9-bit channel numbers                masked record writes, reads
events         RM_IHPSG13_1P_256x48_c2_bm_bist   one 48-bit event                           FIFO ahead of the event bus
=============  ================================  =========================================  ========================================

Priority at the history banks is filter write, then the array. At the
centroid banks it is classifier, host, supervisor, with the exclusions given
under Classifier and Supervisor. At the basis it is array, then host.

Power
-----

Root-level clock gates stop the front end once no sample is pending and the
last sample's history write is done, and through a run of disabled channels
from the fifth slot after the last enabled one (channel c is judged in the
slot of c+2, where its filter word is also written, so at least two
trailing slots are needed and four are kept); the array, overlap stage and
classifier
while no complete window is queued and no record is in any of them; the
supervisor between its visits; and the BIST sequencer outside a BIST run
and the initialization pass, which a chip reset requests on the free
clock. Synthesis adds
fine-grain gates (sg13g2_slgcp_1 with the test enable on ``scan_en``) so that
at least 90% of flops are gated. Event counters, queue and FIFO occupancy
load only in the cycles that change them, so those gates close at idle.
Power is reported for three workloads from
final-netlist simulation: full load (the testbench's sustained burst run,
``workload``), idle (digitizer stopped, at most 15% of full load), and a
quarter of the channels enabled with the same stimulus (channels 0 to 95 or
every fourth channel, at most 45%). Both quarter maps are run and each is
held to the limit. With every fourth channel enabled the front-end gate
stays open, because every run of disabled channels is shorter than the four
trailing slots, so that map is the harder one.

At idle the trunk, the ungated branch with its balance cells, the delay
cells ahead of the root gates, the clock pins of the root gates and of the
fine-grain gates on the ungated branch, the macro clock pins (``A_CLK`` and
``A_BIST_CLK``), the event divider with its tap, the event clock mux, its
pad buffer and the event tree, and the 30 registers without a gate keep
switching. An estimate before routing
must propagate the clocks before it estimates the wires, because the
estimator gives an ideal clock net no wire. At the tree stage that omission
takes about 0.9 mW from idle and 2 mW from full load.

The burst fires 20 spikes a sweep for 24 sweeps, on channels six apart
within a block of 120 channels, so that each sweep's records are released
together and queue for the array. The channels move up by one from sweep to
sweep and the block moves up the array every six sweeps (blocks from
channels 0, 120, 240 and 264), so every channel fires at least once and 96
fire twice.

Test
----

Eight scan chains use ``adc_data[7:0]`` as scan inputs and ``evt_data[7:0]``
as scan outputs, with ``scan_en`` and ``test_mode`` on their own pads. In
test mode every register is clocked from ``clk_core`` through clock-mux
wrappers, and asynchronous resets come straight from ``rst_n``. Every clock
gate, the four root gates and the gates in the RTL included, takes
``scan_en`` as its test enable, so every register gets the shift clock
whatever the enables hold. Chains are
balanced within 5% and begin with the falling-edge digitizer registers. No
chain ends on a synchronizer's first stage.

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) before
the power grid is built, and the chains are stitched by position after
global placement. Each chain starts on the core side of its ``adc_data``
pad and runs west to east through a band of the core. Each ``evt_data`` pad
is driven through a multiplexer that ``test_mode`` switches from the event
register to the last flop of a chain. A falling-edge head takes its bit half
a cycle after the tester drives it, so a chain that begins with one delivers
a bit on its output one cycle less than its flop count after it was driven.
Because no chain passes from a rising to a falling edge, no lockup latch is
needed. The SPI blocking latch is on no chain. While shifting, ``rst_n`` is
held high and ``scan_en`` and ``test_mode`` are held at 1.

Once the clock tree is built and legalized, and ahead of its first global
route, the tree stage stitches the chains again by clock leaf, the net that drives a register's clock pin.
Neighbours on one leaf share its edge, but a link between two leaves sees
the skew that the balance leaves between them, and the hold repair pads it.
On release 1.2's databases 649 of the tree stage's 827 hold cells sat on
scan-data pins for that reason. The rising-edge flops of all chains are
grouped by leaf, and whole leaves go to the chains from south to north by
their centres, so only a leaf on the boundary between two chains is split.
Each chain keeps its length, its falling-edge head, its scan input and its
scan-out multiplexer, and visits its leaves in a short tour from its last
head to its multiplexer, taking the flops of a leaf nearest first. No chain
ends on a synchronizer's first stage. Each flop's scan net then feeds the
flop's new successor, so no net changes its fanout. A link longer than
200 um gets a sg13g2_buf_4 beside the flop that drives it, so that the
flop's functional paths do not carry the wire. The chains are read back
from their pads, and the stage stops if one differs from the intended
order. ``make hold-cells`` counts a stage's hold repair cells by the pin
that each chain of cells ends on, scan-data or functional.

Memory BIST runs March C- on all ten macros in parallel through their BIST
ports, with solid backgrounds of zeros and ones held in two registers per
macro, and reports pass or fail per macro. It holds the sorter reset and
refuses host SRAM access for the whole run, opens its clock gate first, and
keeps every A_MEN and A_BIST_MEN low for one cycle on each side of a change
of A_BIST_EN. Read data is compared two cycles after each read, at the
macro's output register, and the result is registered once more before it
joins the failure flags, because the reduction of 64 bits and the wire
across the die to the flags were the worst setup paths of every full run
up to commit cb50e95 (-1.080 ns after the ECO at 0576ea9, -2.395 ns at
global route at cb50e95). The run ends a cycle later for it, so the last read's result is in
the flags when BIST_DONE is set. Its last element reads zeros, so a passing
run leaves every macro cleared, as the initialization pass does. The basis must be loaded
again after BIST.

Floorplan
---------

The ten macros take 1.22 mm\ :sup:`2` (seven 512x64 macros of
784.48 x 191.34 um, the basis 784.48 x 64.36 um, the queue
416.64 x 118.78 um and the events 596.48 x 118.78 um). With about
0.5 mm\ :sup:`2` of cells at synthesis, 53% starting utilization gives a
square core near 1,800 um on a side. The outline of the RTL freeze, a core
of 1,896.96 x 1,897.56 um in a die of 2,638 x 2,638 um, is held for every
later revision, since the die is a goal of the limits. Revision B's larger
netlist had grown a core sized from its own area to a die of
2,642 x 2,642 um. Two 784 um macros fill a row and leave about 230 um for
the west gap, the centre channel and the east gap. Stacked vertically, four
512x64 macros and the queue take 884 um, which leaves about 900 um for the
two logic bands.

The band heights follow the logic that each band holds. Band 2 holds the
classifier, the supervisor, the event path and the centroid wrappers, about
a fifth of the cell area, so it takes 25% of the height that the rows leave.
Band 1 takes 47% below the middle row and 28% above it. Once placed, with
their padding, cells then fill about half of each band's rows. With 35% for
band 2, as first laid out, band 1 needed 57% of its rows, close to the
placer's target density of 0.6, and the projection array spread across
rows B and C.

All signal pins of a macro lie on its bottom edge, and its Metal4 supply bars
run up from that edge. No macro is rotated: a macro with its pins facing
north is mirrored about its horizontal axis. Horizontal Metal5 straps
therefore cross every supply bar, and every pin edge faces the logic that
uses it.

=====================  ===========================================  =========================
place                  macros and orientation                       logic it faces
=====================  ===========================================  =========================
row A, south edge      filter (west), history 0 (east), pins up     band 1, lower part
band 1, lower part     digitizer receiver at the west end, biquad
                       and detector between the filter and the
                       queue, projection array between history 0
                       and the basis
band 1, middle         queue (west), basis (east), pins down        band 1, lower part
band 1, upper part     history 1 and 2 output registers, overlap
                       write path
row B                  history 1, history 2, pins down              band 1, upper part
row C, back to back    centroid 0, centroid 1, pins up              band 2
with B
band 2                 classifier between the centroid banks,
                       supervisor, event transmitter at the east
                       end
row D, north edge      centroid 2, then events, pins down           band 2
=====================  ===========================================  =========================

History 1 and 2 reach the array through the gaps beside the queue and the
basis. Every net between the two bands passes the centre channel of
rows B and C. The placer puts the supervisor, which works on the centroid
banks and takes its settings from band 1, into that channel. The northeast
300 x 300 um of the core holds no rows, cells or metal below TopMetal2, for
the process monitor, so row D ends before it. South pads
enter through the channel between the filter and history 0, and the clock
root sits at the core's centre.

The pad ring has 18 pads a side:

=======  ======================================================================
side     pads
=======  ======================================================================
west     ``adc_clk``, ``adc_frame``, ``adc_data[9:0]``, 1 VDD, 1 VSS, 2 IOVDD,
         2 IOVSS
east     ``evt_clk``, ``evt_frame``, ``evt_valid``, ``evt_data[7:0]``,
         ``evt_ready``, 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
south    ``clk_core``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
         ``spi_miso``, ``scan_en``, ``test_mode``, 2 VDD, 2 VSS, 3 IOVDD,
         3 IOVSS
north    2 VDD, 2 VSS, 7 IOVDD, 7 IOVSS
=======  ======================================================================

The grid is a TopMetal1 and TopMetal2 ring and mesh with Metal5 straps, fed
from the six VDD and six VSS core pads. Metal5 crosses every macro's Metal4
supply bars, and only TopMetal2 crosses the keep-out. Signals route on
Metal1 to Metal5. Static drop must stay within 2% per rail at 1.25 times the
full-load power, which is 1.6% at the full-load power that sign-off
simulates.

Spare cells and metal revisions
-------------------------------

From release 1.2 the core carries a pool of spare cells and a revision
field that a change in metal alone can set, so that a later fix can be
made on the same base layers. Release 1.1 has neither.

Spare-cell pool
~~~~~~~~~~~~~~~

The pool is made of identical clusters of 13 cells. A cluster stands in one
row, its cells west to east in the order of the table below, with two free
sites between neighbours for their placement padding. It is 58.56 um wide
and holds 177.8 um\ :sup:`2` of cells. Each cell is named
``spare_N_KIND`` after its cluster index N and its kind.

========  ======================  =========  ==============================================
kind      kit cell                per        use
                                  cluster
========  ======================  =========  ==============================================
tie0      sg13g2_tielo            1          holds the inputs of the NAND, NOR and
                                             inverters low
nand2     sg13g2_nand2_1          1          two-input logic
nor2      sg13g2_nor2_1           1          two-input logic
inv1      sg13g2_inv_1            1          inversion
inv2      sg13g2_inv_2            1          inversion with twice the drive
tie1      sg13g2_tielo            1          holds the inputs of the AND-OR and
                                             multiplexer low
andor     sg13g2_a21o_1           1          AND-OR, for an enable or a set term
mux2      sg13g2_mux2_1           1          choice between two values, or a register
                                             that holds its value
tie2      sg13g2_tielo            1          holds the inputs of the XOR, buffer, delay
                                             cell and flop low
xor2      sg13g2_xor2_1           1          comparison, parity and counter bits
buffer    sg13g2_buf_4            1          drive for a long net, setup repair
delay     sg13g2_dlygate4sd3_1    1          hold repair
flop      sg13g2_dfrbp_1          1          one bit of state, with asynchronous reset
========  ======================  =========  ==============================================

No spare is connected to the design. Each tie-low cell drives a net of its
own (``spare_N_tie0_net`` to ``spare_N_tie2_net``), which holds low the
inputs of the cells that follow it up to the next tie, and every other
output is left open. The flop's data, clock and reset pins are tied low,
so it is held in reset without a clock. A spare is free while its outputs
are open and its inputs are on its cluster's tie nets.

Every standard cell's centre must lie within 100 um of the centre of a
cluster. The clusters are placed by a stage of their own between the power
grid and global placement (``make spares``), so the placer works around
them. Candidate places lie on every third row, every 20 um along it and on
the site grid. A candidate must keep its whole cluster 20 um clear of every
macro (the 10 um halo and 10 um more), 35 um clear of a macro's pin edge,
where its output registers and input delay cells are placed, and 20 um
clear of the northeast keep-out.

The clusters start from a triangular lattice of 160 um pitch, each lattice
point moved to the nearest candidate place within 47.25 um. Every row is
then sampled every 10 um and at its end. Where a sample lies more than
94.5 um from every cluster centre, a cluster is added at the candidate that
covers most such samples and keeps clear of the clusters already in its
row, one at a time, until none is left. Clusters
whose samples all lie within reach of others are then dropped, those that
cover least first. Of 24 offsets of the lattice (four across its pitch and
six across two of its rows), the one that needs the fewest clusters is
kept. The stage stops with an error where a sample has no candidate place
within reach.

A cell's centre lies on its row within 5 um of a sample, so it is at most
99.5 um from the nearest cluster centre. A full triangular lattice of
160 um pitch leaves no point farther than 92.4 um (160/√3) from a node,
which is inside the 94.5 um reach, so the added clusters only fill the
gaps that the macros, the channels and the row ends leave. The size of the
pool follows from the number of clusters.

================================================  ==========================
figure                                            release 1.2
================================================  ==========================
clusters                                          see the release record
spare cells, share of all standard cells          see the release record
spare cell area, share of the standard-cell area  see the release record
utilization without and with the spares           see the release record
================================================  ==========================

The flow must not remove, size, buffer, move or chain a spare. The spares
are placed FIRM, which global and detailed placement and the legalization
of an ECO round leave in place. Every spare but the flop, and every tie
net, is marked dont_touch, so repair does not size or remove a spare and
puts no buffer on a tie net. The dont_touch of the tie nets, as of the
other fixed nets, is lifted only while antenna diodes are inserted after
global routing and in the ECO rounds, so a tie net can gain a diode.

The flop carries no dont_touch, because the tree builder stops on a
dont_touch register (ODB-0370). It is kept by its connections instead. The
scan stage has already replaced every flop with its scan twin when the
spares are made, and the chains are stitched from scan flops only, so the
spare sg13g2_dfrbp_1 is on no chain. Its clock pin is on a tie net that no
clock reaches, so the tree builder and the leaf balance find no sink there.
With no clock and open outputs, no timed path starts or ends at it, and its
inputs are on dont_touch nets, so repair finds nothing to change on it.
A spare flop that a fix takes into use is on no scan chain either.

Spare pool check
~~~~~~~~~~~~~~~~

``make spare-pool`` checks the pool on the placed database and is part of
``make test``, and ``make signoff`` runs it on the finished database. It
reports the count of each kind, the spare cells and their area with their
shares of the standard cells, the utilization without and with the spares, and the median, 99th
percentile and worst distance from a standard cell's centre to the nearest
cluster centre, with the worst cell's name. Fill and decap cells are not
counted. The check fails when:

- a cluster lacks a kind or holds one more than once, or a spare is of
  another kit cell,
- a spare is not FIRM, or a spare other than the flop lacks dont_touch,
- a tie does not drive its own net, another spare's output is connected,
  or a spare input is not on one of its cluster's tie nets,
- a standard cell's centre lies more than 100 um from every cluster centre,
- the revision field does not hold four ties, each with the opposite tie
  within 5 um.

``make spare-pool-fault`` removes the cluster that is nearest to the most
cells from a copy of the placed database, and fails unless the check fails
on that copy.

The check measures straight lines between centres. It does not see how
long a new net's route will be, how full the tracks near a cluster are,
or whether a fix needs two cells of one kind at one place, which takes the
second from a farther cluster. The fault target shows only that a missing
cluster is found.

Revision fields
~~~~~~~~~~~~~~~

``BUILD`` [7:4] is ``LAYER_REVISION`` and ``BUILD`` [11:8] is
``METAL_REVISION``, given in the interface specification. A die is named
by its layer revision and its metal revision together.

``LAYER_REVISION`` is a constant of the control registers' RTL, raised
with each new full mask set. Revision D, the base of release 4.0, reads 3,
revision C, the base of release 3.0, reads 2, and revision B, the base of
release 2.0, reads 1. Releases 1.0 to 1.3 share the base layers of
revision A and read 0.

Each bit of ``METAL_REVISION`` has a tie-low and a tie-high cell of its
own in the ``metal_revision`` wrapper of the control registers. The
wrapper's ``REVISION`` parameter picks the tie that drives the bit, and
the other stands beside it with its output open. A new layer revision
starts at 0, with every bit on its tie-low.

=======================================================  ============  ====================================
instance (n = 0 to 3)                                    kit cell      output
=======================================================  ============  ====================================
``u_core.u_csr.u_metal_revision.g_bit[n].u_tie``         sg13g2_tielo  bit n while it reads 0
``u_core.u_csr.u_metal_revision.g_bit[n].u_opposite``    sg13g2_tiehi  bit n once it reads 1
=======================================================  ============  ====================================

Synthesis keeps both cells of every bit. The floorplan stage marks the
eight cells and the nets that they drive dont_touch before it repairs tie
fanout, so each bit keeps its own tie and shares it with no other
constant. In the placement stage each tie-low moves to the nearest free
sites from where the global placer put it, with its tie-high two sites
east of it in the same row, and both are placed FIRM. A revision in metal
alone moves a bit's net from the tie-low to the tie-high beside it, and
the bit then reads 1. The RTL of such a revision sets ``REVISION`` to the
new value, so that ``equiv`` holds the changed layout to it. Release 1.3
moved bit 0 of revision A's field and read 1.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

A fix in metal alone is made on the finished database of the release that
it changes, and every layer below Metal1 stays that release's. Release
1.3 was such a fix on release 1.2 (its record gives the spares used, the
nets routed again and the slack before and after). Its change is ordinary
source in revision B, and release 1.3 builds from its own commit.

1. The change is written as an ordinary RTL change and proven by the
   testbench, and is kept as patches in ``eco/`` that make applies to a
   copy of the sources. The base release's RTL and scripts stay as they
   are, so that make still rebuilds its database.
2. A Tcl ECO stage loads the base's finished database and builds the
   same logic from spare cells. Each spare is found by query as the
   nearest free spare of its kind. The stage cuts and joins nets, routes
   again only the nets that it touched, fills the changed metal layers
   again, and writes the list of spares used and nets changed. The change
   itself is a script of its own in ``eco/``, which the stage sources.
3. No cell is added, moved, resized or removed, fill cells included, and
   the power grid and pads stay as they are. Timing repair can therefore
   use only spare buffers and delay cells, and a changed net over the
   fanout limit of 8 is split by spare buffers. A diode would be a new
   cell, so a spare input that its new wire leaves over the antenna limit
   has the input of a free single-input spare of its own cluster joined to
   its net, whose gate area lowers the ratio, and the net is routed again.
   Such spares drive nothing, and the list of spares used marks them.
4. Sign-off of the change has a configuration of its own with the same
   limits (``signoff/dursley_eco.toml``). It compares the layout with the
   base's finished database and holds frozen every layer below Metal1,
   the pins, the outline, and TopMetal1 and TopMetal2, which carry only
   the grid and the pads. It also proves the final netlist equal to the
   changed RTL.
5. The change raises ``METAL_REVISION`` by moving bits from their tie-low
   to the tie-high beside them.
6. A short script of the project compares the sealed and filled GDS files
   of the two releases layer by layer. It lists the layers that differ and
   fails if any layer below Metal1 differs, Cont included.

Timing budgets
--------------

=====================  ===========================================================
path                   budget
=====================  ===========================================================
digitizer capture      half of 86.8 ns (43.4 ns) against 35 ns input delay, pad,
                       setup and 0.26 ns uncertainty (about 36.3 ns), so the
                       digitizer may run 15% fast
SPI MISO               one full ``spi_sclk`` period (50 ns) less 25 ns output
                       delay
event outputs          one ``evt_clk`` period (34.72 ns) less 15.6 ns output
                       delay, about 19 ns for clock-to-output and pad
macro read             6.56 ns access of a 512x64 macro at the slow corner
                       against 8.68 ns less 0.26 ns uncertainty and 5% derate,
                       about 1.2 ns for the output register's setup and skew
macro hold             1.05 ns at A_DIN and A_BM, 0.85 ns at A_ADDR, met by two
                       delay cells after the driving flop
crossings              8.68 ns (one core period) on every crossing and
                       asynchronous input, by ``set_max_delay``
=====================  ===========================================================

Release 3.0
===========

.. image:: release_3_0.png
   :width: 400
   :alt: finished layout of release 3.0

Release 3.0 is revision C, a new mask set built from its sources. It
mends two defects of release 2.0 at the digitizer port and the queue, and
``BUILD`` reads [7:4] ``LAYER_REVISION`` 2 and [11:8] ``METAL_REVISION`` 0.
Its RTL is frozen at 8d0d2d5. The picture is the release build's finished
database, drawn by the scripts of ``make flow-image IMAGE_STAGE=finish``.

Defects mended
--------------

Stops and port resets
~~~~~~~~~~~~~~~~~~~~~

A record that waited for its release was counted in ``DROP_LATE`` when
the digitizer stopped, or was held in port reset, for about a sweep. The
queue judges the deadline in every cycle from the last history write and
from ``written_age``, which counts one slot for every eight cycles since
that write. During a stop or a port reset the age grew to 511 slots, so
the remaining slots fell below the start rule's 21 and the head record was
dropped as late, although no sample, and so no deadline write, could come
before the gap. The age now stands still while the port is stopped or held
in reset (``port_halted`` from ``adc_rx``).

The new bench run ``stop_gaps`` found a second way for such a record to
escape the gap. The port holds its gap pulse 16 cycles, so that detections
from slots started before the gap are dropped with it. When the digitizer
restarts at a frame, that frame's history write reached the queue before
the pulse and released the record, and the array sorted it from a window
whose sweep p+10 had never been written after channel 80 (``event 1: got
sweep 53 channel 218``). While the pulse is on its way (``gap_pending``)
and in the cycle that it arrives, the head record now neither starts nor
is dropped as late.

Frame runs
~~~~~~~~~~

Each frame error flushes the stream with two bubble slots, which complete
the delayed filter writes, and the next frame's sweep start takes one more
slot. A slot takes at least eight cycles, so in a run of frames on
consecutive samples two samples needed 24 cycles but arrived 20 apart at
the rated rate. The four-entry FIFO filled, the arriving sample was
dropped, and ``SWEEP`` lagged by the frames lost. A frame may now start
its sweep in the slot of the last bubble owed, with that slot's judgement
discarded as a bubble's, so the pair takes two or three slots and the FIFO
never held more than one entry in the new runs.

Runs of the defects
~~~~~~~~~~~~~~~~~~~

The three bench runs were written from the specification, beside the
reference model's rule for a stop, and run on release 2.0's RTL, on the
first mend (8a01db0, the age held and the port's merged slot) and on the
mended RTL (8d0d2d5). ``stop_gaps`` reads ``DROP_GAP`` and ``DROP_LATE``
after each of 18 trials, ``frame_runs`` and ``frame_runs_fast`` read
``SWEEP`` after runs of 20, 41, 66 and 80 frames and the sweep field of a
record after each, and a monitor bound to the port in ``make bench`` fails
a run on a sample that arrives while the FIFO is full.

===========================================  ===========================  ======================  =============
trial                                        release 2.0 RTL              8a01db0                 8d0d2d5
===========================================  ===========================  ======================  =============
stops of 4,889 to 12,000 cycles, resumed     ``DROP_LATE`` 1,             pass                    pass
mid-sweep                                    ``DROP_GAP`` 0
stops of 100 to 3,900 cycles, resumed at a   record sorted ("event 1:     record sorted           pass
frame                                        got sweep 53 channel 218")
port resets of 4,405 to 9,000 cycles         ``DROP_LATE`` 1,             pass                    pass
                                             ``DROP_GAP`` 0
40 records released before a stop of 8,000   record (225, 19) missing     pass                    pass
cycles
``frame_runs`` (86.80 ns)                    ``sample 12319 of the        pass                    pass
                                             digitizer reached the port
                                             while its fifo was full``
``frame_runs_fast`` (75.48 ns)               ``sample 12311 ...``         pass                    pass
===========================================  ===========================  ======================  =============

Without the bound monitor, as sign-off's bench is built, release 2.0's RTL
fails the first ``SWEEP`` read after the run of 20 frames (``register 16
reads 0000002c, expected 0000002d``). A standalone run of the port alone
with 80 consecutive frames after three sweeps took 37 of 42 sweeps with 11
samples dropped at 86.8 ns, 20 dropped at 75.5 ns and 4 at 95 ns on
release 2.0's port, and all 42 with none dropped at 75.5, 86.8 and 110 ns
on the mended one. On the mended RTL the FIFO never held more than one
entry in either bench run. The seventeen bench runs pass on 8d0d2d5.

The crossing waiver
~~~~~~~~~~~~~~~~~~~

The waiver of the direct ``rst_n`` reset into the SPI block matched
``u_core.u_spi_slave.*``, so it also covered the core-clock half of the
block, which takes the synchronized core reset. It now names
``address_hold``, ``data_hold``, ``write_toggle``, ``read_toggle`` and the
blocking latch ``u_unblocked.u_cell``. The shift register, bit counter,
command and MISO register take ``spi_rst_n``, which in functional mode is
the blocking latch and ``spi_cs_n``, so ``rst_n`` reaches them only through
the latch, under the ``spi_cs_n`` entry. A probe of the crossings group on
the placed database of the first build (8a01db0) with those four names
listed as well failed::

    fail other/rst_n: u_core.u_spi_slave.bit_count, u_core.u_spi_slave.command, u_core.u_spi_slave.shift, u_core.u_spi_slave.miso_bit: matches no crossing that an earlier entry has not taken

With the five names it passed 8 of 8 items (``other/rst_n``: 42
crossings), and so did the crossings group of the release build's
sign-off run.

Builds
------

The first build of the mended sources (8a01db0, the age held and the
port's merged slot) was stopped in detailed routing once ``stop_gaps``
showed the restart at a frame still escaping the gap. The release build of
the record is ``make signoff`` of 8d0d2d5 from a clean checkout into an
empty build folder, 8 flow threads, beside the locked limits. Its stages
took 153 minutes of run time (detailed route 33, the two ECO rounds 73),
because bench, CI and report jobs ran beside them and the ECO rounds took
three and four rounds of antenna repair. Its sign-off run had not ended
when its machine stopped.

The sign-off build is ``make signoff`` of 3960bd4, made the same way with
nothing else running beside its stages. Between 8d0d2d5 and 3960bd4 only
documents, the record file, the layout picture, ``tb/pending`` and
comments in the two sign-off configurations changed. Its stages took 68
minutes (detailed route 13, the ECO rounds 15 and 16), and ``make
signoff`` took 161 minutes in all. Every flow figure below, the 21 figures
of the record file and the finished layout picture (the same file, byte
for byte, drawn again by the scripts of ``make flow-image``) came out as
on the earlier build.

==============  ======================  ========  ============  ==========
stage           ``clk_core`` spread at  setup     hold at fast  overflow,
                slow (98%)              (func)    func / shift  markers
==============  ======================  ========  ============  ==========
global route    0.466 ns (0.363 ns)     +0.002    +0.097 / \-   0
detailed route  \-                      -0.393    +0.045 / \-   0 markers
ECO round one   0.527 ns (0.403 ns)     +0.244    +0.112 /      0 markers
                                                  +0.103
ECO round two   0.525 ns (0.400 ns)     +0.243    +0.114 /      0 markers
                                                  +0.104
==============  ======================  ========  ============  ==========

The global route is on its own estimate with the clock-net factors, the
rest on extracted wires, one corner a session. Detailed routing left a
setup miss on a weak ``sg13g2_a22oi_1`` driving 0.171 pF into a clock-gate
enable, which the first ECO round's repair cleared. The first round's
balance moved the earliest registers from 3.204 to 3.281 ns with 12 balance
cells.

Verdicts
--------

On the build of 8d0d2d5, ``signoff run --record --only
bench,size,placement,slack,exceptions,constrained,power,routing,goals``
(5 threads) renewed ``runs/signoff.csv``, committed in 6c0c9fb, the
release commit, and the same groups with ``record`` then read SIGNOFF
PARTIAL with 9 passed, ``record`` 22 of 22 and ``routing`` open. That
build's full sign-off run had not ended when its machine stopped.

The sign-off run of ``make signoff`` of 3960bd4 (``signoff run
signoff/dursley.toml``, 8 threads) read::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

It compared the locked limits (``lock`` 2 of 2; the locked copy holds the
limits file alone) and the renewed record (``record`` 23 of 23, each of
the 21 figures read as recorded). ``drc`` passed 3 of 3 items: no shape
of the database missing from the GDS, no cell that differs, and no marker
in the kit's 863 KLayout rules and density, its extra rules included; the
1,112 markers where a bond pad meets its I/O cell, inside the kit's cells,
are not counted. ``faults`` caught 13 of 13, ``goals`` passed 2 of 2 (51.9
cycles a spike under plan) and ``levels`` does not apply, since no macro is
a hardened block. ``make signoff`` then ran every own check, and ended
with ``make signoff-base: every step passed``.

The release run (``signoff run signoff/dursley.toml --release``, 6
threads, 29 minutes, on the same build, beside the DRC of its sign-off
run) read::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

with ``record`` 23 of 23; its ``drc`` left out the kit's extra rules,
since this is a release of over 10,000 cells, and passed. Under the
release bars the ``tool:`` row of ``routing`` fails, as on every release
so far, and the chip is not signed off. That row was tried again on this
build, as the sign-off tool's notes ask, and ``top_layer`` still reads the
32 bond-pad ports on TopMetal2 as signal routing under ``signoff`` 1.6d
(``32 nets above Metal5: adc_clk on TopMetal2 at 105.000 1152.000 um`` and
the rest).

=====================================  =================================================================
item                                   release 3.0
=====================================  =================================================================
setup at slow, func                    +0.243 ns, ``u_core.u_adc_rx.next_channel[0]`` into a clock-gate
                                       enable
setup at slow, shift                   +6.475 ns
hold at fast, func / shift             +0.114 ns (a history macro input delay register into the scan
                                       input of an overlap window register) / +0.104 ns
                                       (``u_core.u_spi_slave.shift[19]`` into the scan input of
                                       ``u_core.host_read_data[19]``)
hold at slow                           +0.221 ns
synthesized cells                      41,545 by sign-off's count, 35,131 without buffers and ties
routing                                0 of 52,285 signal nets open, 0 shorts, 0 violations, 3.516 m
                                       of wire
power (sign-off's own simulation)      22.13 mW on the ``workload`` run at typical
static IR drop at full load            0.170% on VDD, 0.128% on VSS
crossings                              8 of 8 items, 268 crossings
bench, coverage, mutants               17 of 17 items; lines 98.63%, branches 96.92%; 30 of 30 and
                                       19 of 20 mutants (the survivor 108, argued equivalent)
equivalence, RTL comparison            ``equiv`` 6 of 6, ``rtl`` 6 of 6, gate-level runs 24 of 24
LVS                                    26 of 26 items
DRC                                    3 of 3 items, no marker in 863 rules and density
=====================================  =================================================================

Against release 2.0
-------------------

=====================================  ======================  ======================
figure                                 release 2.0 (98073ac)   release 3.0
=====================================  ======================  ======================
layout                                 new (revision B)        new (revision C)
setup at slow, func / shift            +0.363 / +4.920 ns      +0.243 / +6.475 ns
hold at fast, func / shift             +0.113 / +0.113 ns      +0.114 / +0.104 ns
hold at slow                           +0.288 ns               +0.221 ns
hold, ``clk_core`` into ``evt_clk``    +0.152 ns               +0.147 ns
``clk_core`` register spread at slow   0.571 ns (0.393 ns      0.525 ns (0.400 ns
                                       over 98%)               over 98%)
synthesized cells (sign-off)           41,504                  41,545
wire                                   3.510 m                 3.516 m
standard cells at full load            15.218 mW               15.221 mW
idle, quarters                         12.7%, 33.0%, 40.5%     13.1%, 33.8%, 41.2%
sign-off's own power                   22.13 mW                22.13 mW
static IR drop, VDD / VSS              0.164% / 0.127%         0.170% / 0.128%
registers behind a clock gate          7,205                   7,202
spare pool                             143 clusters, none in   143 clusters, none in
                                       use                     use
=====================================  ======================  ======================

Setup is 0.12 ns lower. Its worst path now starts at the port's channel
counter (``next_channel``) and ends at a clock-gate enable, a path that
the merged slot lengthened. Idle rose by 0.4 points, and the power note
places the rise in the ungated trunk (135 cells drawing 1.512 mW against
130 drawing 1.398 mW). Every figure passes its limit.

Own checks
----------

``make signoff`` of 3960bd4 ran its own checks on ``build/flow/finish.odb``
and its netlist after the sign-off run, and each passed:

=====================================  =================================================================
check                                  result
=====================================  =================================================================
scan shift                             8 of 8 chains (912, 912, 912, 912, 912, 911, 911, 911 flops)
four-state                             70,428 core cycles after reset, 6 events as the model, no control
                                       output unknown
netlist BIST                           ``BIST_FAIL`` 000 with ``BIST_DONE``, events after it
power                                  standard cells 15.221 mW at full load, idle 13.1%, quarters
                                       33.8% and 41.2% (``POWER PASS``)
SRAM enables                           no macro enabled without an access
clock gating                           7,202 of 7,293 registers (98.8%)
floorplan                              every item, signals on Metal1 to Metal5 (52,249 nets routed, 0
                                       shapes outside)
clock skew                             ``clk_core`` registers 3.280 to 3.805 ns at slow (0.525 ns,
                                       0.400 ns over 98%), macro clock pins 3.239 to 3.432 ns
spare pool                             143 clusters, none in use
sorter reset at idle, and its fault    passed, and the copy with the array gate held open failed as it
copy                                   must
hand-off read-back                     ``HANDOFF READBACK PASS`` (1,609 drivers without wire, the free
                                       spare cells' outputs among them)
pad list                               72 pads in the floorplan's order, ``doc/pads.rst`` unchanged
=====================================  =================================================================

Beside the sign-off run, the kit's unchanged antenna deck reported no
marker on the GDS in all 31 rules, and the stricter probe marked two
gates at 201.90 and 201.19 against 200 (`antenna decks
<antenna_decks.rst>`_). ``make clock-stages`` on the build's databases,
after ``make hold-cells`` was taught the one delay cell that synthesis
chose as logic (8838fd1), printed::

             stage  earliest  latest  spread    98%  clock mW   setup  hold fast  hold slow  hold cells  scan only  functional only  both
               cts     3.215   3.712   0.497  0.404     6.779  -0.276      0.100      0.140         261        117              128    16
      global_route     3.258   3.693   0.434  0.325     7.019   0.002      0.097      0.162         520        186              312    22
    detailed_route     3.204   3.799   0.595  0.436     6.972  -0.393      0.045      0.095         520        186              312    22
         eco_first     3.281   3.807   0.527  0.403     6.966   0.244      0.112      0.216         724        306              393    25
               eco     3.280   3.805   0.525  0.400     6.965   0.243      0.114      0.221         740        310              405    25
            finish     3.280   3.805   0.525  0.400     6.965   0.243      0.114      0.221         740        310              405    25

(shift-mode columns left out here). Its global-route row reads the
estimate that the stage wrote ahead of its repairs, so its spread (0.434
ns) differs from the stage's own line in the table above (0.466 ns); the
two were not reconciled.

Open and not run
----------------

- ``tb/pending``: the ``tool:`` row of ``routing``, which keeps the
  release run from SIGNOFF PASS, and the ``clock-skew`` row (0.525 ns at
  slow against the plan's 0.5 ns).
- The metal stage has not run on revision C's database, since no metal
  change is asked of it.

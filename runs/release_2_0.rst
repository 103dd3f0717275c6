Release 2.0
===========

.. image:: release_2_0.png
   :width: 400
   :alt: finished layout of release 2.0

Release 2.0 is revision B, a new mask set built from its sources. Its RTL
is frozen at 892bd42. It takes the change of release 1.3 in as ordinary
source, so ``DROP_GAP``, ``DROP_LATE``, ``DROP_FULL`` and ``EVENT_DROPS``
hold at 0xFFFF, and ``BUILD`` reads [7:4] ``LAYER_REVISION`` 1 and [11:8]
``METAL_REVISION`` 0. The picture is the release build's finished
database, drawn by the scripts of ``make flow-image IMAGE_STAGE=finish``.
The clock tree follows the clock plan of the
specification's Clock tree section as changed for this release. The bench
and its cases are held as locked for the release.

The release commit is 98073ac. Its design inputs are those of b8bdec4. The
commits between change documents and a report script (``make
hold-cells``), and 98073ac adds ``runs/signoff.csv``, renewed beforehand
by ``signoff run signoff/dursley.toml --record`` on a trial build of
b8bdec4's inputs on 8 flow threads, and comment changes in the metal-change
rules. One uninterrupted ``make signoff`` then ran from a clean checkout of
98073ac, beside the locked limits, into an empty build folder on 8 flow
threads: the flow from synthesis to GDS, the hand-off views, ``signoff run
signoff/dursley.toml`` and the own checks. ``signoff run --release``
judged the same build.

What changed
------------

Against release 1.3, whose layout is release 1.2's with a change in metal:

- The RTL: the loss counters saturate, and the revision field reads
  ``LAYER_REVISION`` 1. Every layer is new.
- The bench was widened for revision B (``gaps`` takes ``DROP_GAP`` past
  0xFFFF by counting, ``resets`` ends with the port-visible sorter reset
  at idle, ``HISTORY_VALID`` probes, the supervisor pair offset, a refused
  memory request in ``drift``, six events in the four-state run) and then
  held fixed.
- The tree stage balances on its own global route, with capacitance
  factors of the clock nets' own (trunk 0.777, upper levels 0.951, leaves
  0.968). Each branch root feeds one band buffer for every logic band that
  holds its sinks, so no clock net crosses a macro row. The event tap and
  the test clock taps of the three clock muxes are chosen on the routed
  estimate, from nets driven by a sg13g2_buf_4 or larger. The scan chains
  are stitched again by clock leaf before the tree stage's first global
  route.
- The global-route stage stops on overflow or a ``clk_core`` register
  spread over 0.5 ns on its estimate.
- The first ECO round balances the tree again on the extracted wires,
  within a window of 0.45 ns. Every other ECO change is held to 0.05 ns
  at the earliest and the latest register. Hold is repaired at fast in
  both modes after each ECO route, and shift mode is timed on every routed
  stage.
- The floorplan holds the outline of the RTL freeze (die 2,638 um), where
  a floorplan sized from revision B's netlist had grown it to 2,642 um.

The attempts that led there are in the clock-routing record.

Flow
----

``make clock-stages`` on the release build, slow corner, ``clk_core``
registers, clock power at typical with every gate open, slack one corner a
session:

==============  =============  ======  ======  ========  ======  ================  ==========
stage           registers, ns  spread  98%     clock mW  setup   hold fast         hold cells
                                                         (func)  func / shift      (scan only)
==============  =============  ======  ======  ========  ======  ================  ==========
tree stage      3.365 - 3.820  0.455   0.391   6.054     +0.108  +0.098 / \-       311 (106)
global route    3.417 - 3.772  0.356   0.312   6.269     +0.095  +0.079 / +0.100   495 (167)
detailed route  3.345 - 3.950  0.605   0.487   6.225     -0.048  +0.046 / \-       495 (167)
ECO round one   3.415 - 3.986  0.571   0.393   6.259     +0.363  +0.108 / +0.108   650 (235)
ECO round two   3.415 - 3.985  0.571   0.393   6.260     +0.363  +0.113 / +0.113   664 (243)
finished        3.415 - 3.985  0.571   0.393   6.260     +0.363  +0.113 / +0.113   664 (243)
==============  =============  ======  ======  ========  ======  ================  ==========

The tree stage's figures are on the placement estimate, the global
route's on its own estimate with the clock-net factors, and the rest on
extracted wires. Hold cells are counted on each database, so a later
stage's count holds the earlier ones. The global route had no overflow and
met the stage's gate. The extracted wires spread the registers by
0.605 ns, and the first ECO round's balance brought that to 0.571 ns with
179 delay cells. The second round moved neither extreme by more than
1 ps.

The stages took 76 minutes of run time on 8 threads (detailed route 16,
the two ECO rounds 30), against 58 in the trial build, beside which other
jobs ran this time. The hand-off views took 2 minutes, and the sign-off
run began 78 minutes after ``make signoff`` started. Every stage database,
the final netlists, the LEF and the Liberty views of the release build
equal the trial build's byte for byte. The SPEF files differ only in
their date line, and the GDS files only in their time stamps: the own
mask comparison (``make mask-compare``) of the two found no layer that
differs.

Verdicts
--------

The sign-off run of the trial build of b8bdec4's inputs that renewed the
record (``signoff run signoff/dursley.toml --record``, 8 threads,
78 minutes, 74 of them in the DRC)::

    SIGNOFF OPEN dursley (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The sign-off run of ``make signoff`` of 98073ac (8 threads, 74
minutes, 72 of them in the DRC)::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

Its ``record`` check passed 23 of 23 items against the renewed record
(setup, hold, power, cell counts, wire length and the bench's windows
among them), and ``lock`` 3 of 3. Of its 116 figures, every one but the
RTL simulation's run time equals the trial build's.

The release run (``signoff run signoff/dursley.toml --release``, 6
threads, 32 minutes, on the same build, started once the hand-off views
were written and run beside the sign-off run of ``make signoff``)::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

Its ``record`` check passed 23 of 23 items against the renewed record.

The chip is not signed off. The one open row is the ``tool:`` row of
``routing``, as at releases 1.0 to 1.3, and under the release bars an
open row fails. The row was tried again on this build as the sign-off
tool's notes ask: ``top_layer`` still reads the 32 bond-pad ports on
TopMetal2 as signal routing (``32 nets above Metal5: adc_clk on TopMetal2
at 105.000 1152.000 um`` and the rest), under ``signoff`` 1.6d as before.
Every other check passed, and both runs compared the locked limits.

Sign-off figures
~~~~~~~~~~~~~~~~

=====================================  =================================================================
item                                   release 2.0
=====================================  =================================================================
setup at slow, func                    +0.363 ns, ``u_core.u_classifier.difference_a[77]`` into a
                                       clock-gate enable
setup at slow, shift                   +4.920 ns, ``rst_n`` into an antenna diode's net
hold at fast, func / shift             +0.113 / +0.113 ns, a filter macro input delay register into
                                       ``A_DIN[4]``
hold at slow                           +0.288 ns, the same path
hold at fast, ``clk_core`` into        +0.152 ns at least (``u_core.u_event_tx.next_data[0]`` into
``evt_clk``                            ``core_evt_data[0]``)
clock pins at typical                  103.7 ps at most (limit 150 ps), 0 of 7,294 pins over
port registers                         within 0.231 ns of their mean in functional mode (``spi_sclk``),
                                       0.354 ns in shift mode (limit 1.2 ns)
slew, capacitance, fanout              no pin over at any corner in either mode
synthesized cells                      41,504 by sign-off's count, 35,069 logic cells, 7,294
                                       registers
placement                              53,391 cells, 58.97% utilization, die 2,638 x 2,638 um
routing                                0 router markers, 0 opens, 0 shorts, 3.510 m of wire, 361,051
                                       vias
static IR drop at full load            0.164% on VDD, 0.127% on VSS (limit 1.6%)
power (sign-off's own simulation)      22.13 mW on the ``workload`` run at typical
DRC                                    863 rules of the kit's deck with its density rules, no marker
LVS                                    26 of 26 items, 190,577 instances, 53,687 nets, 36 ports
bench, coverage, mutants               17 of 17 items; lines 98.63%, branches 96.92%; 30 of 30 and
                                       19 of 20 mutants (the survivor 107, argued equivalent)
equivalence, RTL comparison            ``equiv`` 6 of 6, ``rtl`` 6 of 6, gate-level runs 24 of 24
faults of the design review            13 of 13 caught by their runs
=====================================  =================================================================

Hold at fast on the paths from ``clk_core`` into ``evt_clk`` is read from
sign-off's own timing table of the functional mode at fast
(``timing/func/fast_1p32V_m40C/sta.tsv``), over every endpoint clocked by
``evt_clk``.

Aims
----

Each figure of release 2.0 is from the release build, by the same scripts
as release 1.3 (sign-off, ``make power``, ``make clock-skew``, ``make
clock-stages``).

==========================================  ============  ============  ============  ===================  ==========
item                                        release 1.3   trial 2       release 2.0   aim for 2.0          status
                                                          (ee8e06b)
==========================================  ============  ============  ============  ===================  ==========
``clk_core`` register spread at slow,       1.348 ns      0.817 ns      0.571 ns      at most 0.5 ns       missed
finished database (``make clock-skew``)                                 (0.393 ns
                                                                        over 98%)
hold delay cells inserted by the tree       827           728           311           fewer than 623       met
stage
setup at slow, both modes (sign-off)        +0.229 ns,    +0.257 ns     +0.363 ns,    at least +0.15 ns    met
                                            +5.777 ns     (flow)        +4.920 ns
hold at fast and slow, both modes           +0.067 ns     +0.046 ns     +0.113 ns at  at least +0.05 ns    met
(sign-off)                                                (flow, fast)  fast in both
                                                                        modes,
                                                                        +0.288 ns at
                                                                        slow
standard-cell power at full load, final     15.494 mW     15.344 mW     15.218 mW     at most 15.105 mW,   missed
netlist (``make power``)                                                              with the spare pool
idle, ``quarter_contiguous``,               14.1%,        13.5%,        12.7%,        at most 13.4%,       met
``quarter_interleaved``                     34.1%, 41.3%  33.6%, 41.0%  33.0%, 40.5%  34.1%, 41.3%
the mission's targets, sign-off and every   SIGNOFF OPEN  not run       SIGNOFF OPEN  the same or better   met
own check                                   on the tool                 on the tool
                                            row alone                   row alone;
                                                                        every own
                                                                        check
                                                                        passes
==========================================  ============  ============  ============  ===================  ==========

Two aims were missed on three full builds, each a different attempt, and
are listed with their best figure:

=========================  ==========================  ==========================  ==========================
attempt                    022927b (trial 2's flow)    636d26e                     b8bdec4 (release 2.0)
=========================  ==========================  ==========================  ==========================
what it tried              tree balanced and repaired  clock-net factors, bands,   taps only on nets driven
                           on its own global route     event and test taps on the  by sg13g2_buf_4 or larger,
                                                       routed estimate, chains     ECO balance window
                                                       stitched by leaf, ECO       0.45 ns, gate at global
                                                       balance on extracted wires  route
                                                       and two-sided bound
spread, finished (98%)     0.817 ns (0.639 ns)         0.675 ns (0.366 ns)         0.571 ns (0.393 ns)
full load                  15.344 mW (trial 2)         15.483 mW                   15.218 mW
=========================  ==========================  ==========================  ==========================

The spread is limited by leaves that hold both registers near the
earliest and registers near the latest. The first ECO round's balance can
delay a leaf only as a whole, so it cannot lift those early registers
without making the latest later. The extracted wires spread the registers
0.25 ns wider than the global route's estimate (0.356 against 0.605 ns),
less than before the clock-net factors (0.504 against 0.755 ns on trial
2's flow). The factors were fitted on a build without bands. ``make
wire-correlation CORRELATION_NETS=clock`` on the trial build, whose
databases equal this build's, fits them at trunk
0.773, upper 0.942 and leaf 0.960, within 0.01 of those in use, and puts
the scaled estimate's error per register between -0.148 and +0.156 ns
(-0.082 to +0.045 ns from p10 to p90). What is left is scatter from
register to register, which a factor per level cannot remove.

Full load is 0.113 mW over its aim, and the power note shows all of it in
the clock network: against release 1.1 the balance cells of both kinds,
the taps, the root splitters and the roots draw 0.35 mW more, and the tree
buffers 0.18 mW less. The first ECO round's 179 balance cells draw
0.151 mW at full load. The spare pool stays in full, 143 clusters of 13
cells.

Against releases 1.3 and 1.1
----------------------------

=====================================  ======================  ======================  ======================
figure                                 release 1.1 (7a1ab48)   release 1.3 (721ba5d)   release 2.0 (98073ac)
=====================================  ======================  ======================  ======================
layout                                 new                     1.2's, metal changed    new (revision B)
setup at slow, func / shift            +0.296 / +4.874 ns      +0.229 / +5.777 ns      +0.363 / +4.920 ns
hold at fast, func / shift             +0.058 ns               +0.076 / +0.067 ns      +0.113 / +0.113 ns
hold at slow                           +0.262 ns               +0.176 ns               +0.288 ns
clock pins at typical                  131.8 ps                124.7 ps                103.7 ps
``clk_core`` register spread at slow   1.013 ns                1.348 ns                0.571 ns
tree-stage hold cells                  623                     827 (release 1.2)       311
synthesized cells (sign-off)           41,260                  41,640                  41,504
wire                                   3.488 m                 3.606 m                 3.510 m
standard cells at full load            15.105 mW               15.494 mW               15.218 mW
idle, quarters                         13.4%, 33.7%, 40.9%     14.1%, 34.1%, 41.3%     12.7%, 33.0%, 40.5%
static IR drop, VDD                    0.163%                  0.169%                  0.164%
spare pool                             none                    143 clusters, 33 in     143 clusters, none in
                                                               use                     use
sign-off                               SIGNOFF OPEN, tool row  SIGNOFF OPEN, tool row  SIGNOFF OPEN, tool row
=====================================  ======================  ======================  ======================

Open items
----------

=================================  =============================================================
row                                best figure and cause
=================================  =============================================================
``dursley:routing:top_layer``      ``tool:`` the check counts the 32 bond-pad ports, which the kit
                                   draws on TopMetal2, and reads them as signal routing there
                                   (32 nets above Metal5 on the finished database of release 2.0
                                   and its trial build, under ``signoff`` 1.6d); the floorplan
                                   check's routing-layer test stands in
=================================  =============================================================

The list of open items is ``tb/pending``, which sign-off reads now that
the bench's list is locked. Sign-off stops with an error while
``signoff/pending`` exists beside it, and a row may only narrow a locked
row or be a ``tool:`` row, and must go once nothing fails under it. The
two missed aims are not sign-off items and are listed here and in the
README instead.

Own checks
----------

``make signoff`` of 98073ac printed ``make signoff-base: every step
passed`` after 174 minutes, and its checkout was left unchanged. Every
check below ran on the release build's finished database and its final
netlist, and each figure equals the one that the same checks gave on the
trial build.

==================  ==============================================================
check               result
==================  ==============================================================
scan shift          8 chains of 911 and 912 flops, the pattern out after 910 or 911
                    cycles on every chain
four-state          ``FOUR-STATE PASS: 70428 core cycles after reset (40 in reset),
                    6 events, no control output unknown``
netlist BIST        ``BIST_FAIL`` 000 with ``BIST_DONE`` set, 80 events after it
power               15.218 mW of standard cells at full load; idle 12.7%,
                    ``quarter_contiguous`` 33.0% and ``quarter_interleaved`` 40.5%,
                    ``POWER PASS``
SRAM enables        no macro enabled without an access
clock gating        7,205 of 7,293 registers behind a clock gate (98.8%), the 143
                    spare flops apart
floorplan           every item passes, 52,074 routed nets on Metal1 to Metal5,
                    nothing below TopMetal2 in the keep-out, 7,293 of 7,293 flops in
                    chains of 911 and 912 (143 spare flops apart)
clock skew          ``clk_core`` registers 3.415 to 3.985 ns at slow (0.571 ns,
                    0.393 ns over 98%) and 1.378 to 1.566 ns at fast; event
                    registers 3.470 to 3.478 ns at slow
spare pool          143 clusters, each kind 143 times; none in use; revision ties
                    read 0; worst distance 94.6 um, median 54.1 um
sorter reset at     ``sorter_idle_reset`` on the final netlist: 42 events, the 30
idle                clock gates closed for 20,000 ns before and after the reset,
                    ``BENCH PASS``; with the array gate held open it failed as it
                    must (gated clocks rose 2,304 times in 20,000 ns)
hand-off read-back  ``HANDOFF READBACK PASS`` (below)
pad list            ``PAD LIST PASS``, 72 pads in the floorplan's order; the list
                    written equals the committed one
==================  ==============================================================

Antenna decks
-------------

Both decks ran side by side, one thread each, on the sealed and filled
GDS of the release build (``build/flow/dursley_chip.gds``, top cell
``dursley_chip``), while the sign-off runs went on. The kit's unchanged
``antenna.drc`` ran all its 31 rules in 20 minutes and reported no marker.
The stricter probe, the copy made by the ``sed`` line of the sign-off
tool's notes on closing (IHP section), ran in 19 minutes and marked one
gate, the two gate shapes of an input of the scan flop
``u_core.u_basis_mem.g_din_delay[43].g_driven.u_din.in`` at x = 1542.1 to
1543.1 um, y = 1013.6 to 1016.1 um, at a cumulative ratio of 200.82
against 200 from Metal1 to Metal3 (Metal3 alone 191.40), 10 markers from
Metal3 up. Such a sum, within 220, may stand by the kit's guidance, and
the kit's deck counts the driver's junction and marks none. The two gates
that the probe marked on releases 1.2 and 1.3, ahead of the centroid
macros, are not marked here. Sign-off's own ``antenna`` check passed on
the same database.

Hand-off views
--------------

``make signoff`` wrote the hand-off views of release 2.0 into
``build/flow/handoff``: the GDS with seal ring and fill, the LEF, the
Liberty views at slow, typical and fast (each corner in a session of its
own), the final netlist with and without fill cells, the SPEF at each
corner and the SDC of each mode. None is committed. ``make
handoff-readback`` passed on them: 53,549 instances in the netlist and
190,577 with fill (137,028 fill cells), 32 ports; LEF and GDS agree at
2,638 x 2,638 um with 36 pins; 1,609 unannotated drivers in each SPEF, all
without wire (the free spares' open outputs); the ``clk_core`` insertion
of the timing models is 1.491, 2.318 and 3.795 ns at fast, typical and
slow; each mode's SDC reads on the final netlist without a warning. ``make
pad-list`` wrote the pad list from the finished database, equal to the
committed one. The power note, the pad list and the integration notes are
written from this build. ``signoff/dursley_eco.toml`` takes this build's
finished database (``build/flow/finish.odb``) as the base of revision B's
next metal change.

Not run
-------

- The clock-net capacitance factors fitted again on the trial build were not
  put into the flow (CR-9 of the design review), and the test clock taps
  run in every cycle without a ``test_mode`` gate (CR-5). Hold at fast is balanced only
  at slow and repaired after each ECO route (CR-1), the ECO bound can
  block a slew repair at the extreme registers (CR-2), and a round that
  breaks it stops the build without a fallback (CR-7).
- Sign-off's bench of twelve runs never takes the loss counters that add
  one at a time to 0xFFFF, and ``sorter_idle_reset`` is not among its
  runs; both run in ``make bench``, and the sorter reset at idle also on
  the final netlist in ``make signoff``.
- The metal stage (``eco/metal.tcl``) has not run on release 2.0's
  database, since revision B has no change yet.
- The fault copies of ``make check-gating`` and ``make sram-enables`` were
  not run on this build.

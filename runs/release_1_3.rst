Release 1.3
===========

.. image:: release_1_3.png
   :width: 400
   :alt: finished layout of release 1.3

Release 1.3 is release 1.2's finished database (fa58485) changed in metal
alone. ``DROP_GAP``, ``DROP_LATE``, ``DROP_FULL`` and ``EVENT_DROPS`` hold
at 0xFFFF instead of wrapping, ``DETECTIONS`` and ``EVENTS`` keep
wrapping, and ``BUILD`` [11:8] ``METAL_REVISION`` reads 1. The release
commit is 721ba5d. Its design inputs are those of 762c73d. e059cb5 added
``runs/signoff.csv``, renewed beforehand by ``signoff run
signoff/dursley_eco.toml --record`` on a trial build of 762c73d's inputs on
8 flow threads, and the wording of the routing row in ``signoff/pending``,
and 721ba5d adds the make rule that runs the own checks after the sign-off
run (below, under the first build). The other commits after 762c73d change
make targets, own checks and documents. One uninterrupted ``make signoff``
then ran from a clean checkout of 721ba5d, beside the locked limits, on 8
flow threads: it built release 1.2's database from its sources, made the
change on it, wrote the GDS and the hand-off views, signed the result off
with ``signoff/dursley_eco.toml`` and ran the own checks. ``signoff run
--release`` judged the same build.

What changed
------------

- The RTL and the bench change as an ordinary design change, kept as
  patches on a copy of the sources (``eco/rtl.patch``,
  ``eco/bench.patch``, ``make eco-src``). The four loss counters saturate,
  and the revision tie of bit 0 moves from its tie-low to its tie-high.
  The interface specification and the specification describe both.
- The bench gains ``loss_counters``, which takes each loss counter to
  0xFFFF and past it and reads ``METAL_REVISION``. No run reaches 65,535
  losses in reasonable time, so it starts each counter near its top by
  deposit into the RTL's registers and says so; it runs in ``make
  eco-bench``, on the RTL alone.
- The sorter reset at idle (``sorter_idle_reset``), run in ``make bench``
  since release 1.2, now also runs on the final netlist (``make
  netlist-idle-reset``), in a bench binary of its own that watches the 30
  clock gates of the RTL by the cells of their wrappers, and fails with
  the array gate held open (``make netlist-idle-reset-fault``). It found
  no fault, so the metal change holds no fix of its own.
- ``eco/metal.tcl`` is the ECO stage on release 1.2's finished database,
  ``eco/finish.tcl`` fills the changed metal again and writes the GDS, and
  ``signoff/dursley_eco.toml`` signs the result off, with ``[frozen]``
  against release 1.2's finished database of the same build.
- The hand-off read-back takes a driver whose net reaches no other pin as
  without wire, as the four tie nets that the change emptied are
  (8425e55). It fails on a copy whose SPEF lost a tie net that still has
  loads.
- ``make signoff`` builds release 1.3; ``make signoff-base`` signs off
  release 1.2's base alone.

The metal change
----------------

``eco/metal.tcl`` took 33 of the 1,859 spare cells, from clusters 28,
29, 30, 41, 42, 136, 137 and 141, each the nearest free spare of its kind
to its point of use, 19.1 to 196.6 um from it, and routed 77 nets again.
From its report (``build/eco/flow/reports/metal_eco.txt``):

================  =====  =============================================================
spare kind        used   for
================  =====  =============================================================
sg13g2_a21o_1     8      the saturating next state of ``DROP_GAP``
(AND-OR)
sg13g2_mux2_1     8      each counter's overflow (the top bit would fall), and the
                         next state of ``DROP_GAP``
sg13g2_nor2_1     7      each counter's clock-gate enable closed at the overflow, and
                         the next state of ``DROP_GAP``
sg13g2_inv_1      7      with the NORs
sg13g2_buf_4      3      two split the ``DROP_GAP`` overflow, which would drive 20
                         loads against the fanout limit of 8; one lends its input's
                         gate area to an antenna-long net
================  =====  =============================================================

For ``DROP_LATE``, ``DROP_FULL`` and ``EVENT_DROPS``, which add one at a
time, a multiplexer finds the overflow and an inverter and a NOR close the
counter's clock gate at it, so the count stays at 0xFFFF. ``DROP_GAP`` can
add up to 1,024 at once, so a multiplexer finds its overflow and an OR on
each of the 16 next-state bits (an AND-OR, a multiplexer, or a NOR with an
inverter, whichever the nearest cluster had free) sets the count to
0xFFFF. ``METAL_REVISION`` bit 0 moved from its tie-low
(``g_bit[0].u_tie``) to the tie-high beside it (``g_bit[0].u_opposite``).

The first antenna round found the new wire of the event-drop enable over
the limit at the spare inverter of cluster 42 that it feeds, by a factor
of 1.53 in OpenROAD's model. A diode would be a new cell, so the inputs of
cluster 42's free buffer were joined to that net for gate area, and the
second round found no violation. The router's markers fell from 232 to 0
in the first route and from 44 to 0 after the antenna round.

No cell was added, moved, resized or removed, fill cells included. The
stage ran 280 seconds and the GDS stage 126 seconds, on 8 threads.

Slack, before (release 1.2's finished database) and after the change, in
ns:

===================================  =====================  =====================
figure                               release 1.2            release 1.3
===================================  =====================  =====================
flow, setup at slow (one corner a    +0.229                 +0.229
session)
flow, hold at slow / fast            +0.177 / +0.077        +0.177 / +0.076
sign-off, setup at slow, func /      +0.229 / +5.777        +0.229 / +5.777
shift
sign-off, hold at fast, func /       +0.077 / +0.071        +0.076 / +0.067
shift
sign-off, hold at slow               +0.177                 +0.176
===================================  =====================  =====================

The release 1.2 column of sign-off is from the release 1.2 record. This
build made release 1.2's database again from its sources with the same
stage figures; its files were not compared byte for byte with release
1.2's release build, which was not kept.

Flow
----

Release 1.2's stages took 41 minutes of run time on 8 threads in this
build (detailed route 11, the two ECO rounds 20), and gave the same stage
figures as the release 1.2 record: setup at slow +0.229 ns and hold
+0.177 ns at slow and +0.077 ns at fast after the second ECO round, no
router marker. Synthesis of the changed RTL took 22 seconds, the metal
change 280 and its GDS stage 126, and the hand-off views followed. The
sign-off run began 49 minutes after ``make signoff`` started.

Verdicts
--------

The sign-off run of the trial build of 762c73d's inputs that renewed the
record (``signoff run signoff/dursley_eco.toml --record``, 8 threads; the
base was copied from release 1.2's release build and the change made on
it)::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

The sign-off run of ``make signoff`` of 721ba5d (8 threads, 51
minutes, most of them in the DRC)::

    SIGNOFF OPEN dursley (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels

Its ``record`` check passed 22 of 22 items against the renewed record
(setup, hold, power, cell counts, wire length and the bench's windows
among them), and ``lock`` 2 of 2.

The release run (``signoff run signoff/dursley_eco.toml --release``, 6
threads, 19 minutes, on the same build)::

    SIGNOFF FAIL dursley (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

The chip is not signed off. The one open row is the ``tool:`` row of
``routing``, as at releases 1.0 to 1.2, and under the release bars an open
row fails. Both runs compared the locked limits.

Sign-off's ``frozen`` passed 5 of 5 items against release 1.2's finished
database of the same build: the layers below Metal1, the pins, the
outline, and TopMetal1 and TopMetal2, which carry only the grid and the
pads. Its figures count 95 nets routed again, where the stage lists the 77
that it routed, no cell moved or resized, and one cell added and one
removed, although no cell was added or removed. Both figures are traced
below. ``equiv`` passed 6 of 6 (7,295 registers, 4 outputs and 2,638
macro inputs proved equal to the changed RTL) and ``rtl`` 6 of 6.

The figures of ``frozen``
~~~~~~~~~~~~~~~~~~~~~~~~~

Both figures were traced on the release build of 721ba5d. The two
finished databases were read with OpenROAD's Python interface, the two
GDS files with KLayout, and the listings, DEF and Verilog that ``frozen``
wrote for each database were compared. The sign-off run of ``make
signoff`` gives the figures alone, in its log and its ``report.json``::

    PASS  frozen       5 of 5 items passed, 138 s
    "cells_added": {"value": 1, ...}, "cells_removed": {"value": 1, ...}, "nets_rerouted": {"value": 95, ...}

The two databases hold the same 191,201 instances, and none differs in
name, master, location, orientation, placement status, source type,
dont_touch, master type, region or group. The top cells of the two GDS
files hold the same cell instances and differ only in via instances. The
instance listings of ``frozen`` are equal byte for byte, as are the
components of its two DEF files. What does change is that one instance
gains its only signal connection and one loses it, the two ties of bit 0
of ``METAL_REVISION``. In the Verilog that ``frozen`` writes, an instance
without a connection has an empty port list, as every fill cell has::

    start.v  sg13g2_tiehi \u_core.u_csr.u_metal_revision.g_bit[0].u_opposite  ();
    start.v  sg13g2_tielo \u_core.u_csr.u_metal_revision.g_bit[0].u_tie  (.L_LO(\u_core.u_csr.metal_revision[0] ));
    final.v  sg13g2_tiehi \u_core.u_csr.u_metal_revision.g_bit[0].u_opposite  (.L_HI(\u_core.u_csr.metal_revision[0] ));
    final.v  sg13g2_tielo \u_core.u_csr.u_metal_revision.g_bit[0].u_tie  ();

The command leaves a cell without connections out of its count, as it
does the fill, so the tie-high that took the net counts as added and the
tie-low that let it go as removed. That is the planned move of the
revision bit, and no cell was added or removed. The count is a misreading
by the command, not a fault of release 1.3. The rule is inferred from the
command's outputs, since no other instance differs in any of them.

Of the 95 nets, 32 are the stage's new nets and 45 are nets whose pins it
changed, which together are exactly its list of 77. The other 18 keep
their pins, and the stage's detailed routing changed their wires. Each
was compared segment by segment with release 1.2's, and its changed
segments were measured against the wires of the 77 (before and after the
change) and against the changed segments of the other 17:

==========================================================  ==============  ==============  ==========================================
net                                                         wire before um  wire after um   nearest change
==========================================================  ==============  ==============  ==========================================
``_16889_``                                                 114.24          116.76          touches ``_00485_``
``_22246_``                                                 139.14          142.14          touches ``net14854``
``u_core.rec_features[28]``                                 866.88          864.96          touches ``net14854``
``u_core.u_csr.detections[12]``                             64.74           64.74           touches ``_00507_``
``u_core.u_history_mem_1.g_addr_delay[2].u_addr.in``        1,196.70        1,193.34        touches ``_00500_``, pin via moved 0.42
``net12414``                                                582.60          586.44          touches ``_00498_``
``net12926``                                                63.96           61.86           touches ``_00502_``
``net14061``                                                67.32           65.64           touches ``_00497_``
``net15310``                                                195.42          197.28          touches ``_00496_``
``net15360``                                                95.64           99.00           touches ``_00497_``
``net15364``                                                265.62          266.58          touches ``metal_eco_drop_gap_next_15``
``clknet_3_4_0__32164_`` (clock)                            113.46          114.42          touches ``metal_eco_drop_gap_next_12``
``_07581_``                                                 15.78           15.71           3.36 from ``metal_eco_drop_gap_next_13``,
                                                                                            pin via moved 0.065
``_17850_``                                                 1,179.90        1,179.90        touches ``_04472_``, 42.97 from
                                                                                            ``net14854``
``_04472_``                                                 12.48           14.58           touches ``_17850_``, pin via moved 1.26
``clock_ungated16507`` (clock)                              242.75          244.01          23.94 from ``_22246_``, 41.28 from
                                                                                            ``net14854``
``core_clk_core`` (clock)                                   178.79          179.21          pin via moved 0.42, 107.10 from
                                                                                            ``net14854``
``clock_trunk_net16504`` (clock)                            318.72          319.14          pin via moved 0.42, 492.59 from
                                                                                            ``metal_eco_drop_gap_next_15``
==========================================================  ==============  ==============  ==========================================

Distances are in um. Twelve of the nets touch a wire of the change and
one lies 3.4 um from one, so the router moved them aside while it routed
the change. ``_17850_`` and ``_04472_`` touch each other beside the
event-drop enable (``net14854``), which was routed twice, and
``clock_ungated16507`` lies 24 um from ``_22246_``. On five nets only the
via onto a pin moved along that pin, by 0.065 to 1.26 um, among them the
outputs of both clock trunk buffers (``clock_trunk16504`` and
``clock_trunk16507``), which lie 107 and 493 um from any change. The
router analyses pin access again over the whole design at each
``detailed_route`` (its log reads ``Complete 54448 groups``), and there
it took another access point on those pins. Four clock nets thus gained 0.42 to 1.26 um of wire each, and no
clock cell changed. Every change lies on Metal1 to Metal5 and their vias,
as the mask comparison found, and the sign-off timing of release 1.3 was
run on these wires, so no net changed that the release did not judge.

The pin access cause is inferred from the geometry. The metal stage was
not run again to show it, and the code of ``frozen`` was not read. The
stage checks that no cell changed, but it does not compare the wires of
the nets that it did not touch, so its count of 77 is not the count of
nets whose wires changed.

Masks
-----

``make mask-compare`` compared the sealed and filled GDS of release 1.3
with release 1.2's of the same build, layer by layer:

================================================  ============================================
layers                                            release 1.3 against release 1.2
================================================  ============================================
Metal1 to Metal5, drawn                           differ (Metal1 0.68 um2 of XOR, Metal2 547,
                                                  Metal3 1,211, Metal4 520, Metal5 148)
Via1 to Via4                                      differ
Metal2 to Metal5 fill                             differ
Activ, GatPoly, Cont, pSD, NWell and every other  equal
layer below Metal1, their fill included
Metal1 fill, pins and text of every metal         equal
TopVia1, TopMetal1, TopVia2, TopMetal2 and their  equal
fill
================================================  ============================================

The comparison read 57 layers and set aside the 608,579 instances alike
in both files before it compared the rest, in 22 seconds on 4 threads.

It fails if any layer below Metal1 differs, contacts included. In the same
run ``make mask-compare-fault`` failed a copy of the base with one standard
cell moved, as it must, and passed a copy with one Metal2 rectangle added.

Aims
----

Each figure is from the release build, by the same scripts as releases
1.1 and 1.2 (sign-off, ``make power``, ``make clock-skew``, the spare pool
check and the mask comparison).

==========================================  ===================  ===================  ===================  ===================  ==========
item                                        release 1.1          release 1.2          release 1.3          aim                  status
==========================================  ===================  ===================  ===================  ===================  ==========
layers below Metal1, pins, outline,         \-                   \-                   5 of 5 items, no     unchanged against    met
TopMetal1 and TopMetal2 (sign-off                                                     change               1.2's finished
``frozen``)                                                                                                database
final netlist against the changed RTL       \-                   \-                   ``equiv`` 6 of 6,    pass                 met
(sign-off ``equiv``, ``rtl``)                                                         ``rtl`` 6 of 6
masks (``make mask-compare``)               \-                   \-                   Metal1 to Metal5,    no layer below       met
                                                                                      Via1 to Via4 and     Metal1 changed
                                                                                      fill of Metal2 to
                                                                                      Metal5 differ
setup at slow, both modes (sign-off)        +0.296 ns (func),    +0.229 ns (func),    +0.229 ns (func),    at least +0.15 ns    met
                                            +4.874 ns (shift)    +5.777 ns (shift)    +5.777 ns (shift)
hold at fast and slow, both modes           +0.058 ns at fast,   +0.077 ns (func),    +0.076 ns (func),    at least +0.05 ns    met
(sign-off)                                  +0.262 ns at slow    +0.071 ns (shift)    +0.067 ns (shift)
                                                                 at fast, +0.177 ns   at fast, +0.176 ns
                                                                 at slow              at slow
standard-cell power at full load            15.105 mW            15.493 mW            15.494 mW            at most 15.26 mW     missed
(``make power``)                                                                                                                (release
                                                                                                                                1.2)
idle, ``quarter_contiguous``,               13.4%, 33.7%,        14.1%, 34.1%,        14.1%, 34.1%,        each within half a   idle
``quarter_interleaved``                     40.9%                41.3%                41.3%                point of 1.1         missed
                                                                                                                                (release
                                                                                                                                1.2),
                                                                                                                                quarters
                                                                                                                                met
the loss counters at their top,             wrap; 0              wrap; 0              hold at 0xFFFF       as the interface     met
``METAL_REVISION``                                                                    (``loss_counters``   specification
                                                                                      in ``make
                                                                                      eco-bench``); 1
sorter reset at idle with every gate        not run              ``make bench``       ``make bench`` and   run                  met
closed                                                           only                 the final netlist;
                                                                                      fails with a gate
                                                                                      held open
spare pool (``make spare-pool``)            none                 143 clusters of 13   the same, 33 in use  every standard cell  met
                                                                 cells; every cell    as listed by the     within about 100 um
                                                                 within 94.6 um       change, revision     of a cluster
                                                                                      ties read 1
``clk_core`` register spread at slow        1.013 ns             1.348 ns             1.348 ns (1.085 ns   set against 1.1      wider
(``make clock-skew``)                                                                 over 98%)
kit's antenna deck on the GDS               no marker            no marker            no marker            no marker            met
the rest of sign-off and the own checks     SIGNOFF OPEN on the  SIGNOFF OPEN on the  SIGNOFF OPEN on the  the same or better   met
                                            tool row alone; all  tool row alone; all  tool row alone;
                                            pass                 pass                 every own check
                                                                                      passes
==========================================  ===================  ===================  ===================  ===================  ==========

The power aims of release 1.2 were missed there after three attempts, each
judged by ``make power`` on a trial build (the release 1.2 record gives
them and their cause: the revision field changed the synthesized netlist,
and the ungated part of the clock tree that follows from it draws
1.633 mW against release 1.1's 1.487 mW). The metal change touches no
clock cell, and they stay missed by the same cause: full load reads
0.001 mW more than release 1.2 (15.494 against 15.493 mW). The 33 spares
in use were not separated in the power groups; the free ones are among
the cells without a load, which draw 0.0002 mW in every run (the
Dursley-SPS power note).

Open items
----------

=================================  =============================================================
row                                best figure and cause
=================================  =============================================================
``dursley:routing:top_layer``      ``tool:`` the check counts the 32 bond-pad ports, which the kit
                                   draws on TopMetal2, and reads them as signal routing there
                                   (32 nets above Metal5 on the finished databases of a trial
                                   build of release 1.3's inputs and of release 1.2, under
                                   ``signoff`` 1.6d); the floorplan check's routing-layer test
                                   stands in
=================================  =============================================================

Own checks
----------

``make signoff`` of 721ba5d printed ``make signoff-eco: every step
passed`` after 116 minutes. Every check below ran on the release 1.3
build (``build/eco``), with its final netlist and, for the netlist runs,
the bench of the changed copy.

==================  ==============================================================
check               result
==================  ==============================================================
scan shift          8 chains of 911 and 912 flops, the pattern out after 910 or 911
                    cycles on every chain
four-state          ``FOUR-STATE PASS: 7847 core cycles from reset, no control
                    output unknown``
netlist BIST        ``BIST_FAIL`` 000 with ``BIST_DONE`` set, 80 events after it
power               15.494 mW of standard cells at full load; idle 14.1%,
                    ``quarter_contiguous`` 34.1% and ``quarter_interleaved`` 41.3%,
                    ``POWER PASS``
SRAM enables        no macro enabled without an access
clock gating        7,205 of 7,293 registers behind a clock gate (98.8%), the 143
                    spare flops apart
floorplan           every item passes, 53,010 routed nets on Metal1 to Metal5,
                    nothing below TopMetal2 in the keep-out, 7,293 of 7,293 flops in
                    chains (143 spare flops apart)
clock skew          ``clk_core`` registers 3.427 to 4.774 ns at slow (1.348 ns,
                    1.085 ns over 98%); event registers 3.561 to 3.607 ns
spare pool          143 clusters, each kind 143 times; 33 spares in use, as listed
                    by the change; revision ties read 1; worst distance 94.6 um,
                    median 54.8 um
sorter reset at     ``sorter_idle_reset`` on the final netlist: 42 events, the 30
idle                clock gates closed for 20,000 ns before and after the reset,
                    ``BENCH PASS``; with the array gate held open it failed as it
                    must (gated clocks rose 2,304 times in 20,000 ns)
hand-off read-back  ``HANDOFF READBACK PASS`` (below)
pad list            ``PAD LIST PASS``, 72 pads in the floorplan's order; the list
                    written equals the committed one
mask comparison     ``PASS: no layer below Metal1 differs``; the copy with a cell
                    moved failed on Activ, GatPoly, Cont, pSD and NWell, and the
                    copy with a Metal2 rectangle added passed
==================  ==============================================================

The first build of release 1.3
------------------------------

Before 721ba5d, one uninterrupted ``make signoff`` ran from a clean
checkout of e059cb5 in the same way. Its sign-off run read::

    SIGNOFF OPEN dursley (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels

with ``record`` 22 of 22, and ``signoff run --release`` on that build read
``SIGNOFF FAIL dursley (not signed off): 31 passed; failed: routing; not
applicable: rebuilt, levels``. Its log showed that ``make signoff`` had run
only the checks that ``eco/eco.mk`` adds (the sorter reset at idle and its
fault copy, the hand-off read-back, the pad list and the mask comparison
with its fault copies): the list of checks took ``OWN_CHECKS`` before the
Makefile set it, so scan shift, four-state, netlist BIST, power, SRAM
enables, clock gating, floorplan, clock skew and spare pool were left out,
while it still printed ``make signoff-eco: every step passed``. Those nine
were then run by hand on that build, with the settings of ``make
signoff``, and passed with the figures above. 721ba5d expands the list
when it is used and prints it before the checks run, and the release build
is the one of 721ba5d. Every figure of sign-off, of the stages and of the
checks that the two builds share is the same in both, run times aside,
and the own mask comparison found the two builds' GDS files of release
1.3, and of its base, equal on every layer.

Antenna decks
-------------

Both decks ran side by side, one thread each, on the sealed and filled
GDS of the release build (``build/eco/flow/dursley_chip.gds``, top cell
``dursley_chip``). The kit's unchanged ``antenna.drc`` ran all
its 31 rules in 12 minutes and reported no marker. The stricter probe, the
copy made by the ``sed`` line of the sign-off tool's notes on closing (IHP
section), ran in 11 minutes and marked the same two gates as on release
1.2, the first delay cells ahead of ``A_DIN[63]`` of centroid macros 0 and
2 (at x = 1147.4 um, y = 1846 and 2058 um), at a cumulative ratio of
200.66 against 200 from Metal1 to Metal4 (Metal4 alone 194.12), 16 markers
from Metal4 up. Such a sum, within 220, may stand by the kit's guidance,
and the kit's deck counts the driver's junction and marks neither. None of
the nets that the metal change routed again is marked. Sign-off's own
``antenna`` check passed on the same database.

Hand-off views
--------------

``make signoff`` wrote the hand-off views of release 1.3 into
``build/eco/flow/handoff``: the GDS with seal ring and fill, the LEF, the
Liberty views at slow, typical and fast (each corner in a session of its
own), the final netlist with and without fill cells, the SPEF at each
corner and the SDC of each mode. None is committed. ``make
handoff-readback`` passed on them: 54,606 instances in the netlist and
191,201 with fill (136,595 fill cells), 32 ports; LEF and GDS agree at
2,638 x 2,638 um with 36 pins; 1,581 unannotated drivers in each SPEF, all
without wire (the free spares' open outputs and the four tie nets that the
change emptied); the ``clk_core`` insertion of the timing models is 1.857,
2.810 and 4.547 ns at fast, typical and slow; each mode's SDC reads on the
final netlist without a warning. ``make pad-list`` wrote the pad list from
the finished database of this build, equal to the committed one. The
power note and the integration notes are written from this build.

Not run
-------

- Sign-off's bench of twelve runs never takes a loss counter to 0xFFFF, so
  its coverage leaves the saturating arm of the counters' sum uncovered
  (one line of ``csr.sv`` in the changed copy) and its mutant draw held no
  mutant there. ``loss_counters`` runs on the RTL alone, since it starts
  the counters near the top by deposit into the RTL's registers; on the
  final netlist the saturation rests on ``equiv``.
- ``sorter_idle_reset`` is not among sign-off's twelve runs, so sign-off's
  coverage, mutants and gate-level runs do not see it; it runs in ``make
  bench`` and, on the final netlist, in ``make signoff``.
- ``eco/metal.tcl`` repeats the reading of the antenna report that
  ``flow/eco.tcl`` has, because release 1.2's flow scripts stay as they
  are.

Release 1.2
===========

.. image:: release_1_2.png
   :width: 400
   :alt: finished layout of release 1.2

Release 1.2 is the chip of release 1.1 (7a1ab48) with a pool of spare
cells, a metal-programmable revision field (``BUILD`` [11:8]
``METAL_REVISION``, reading 0) and the flow changes that came with them.
It is the base on which a later functional change can be made in metal
only. The design inputs are those of commit ac0be87. The release commit
fa58485 adds to them only ``runs/signoff.csv``, renewed beforehand by
``signoff run --record`` on a trial build of ac0be87 on 8 flow threads, and
the wording of the routing row in ``signoff/pending``.
One uninterrupted ``make signoff`` then ran from a clean checkout of
fa58485, beside the locked limits, on 8 flow threads, and
``signoff run --release`` judged the same build.

What changed
------------

- The spare pool: 143 clusters on a 160 um lattice over the standard-cell
  rows, each of 13 cells (two-input NAND and NOR, two inverters, an
  AND-OR, a two-input multiplexer, an exclusive OR, a buffer, a delay cell,
  a flip-flop with reset and three tie-low cells). They are placed before
  global placement, fixed and kept from the resizer, with their inputs on
  the ties, outputs open, and the flops' clock and reset tied, off the
  scan chains and the clock tree. The specification's section on spare
  cells and metal revisions gives the plan.
- The revision field: four bits, each from a tie cell with the opposite
  tie cell placed two sites from it and both fixed.
- The ECO rounds: clock pins over 0.17 ns at slow are repaired on the
  extracted wires, a sg13g2_buf_8 leaf driver is sized up to
  sg13g2_buf_16 in the first round in place of a buffer after it (the
  fourth trial of the register spread record), every resize of a round goes
  in before its first buffer (the EST-0104 order), and the last round sizes
  no leaf driver up and buffers every register of a leaf that has a slow
  one. A gate on a setup path under 0.2 ns with more than 1 ns of slew at
  slow is repaired as a slew violator.
- Every net made by ``insert_buffer`` takes the buffer's name with
  ``_net``, so no net shares its name with a cell.
- A gate that the ECO's diode rounds leave over the antenna limit is sized
  up within its kind (ac0be87). The trial build of 807ad95 ended with one
  such gate, ``fanout16195/A`` at a ratio of 381.92 against 200 on Metal2,
  after five rounds, each diode legalized 11 to 30 um from it.
- The event clock divider's tap is the net of the ungated tree that needs
  the fewest repeaters (ac0be87).

Flow
----

The stages of the release build took 55 minutes on 8 threads (detailed
route 15, the two ECO rounds 25), beside the release run and other runs on
the machine. The trial build gave the same stage figures, the same DEF and
final netlist byte for byte, and a GDS whose every layer equals the
release build's (own mask comparison: no layer differs). Figures of the routed stages are timed one corner a
session.

============================  ==================  ==================  ==========================
stage                         setup WNS / TNS     hold fast / slow    notes
                              at slow (ns)        (ns)
============================  ==================  ==================  ==========================
placement                     +0.646 / 0          +0.044 / +0.188     estimate, ideal clocks
clock tree                    +0.217 / 0          +0.093 / +0.114     estimate, both corners in
                                                                      one session
global route                  -0.143 / -0.640     +0.075 / +0.119     estimate; 20 clock pins
                                                                      over 0.2 ns, 4 tree
                                                                      buffers sized up
detailed route                -0.018 / -0.025     +0.023 / +0.064     0 markers
ECO, first round              +0.179 / 0          +0.089 / +0.105     782 cells, 1,698 nets
                                                                      routed again (73 clock),
                                                                      3 antenna rounds
ECO, second round             +0.229 / 0          +0.077 / +0.177     70 cells, 156 nets (24
                                                                      clock), 2 antenna rounds;
                                                                      0 markers, 3.599 m
============================  ==================  ==================  ==========================

Verdicts
--------

The sign-off run of the trial build of ac0be87 that renewed the record
(``signoff run --record``, 8 threads, 70 minutes, most of them in the DRC
with the kit's extra rules)::

    SIGNOFF OPEN dursley (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The sign-off run of ``make signoff`` of fa58485 (8 threads, 65 minutes,
most of them in the DRC)::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

Its ``record`` check passed 22 of 22 items against the renewed record,
and each of its 113 figures, run times aside, equals the trial's.

The release run (``signoff run --release``, 6 threads, 25 minutes, on the
same build, beside the sign-off run of ``make signoff``)::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The chip is not signed off. The one open row is the ``tool:`` row of
``routing``, as at releases 1.0 and 1.1, and under the release bars an open
row fails. Both runs compared the locked limits (``lock`` 2 of 2).

Aims
----

Each figure is from the release build, by the same scripts as release
1.1's (``make power``, ``make power-groups``, ``make clock-skew``, the spare
pool check and sign-off's timing).

==========================================  ==========================  ==========================  ===================  ==========
item                                        release 1.1                 release 1.2                 aim                  status
==========================================  ==========================  ==========================  ===================  ==========
setup at slow, both modes (sign-off)        +0.296 ns (func), +4.874    +0.229 ns (func), +5.777    at least +0.15 ns    met
                                            ns (shift)                  ns (shift)
hold at fast and slow, both modes           +0.058 ns at fast, +0.262   +0.077 ns (func) and        at least +0.05 ns    met
(sign-off)                                  ns at slow                  +0.071 ns (shift) at fast,
                                                                        +0.177 ns at slow
standard-cell power at full load            15.105 mW                   15.493 mW, the spare cells  at most 15.26 mW,    missed
(``make power``)                                                        0.0003 mW of it             spares' share        (three
                                                                                                    stated               attempts)
idle, ``quarter_contiguous``,               13.4%, 33.7%, 40.9%         14.1%, 34.1%, 41.3%         each within half a   idle
``quarter_interleaved``                                                                             point of 1.1         missed,
                                                                                                                         quarters
                                                                                                                         met
spare pool (``make spare-pool``)            none                        143 clusters of 13 cells,   every standard cell  met
                                                                        every kind in each; every   within about 100 um
                                                                        standard cell within        of a cluster, every
                                                                        94.6 um of a cluster's      kind in each
                                                                        centre (median 54.8 um)
``clk_core`` register spread at slow        1.013 ns, 3.442 to 4.455    1.348 ns, 3.427 to 4.774    set against 1.1      wider
(extracted, ``make clock-skew``)            ns (0.539 ns over 98%)      ns (1.086 ns over 98%)
the rest of sign-off and the own checks     SIGNOFF OPEN on the tool    SIGNOFF OPEN on the tool    the same or better   met
                                            row alone; all pass         row alone; all pass
==========================================  ==========================  ==========================  ===================  ==========

The pool holds 1,859 cells, 3.41% of the 54,448 standard cells by count
and 2.77% of their area (25,427 um2). Utilization is 58.76% without the
spares and 59.47% with them. The share is above the 1 to 2% first
planned, because every cluster holds every kind and the 100 um reach sets
the count of clusters (finding SP-1 of the design review). The revision
ties read 0.

The clock-pin repair of the ECO rounds buffers the late leaves, and the
latest registers came out later than in release 1.1 (4.774 ns against
4.455 ns at slow). Setup and hold pass with it, and sign-off's clock pins
see at most 124.7 ps of slew at typical against the limit of 150 ps.
The spread was not an aim of this release.

Power
-----

The power aim was missed by three different attempts, each judged by
``make power`` on a finished trial build:

=============================================  ==============  ==========  ==================
attempt                                        full load       idle        quarters
=============================================  ==============  ==========  ==================
no tree driver sized up in either ECO round    15.473 mW       13.9%       33.9%, 41.2%
(e13cc4d's inputs, 8 threads)
spare clusters placed after global placement,  15.423 mW       13.7%       33.9%, 41.1%
so that the placer sees the logic alone
(807ad95's inputs, 6 threads)
event divider tap with the fewest repeaters    15.493 mW       14.1%       34.1%, 41.3%
(ac0be87, this release)
=============================================  ==============  ==========  ==================

The trial build of 807ad95 itself read 15.469 mW and 14.0%. None of the
three moves full load by more than 0.05 mW. The second, the best figure,
was not taken into the release: it does not meet the aim either, its
setup came to +0.054 ns at slow in the flow's own timing, under the aim of
+0.15 ns, and it would have needed a new trial build and sign-off record.

Against release 1.1 the clock network draws 0.275 mW more at full load
(4.991 against 4.716 mW) and the combinational cells 0.104 mW more
(2.704 against 2.600 mW). Registers, macros and pads are within 0.01 mW.
The spare cells, tied off, draw 0.3 uW. The revision field changed the
synthesized netlist (36,606 logic cells against 36,644, mapped
differently), and the placement and repair that follow differ with it. On
the tree stage of this build the hold repair inserted 827 delay cells
against 623, and the clock nets are 1.3% longer by their bounding boxes
(5.8% on the sg13g2_buf_4 level), against 7a1ab48 rebuilt to the tree
stage on 6 threads.

The ungated trunk and branch, which run at idle too, draw 1.633 mW in
every run against 1.487 mW, with 126 cells against 121. Among them are
the event divider's tap chain of a sg13g2_buf_4 and three sg13g2_buf_8
(release 1.1 tapped a leaf beside the divider, and no ungated net near it
had a free fanout slot early enough here) and two leaf drivers that the
ECO sized up to sg13g2_buf_16. The idle ratio follows from those cells.

Clock network by role and cell at full load, in mW (``make power-groups``):

=====================================  =====  ========  =====  ========
cells                                  1.1    1.1       1.2    1.2
                                       count  workload  count  workload
=====================================  =====  ========  =====  ========
tree buffers, sg13g2_buf_2             1,599  1.805     1,595  1.755
tree buffers, sg13g2_buf_4             309    1.000     326    1.181
tree buffers, sg13g2_buf_8             92     0.775     79     0.681
tree buffers, sg13g2_buf_16            0      \-        11     0.179
balance delay cells and buffers        711    0.431     742    0.428
clock gates                            197    0.394     197    0.392
clock-pin buffers from repair          20     0.037     21     0.049
trunk and branch roots                 9      0.163     9      0.160
event tap and pad buffers              2      0.012     5      0.064
root splitters, clock muxes, the rest  58     0.097     62     0.103
all                                    2,997  4.714     3,047  4.991
=====================================  =====  ========  =====  ========

Open items
----------

=================================  =============================================================
row                                best figure and cause
=================================  =============================================================
``dursley:routing:top_layer``      ``tool:`` the check counts the 32 bond-pad ports, which the kit
                                   draws on TopMetal2, and reads them as signal routing there
                                   (32 nets above Metal5 on the finished database, tried again
                                   under ``signoff`` 1.6d, as on 7a1ab48, 4b92997, f8c0c90 and
                                   bffe0c9); the floorplan check's routing-layer test stands in
=================================  =============================================================

Own checks
----------

``make signoff`` of fa58485 printed ``make signoff: every step passed``, after 132 minutes.

==================  ==============================================================
check               result
==================  ==============================================================
scan shift          8 chains of 911 and 912 flops, the pattern out after 910 or 911
                    cycles on every chain
four-state          ``FOUR-STATE PASS: 7847 core cycles from reset, no control
                    output unknown``
netlist BIST        ``BIST_FAIL`` 000 with ``BIST_DONE`` set, 80 events after it
power               15.493 mW of standard cells at full load; idle 14.1%,
                    ``quarter_contiguous`` 34.1% and ``quarter_interleaved`` 41.3%,
                    ``POWER PASS``
SRAM enables        no macro enabled without an access
clock gating        7,205 of 7,293 registers behind a clock gate (98.8%), the 143
                    spare flops apart
floorplan           every item passes, 52,982 routed nets on Metal1 to Metal5,
                    7,293 of 7,293 flops in chains (143 spare flops apart)
clock skew          ``clk_core`` registers 3.427 to 4.774 ns at slow (1.348 ns,
                    1.086 ns over 98%), 1.342 to 1.949 ns at fast;
                    event registers 3.562 to 3.607 ns at slow
spare pool          143 clusters, each kind 143 times; 1,859 cells (3.41%), 2.77%
                    of the area; worst distance 94.6 um, median 54.8 um, 99% within
                    86.9 um; revision ties read 0; no spare in use
==================  ==============================================================

Antenna decks
-------------

Both decks ran side by side on the sealed and filled GDS of the trial
build of ac0be87 (``build/flow/dursley_chip.gds``, top cell
``dursley_chip``), whose every layer equals that of the release build's GDS. The kit's unchanged ``antenna.drc`` ran all
its rules in 13 minutes and reported no marker. The stricter probe, in which
no diffusion counts as protection, ran in 12 minutes and marked two gates,
the first delay cells ahead of ``A_DIN[63]`` of centroid macros 0 and 2
(``u_din.u_first``, sg13g2_dlygate4sd3_1), at a cumulative ratio of
200.66 against 200 from Metal1 to Metal4, 16 markers from Metal4 up. Such
a sum, within 220, may stand by the kit's guidance, and the kit's deck
counts the driver's junction and marks neither. Sign-off's own antenna
check passed on the same database.

Hand-off views
--------------

``make handoff`` wrote the GDS with seal ring and fill, the LEF, the
Liberty views at slow, typical and fast (each corner in a session of its
own), the final netlist with and without fill cells, the SPEF at each
corner and the SDC of each mode into ``build/flow/handoff``. None is
committed. The power note, the pad list and the integration notes are
written from release 1.3's build, which leaves the pads and the base
layers of this one as they are. ``make handoff-readback``, which ``make signoff`` does not run, first
failed on the trial build's views, because the spare cells' open outputs
have no parasitics. Since 2249183 it takes an output that the netlist
leaves open as a driver without wire, and it passed on the release build's
views: 54,606 instances in the netlist and 191,201 with fill (136,595 fill
cells), LEF and GDS agree at 2,638 x 2,638 um with 36 pins, 1,609
unannotated drivers in each SPEF, all without wire, and the ``clk_core``
insertion of the timing models is 1.856, 2.809 and 4.547 ns at fast,
typical and slow. ``make handoff-readback-fault`` failed as it must.
``make pad-list`` passed on the trial build with 72 pads in the
floorplan's order and gave a list equal to the committed one.

Release 1.3 on this base
------------------------

Release 1.3's metal change (17b8119) was made on the trial build of
ac0be87, whose database is this release's. It took 33 spares from 8
clusters, routed 77 nets again with no router marker, and sign-off's
``frozen``, ``equiv``, ``rtl``, ``antenna``, ``electrical``, ``slack``,
``clocks`` and ``parasitics`` passed on it (setup +0.229 ns, hold
+0.067 ns). The first try failed ``antenna`` (306.61 against 200 at a spare
inverter's input on Metal4) and ``electrical`` (a spare multiplexer on 20
loads), which the change now mends with spare cells. The rest of its
sign-off was not run on that trial. Release 1.3 was then built and signed
off in full from its own commit (721ba5d), and its record is the release
1.3 record.

Release 1.0
===========

The release commit is bc6e2c7. Its build is that of the third full pass,
which was not one uninterrupted ``make signoff`` from a clean checkout: the
stages ran at 238d150, 271be7e and f8c0c90 in one build folder as the
checkout was pulled forward, each pull changing only inputs of stages still
to run, and ``make signoff`` at bc6e2c7 rebuilt the hand-off views and ran
the sign-off run and the own checks (the third full pass records each
step). ``signoff run signoff/dursley.toml --release`` then judged that build, on 6
threads, from a second checkout of bc6e2c7 that sits beside the locked
limits, so that its lock check compared them. The two runs went side by
side on the same finished database.

Verdicts
--------

The sign-off run of ``make signoff``::

    SIGNOFF OPEN dursley (not signed off): 26 passed; open: routing, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels

The release run::

    SIGNOFF FAIL dursley (not signed off): 27 passed; failed: routing, clocks, electrical, record; not applicable: frozen, rebuilt, levels

The chip is not signed off. ``--release`` applies the release bars, under
which an open item fails, so each row that ``signoff/pending`` held at
bc6e2c7 failed the release run. Every other check passed in it, the lock
comparison, DRC (591 rules of the kit's deck with density, no marker) and
LVS (26 of 26) among them. The release bars leave out the kit's extra DRC
rules for a design of over 10,000 cells, which the sign-off run of
``make signoff`` ran.

The ``record`` row was closed after the release run: a ``--record`` run of
the groups that give the recorded figures renewed ``runs/signoff.csv`` from
the same build (commit 51623da), so the figures that failed here (setup
slack +0.075 ns where -3.717 ns was recorded, hold slack +0.028 ns, power
23.85 mW, wire 3.52 m and three bench and endpoint figures) are now the
recorded ones. A last full ``signoff run`` on the same build at 51623da,
from a checkout beside the locked limits, then read::

    SIGNOFF OPEN dursley (not signed off): 28 passed; open: routing, clocks, electrical; not applicable: frozen, rebuilt, levels

A release run at that commit would still fail on those three rows, and
none was made.

Open items
----------

=================================  =============================================================
row                                best figure and cause
=================================  =============================================================
``dursley:electrical:slew/*``      49 pins over slew at slow in both modes, worst 3.13 ns against
                                   2.507 ns, and 3 macro ``A_BIST_MEN`` pins over 0.476 ns at
                                   typical: nets detoured by the detailed router, which the ECO's
                                   design repair cannot buffer on the Steiner estimate
``dursley:electrical:capacitance   25 pins over capacitance at slow, 8 at typical and 1 at fast,
/*``                               worst 439.7 fF against 300 fF, for the same cause
``dursley:clocks:slew/*``          5 of 7,294 clock pins over 150 ps at typical, worst 212.45 ps
                                   at a BIST background register on the tree's upper nets
``dursley:routing:top_layer``      ``tool:`` the check counts the 32 bond-pad ports, which the kit
                                   draws on TopMetal2; the floorplan check's routing-layer test
                                   stands in
=================================  =============================================================

Own checks
----------

``make signoff`` printed ``make signoff: every step passed``: scan shift
through all eight chains of the final netlist, the four-state run (7,847
core cycles, no control output unknown), the netlist BIST (``BIST_FAIL``
000), power (idle 13.7%, quarter loads 34.0% and 41.6% of full load), SRAM
enables, clock gating (98.8%), the floorplan check and the clock-skew
report. The third full pass gives each result.

Hand-off views
--------------

``make handoff`` wrote the GDS with seal ring and fill, the LEF, the
Liberty views at slow, typical and fast (each corner in a session of its
own), the final netlist with and without fill cells, the SPEF at each
corner and the SDC of each mode into ``build/flow/handoff``. None is
committed. ``make handoff-readback``, which ``make signoff`` does not
run, was run by itself on those views and passed: the netlist holds 52,494
instances and the netlist with fill 188,413, of which 135,919 are fill
cells, and the ``clk_core`` insertion of the timing models is 1.948, 2.920
and 4.766 ns at fast, typical and slow. ``make pad-list`` wrote a pad list
equal to the committed one. Neither fault target (``handoff-readback-fault``,
``pad-list-fault``) was run on this build.

Release 1.0
===========

The release commit is f1d2cf4. One uninterrupted ``make signoff`` ran from
a clean checkout of it, beside the locked limits, on 8 flow threads, and
``signoff run signoff/dursley.toml --release`` judged the same build on 6
threads from a second checkout of f1d2cf4, side by side with the sign-off
run of ``make signoff``. Both compared the locked limits.

Against the fourth full pass (commit 4b92997, see the
`fourth full pass <fourth_full_pass.rst>`_), f1d2cf4 changes the Metal4 fill
of the GDS and nothing else that the flow reads. The pending list, the
record and documents changed beside it. The flow repeated that pass
exactly: every stage's slack equals the fourth pass's, its DEF
(``finish.def``) is byte for byte the same, and only the GDS differs, with
252,124 Metal4 fill squares in place of 163,195. The stages took 35
minutes, and the whole ``make signoff`` 100. The layout picture rendered
from the release build (``make flow-image IMAGE_STAGE=finish``'s scripts)
is the same file, byte for byte, as the fourth pass's
(``fourth_full_pass.png``).

Verdicts
--------

The sign-off run of ``make signoff`` (8 threads, 54 minutes, 53 of them
for the DRC with the kit's extra rules)::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The release run::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The sign-off run passed every check but ``routing``, which is open on its
``tool:`` row alone. Its DRC ran 863 rules of the kit's deck, the extra
rules and density among them, and found no marker on the new fill, where
the fourth pass had one (``M4Fil.h``). This is the first ``make signoff``
from a clean checkout whose only open item is a ``tool:`` row.

The chip is not signed off. ``--release`` applies the release bars, under
which an open item fails, so the one row that ``signoff/pending`` holds,
the ``tool:`` row of ``routing``, failed the release run. Every other
check passed in it: the lock comparison, slack (setup +0.086 ns at slow,
hold +0.012 ns at fast), electrical and clocks at every corner in both
modes, DRC (591 rules of the kit's deck with density, no marker; the
release bars leave out the kit's extra rules for a design of over 10,000
cells, which the sign-off run of ``make signoff`` ran), LVS (26 of 26),
IR drop, power and the record among them. The release run took 20
minutes in all.

Open items
----------

=================================  =============================================================
row                                best figure and cause
=================================  =============================================================
``dursley:routing:top_layer``      ``tool:`` the check counts the 32 bond-pad ports, which the kit
                                   draws on TopMetal2, and reads them as signal routing there
                                   (32 nets above Metal5 on the finished database of 4b92997, as
                                   at f8c0c90 and bffe0c9); the floorplan check's routing-layer
                                   test stands in
=================================  =============================================================

Own checks
----------

``make signoff`` printed ``make signoff: every step passed`` after the
sign-off run. Each result equals the fourth pass's, as the database is the
same.

==================  ==============================================================
check               result
==================  ==============================================================
scan shift          8 chains of 911 and 912 flops, the pattern out after 910 or 911
                    cycles on every chain
four-state          ``FOUR-STATE PASS: 7847 core cycles from reset, no control
                    output unknown``
netlist BIST        ``BIST_FAIL`` 000 with ``BIST_DONE`` set, events after it
power               idle 13.7%, ``quarter_contiguous`` 34.0% and
                    ``quarter_interleaved`` 41.6% of full load (16.957 mW of
                    standard cells), ``POWER PASS``
SRAM enables        no macro enabled without an access
clock gating        7,205 of 7,293 registers behind a clock gate (98.8%)
floorplan           every item passes, 52,153 routed nets on Metal1 to Metal5
clock skew          ``clk_core`` registers 4.150 to 5.099 ns at slow (0.949 ns,
                    0.648 ns over 98%), 1.636 to 2.122 ns at fast (0.487 ns)
==================  ==============================================================

Hand-off views
--------------

``make handoff`` wrote the GDS with seal ring and fill, the LEF, the
Liberty views at slow, typical and fast (each corner in a session of its
own), the final netlist with and without fill cells, the SPEF at each
corner and the SDC of each mode into ``build/flow/handoff``. None is
committed. ``make handoff-readback``, which ``make signoff`` does not run,
was run by itself on those views afterwards and passed: the netlist holds
52,584 instances and the netlist with fill 188,473, of which 135,889 are
fill cells, LEF and GDS agree at 2,638 x 2,638 um with 36 pins, and the
``clk_core`` insertion of the timing models is 2.021, 3.023 and 4.856 ns at
fast, typical and slow. ``make handoff-readback-fault`` failed as it must
(the three Liberty views differ from the damaged abstract at
``spi_miso``). ``make pad-list``, written into the build folder, passed
with 72 pads in the floorplan's order and gave a list equal to the
committed one, and ``make pad-list-fault`` failed as it must on the
swapped south side.

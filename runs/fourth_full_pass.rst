Fourth full pass
================

.. image:: fourth_full_pass.png
   :width: 400
   :alt: finished layout of the fourth full pass

One uninterrupted ``make signoff`` from a clean checkout of commit 4b92997,
in a checkout beside the locked limits, on 8 flow threads, with other runs
on the machine beside it. The round brought one change, from the third
pass's electrical report: each ECO round repairs slew, capacitance and
fanout on the extracted wires with margin, buffers macro inputs over the
typical corner's limit and register clock pins over 0.2 ns at slow, and no
longer runs repair_design on the estimate (4b92997, trials in
`electrical repair <electrical_eco.rst>`_).

Flow
----

The stages took 60 minutes from synthesis to the finished database
(detailed route 19 minutes, the two ECO rounds 22). Up to the detailed
route every figure equals the third pass's, stage by stage, as the flow is
the same and runs repeat at a fixed thread count.

============================  ==================  ==================  ==========================
stage                         setup WNS / TNS     hold fast / slow    notes
                              at slow (ns)        (ns)
============================  ==================  ==================  ==========================
placement                     +1.329 / 0          +0.040 / +0.181     ideal clocks
clock tree                    +0.198 / 0          +0.037 / +0.096
global route, first estimate  -1.157 / -4.627                         before repair
global route, repaired        -0.048 / -0.048     +0.050 / +0.089     on the estimate
global route, routed again    -0.313 / -0.987     +0.027 / +0.066     0 overflow; 15 clock
                                                                      buffers for 70 clock pins
detailed route                +0.087 / 0          -0.091 / -0.378     0 markers, 3.508 m,
                                                                      355,592 vias
ECO, first round              +0.086 / 0          +0.012 / +0.064     332 cells, 755 nets
                                                                      routed again (40 clock)
ECO, second round             +0.086 / 0          +0.012 / +0.064     30 cells, 62 nets;
                                                                      3.511 m, 358,659 vias
============================  ==================  ==================  ==========================

Hold after routing comes from sessions with one corner loaded. The first
ECO round gave 13 register clock pins eleven buffers, sized up 75 drivers,
buffered 33 nets at their driver and 20 macro inputs, and placed 18 delay
cells at event register pins; the second gave 6 clock pins three buffers,
sized up 3 drivers, buffered one net and two macro inputs, and placed 3
delay cells. Both rounds ended with no router marker. These counts and
figures are the same as trial C of the electrical record, which ran the
same script on the third pass's detailed route at 6 threads.

Sign-off
--------

The ``signoff run`` of ``make signoff`` (8 threads, in the checkout beside
the locked limits, so the lock was compared) ended::

    SIGNOFF FAIL dursley (not signed off): 27 passed; failed: drc, clocks, electrical; open: routing; not applicable: frozen, rebuilt, levels

==============  ==========================================================
group           result
==============  ==========================================================
electrical      every pin within its slew, capacitance and fanout limits
                at every corner in both modes; failed only because the
                pending rows for slew and capacitance had nothing left
                under them ("remove the row")
clocks          every clock pin within 150 ps at typical, worst 131.79 ps
                at ``u_core.u_event_tx.u_ready_sync.stage1``; port
                registers within their allowance at every corner; failed
                only on the pending clock-slew row, for the same reason
drc             one marker: ``M4Fil.h``, Metal4 with its fill over the
                800 um window from (800, 800) to (1600, 1600) um, 24.883%
                against 25% (748 um2 short); 863 rules of the kit's deck
                and density ran
routing         open (tool row): ``top_layer`` reads the 32 bond-pad ports
                on TopMetal2; 0 router markers
slack           pass, 39 of 39: setup +0.086 ns at slow
                (``difference_a[64]`` into a classifier clock gate), hold
                +0.012 ns at fast (a scan path into the first data register
                ahead of a history 0 macro input), both modes at every
                corner
record          pass, 22 of 22: every figure within 2% of the record
                renewed at 51623da from the third pass
power, ir       pass: 23.86 mW at full load in sign-off's own simulation;
                static drop 0.182% on VDD and 0.136% on VSS (limit 1.6%)
lvs             pass, 26 of 26
mutants,        pass
gatesim,
bench,
coverage,
design, size,
structure,
crossings,
equiv, rtl,
placement,
macros, grid,
antenna, lock,
parasitics,
corners, sdc,
constrained,
exceptions,
goals, faults
==============  ==========================================================

The three pending rows for slew, capacitance and clock-pin slew went at
bd916ef, with ``runs/signoff.csv`` renewed by a ``--record`` run of the
figure groups on this build, although every figure had stayed within 2%.

Own checks
----------

``make signoff`` then ran every own check on the finished database and its
netlist; each passed, and it ended ``make signoff: failed: signoff-run``.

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
clock skew          measured, below
==================  ==============================================================

Clock skew with extracted wires (``make clock-skew``, one corner a
session):

==================  =================  =================  =================
``clk_core``        slow (ns)          fast (ns)          third pass, slow
==================  =================  =================  =================
register arrivals   4.150 to 5.099     1.636 to 2.122     4.148 to 5.004
spread (98%)        0.949 (0.648)      0.487 (0.248)      0.856 (0.625)
macro clock pins    4.231 to 4.749     1.669 to 1.878     4.234 to 4.789
==================  =================  =================  =================

The latest registers are later than on the third pass by the ECO's
clock-pin buffers; setup and hold above include it.

Density
-------

The ECO's new cells and rerouted nets left the centre window 0.117 points
short of Metal4. The fill of that time put only 2.4 um squares on a 3.6 um
step on Metal4, off the macros. Commit f1d2cf4 gives Metal4 the 1.1 um
squares between routes that Metal3 already takes. On this pass's sealed
GDS the new fill placed 252,124 Metal4 squares in place of 163,195 in
3 minutes 21 seconds, and the kit's ``density.drc``, run by hand on the
result in deep mode on one thread (about 8 minutes), reported no marker.
Sign-off's DRC was not run on that GDS here. The clean ``make signoff`` of
f1d2cf4 then ran 863 rules with the kit's extra rules and density on its
own GDS with the new fill and found no marker (see
`release 1.0 <release_1_0.rst>`_).

Third full pass
===============

The build of this pass is that of commit bc6e2c7, but it was not made by
one uninterrupted ``make signoff`` from a clean checkout. A clean checkout
of 238d150 ran synthesis to global route on 8 threads. It was pulled to
271be7e for the detailed route and the ECO, and to f8c0c90 for the ECO
again and finishing, each pull changing only inputs of stages still to
run. ``make signoff`` at bc6e2c7 then rebuilt the hand-off views and ran
the sign-off run and the own checks. Make reruns a stage whenever the
content of its inputs changes, so every stage was built from the RTL,
constraints and scripts that bc6e2c7 holds.

The round brought five changes, each from a report of the runs below:

- RTL clock gates for 98 of the 131 ``clk_core`` registers that ran at idle
  (3e81065, `idle gating <idle_gating.rst>`_), with the bench's
  ``HISTORY_VALID`` probes (5a583eb) that catch the one new control mutant
  survivor.
- The root gates' share of the balance delay ahead of their clock pins
  (42c44cc).
- The BIST compare result registered before the failure flags (238d150).
- The ECO in two rounds, the second on the first round's extracted wires
  (271be7e).
- Delay cells at event register pins that miss removal or hold at slow
  (f8c0c90).

Runs that led here
------------------

The run of b6e4c55 (the second pass's fixes, with the tree of e871ec5) was
stopped after detailed routing. Its global route read -0.794 ns, and two
classes led the list::

    -0.794   u_core.basis_dout[61]$_DFF_P_ -> u_core.bist_fail[7]$_DFF_PN0_
    -0.655   u_core.supervisor_interval[1]$_DFF_PN0_ -> u_core.u_supervisor_gate.u_cell (clock gating check)

The supervisor gate's clock pin sat on the trunk at 0.64 ns, while its
enable was launched by a register clocked at 4.84 ns, because the balance
delay of every root-gated branch was placed behind the gate. A trial on the
same placement moved each root gate's share ahead of its clock pin (12
delay cells ahead of three gates, none at the array gate): the tree stage
read +0.337 ns against +0.089 ns, the supervisor path met, and global
routing read -0.848 / -1.864 ns against -0.794 / -2.526 ns. That is 42c44cc.
Its own run, stopped after detailed routing, read -0.906 ns, and the three
worst paths were BIST compares::

    3    0.344    2.151    1.831    6.219 ^ u_core.centroid0_dout[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1    0.126    2.356    2.668    8.887 v _61606_/Y (sg13g2_nand4_1)
    1    0.093    1.496    1.822   10.709 ^ _61608_/Y (sg13g2_nor4_2)

A macro's output register drives the datapath and the 64-bit reduction of
the compare, whose result then crosses the die to ``bist_fail``, all in
one cycle. With the RTL gates of 3e81065 (run of cb50e95, stopped at global
route) the same class read -2.395 ns. Commit 238d150 registers each
macro's compare result in the BIST controller and adds a drain state, so the
last result is in the flags when ``BIST_DONE`` is set. The run of this
record read -0.313 ns at global route, on gate enables of the classifier,
and +0.087 ns after detailed routing.

Two ECO trials on the detailed route of 42c44cc (4 threads each, stopped
before their route had ended) showed why one round is not enough. Both
repairs ended at +0.059 and +0.077 ns on the estimate, the last step a pin
swap on a BIST compare path from -0.259 ns; a pin swap takes its nets off
the extracted wires, and at 0576ea9 such a repair had read -0.128 ns where
the rerouted wires gave -1.080 ns. Allowing buffering added one buffer.

Flow
----

The stages took 55 minutes from synthesis to the finished database on 8
threads (the two ECO rounds 19 minutes of it), with other runs on the
machine beside them and the stops between not counted.

============================  ==================  ==================  ==========================
stage                         setup WNS / TNS     hold fast / slow    notes
                              at slow (ns)        (ns)
============================  ==================  ==================  ==========================
placement                     +1.329 / 0          +0.040 / +0.181     ideal clocks
clock tree                    +0.198 / 0          +0.037 / +0.096
global route, first estimate  -1.157 / -4.63                          before repair
global route, repaired        -0.048 / -0.048     +0.050 / +0.089     on the estimate
global route, routed again    -0.313 / -0.987     +0.027 / +0.066     0 overflow, 4.48 m
detailed route                +0.087 / 0          -0.091 / -0.378     0 markers, 3.51 m,
                                                                      355,592 vias
ECO, first round              +0.075 / 0          +0.009 / +0.065     213 cells, 423 nets
                                                                      routed again
ECO, second round             +0.075 / 0          +0.029 / +0.065     34 cells, 62 nets;
                                                                      3.52 m, 357,790 vias
============================  ==================  ==================  ==========================

Hold after routing comes from sessions with one corner loaded, as sign-off
reads it. Every hold miss after detailed routing was at the ten event
registers, whose hold the repair leaves out. Three of them missed removal of
the core reset by 0.379 ns at slow::

    Endpoint: core_evt_data[3]$_DFF_PN0_
              (removal check against rising-edge clock evt_clk)
       1.280    6.837 ^ u_core.u_event_clock_mux.u_cell/X (sg13g2_mux2_1)
                                           -0.379   slack (VIOLATED)

The event clock reaches its registers at 7.58 ns, about 3.2 ns after the
core registers that launch into them, 1.28 ns of it in the clock mux. Both
ECO rounds of 271be7e left those misses as they were (-0.379 ns at slow,
-0.091 ns at fast). Commit f8c0c90 gives each event register pin that misses
removal or hold at slow by the 0.05 ns margin one delay cell, where its
setup allows: 18 cells in the first round and 3 more in the second, after
which hold passes at both corners.

Sign-off
--------

The finished database was judged twice, by the ``signoff run`` that
``make signoff`` makes (8 threads) and by the release run (6 threads, see
`release 1.0 <release_1_0.rst>`_), side by side. Both gave the same items
and figures, except that the release run compared the locked limits and
applies the release bars.

==============  ==========================================================
group           result
==============  ==========================================================
slack           pass, 39 of 39: setup +0.075 ns at slow and hold +0.028 ns
                at fast in the shift mode (+0.029 ns in the functional
                mode), both modes at every corner
clocks          open: 5 of 7,294 clock pins over 150 ps at typical, worst
                212.45 ps; port registers within their allowance at every
                corner, the shift-mode row of the second pass gone
electrical      open: 49 pins over slew and 25 over capacitance at slow, 3
                and 8 at typical, 0 and 1 at fast
routing         open (tool row): ``top_layer`` reads the 32 bond-pad ports
                on TopMetal2; 0 router markers, 3.52 m of wire, 357,790 vias
record          open: 7 of 22 figures moved from those of bffe0c9
power, ir       pass: 23.85 mW at full load in sign-off's own simulation;
                static drop 0.181% on VDD and 0.135% on VSS at full load
                (limit 1.6%)
drc, lvs        pass: 591 rules of the kit's deck with density, no marker;
                LVS 26 of 26
mutants         pass: 30 of 30 in the main draw, 19 of 20 in control logic
                (107 argued equivalent)
gatesim         pass: 24 of 24 runs on both netlists from four starts
bench,          pass
coverage,
design, size,
structure,
crossings,
equiv, rtl,
placement,
macros, grid,
antenna,
parasitics,
corners, sdc,
constrained,
exceptions,
goals, faults
==============  ==========================================================

Electrical
----------

Most slew and capacitance misses are nets that the detailed router took
around congestion. ``component_sum[8]`` in the projection array joins an
``sg13g2_xor2_1`` to one register 125 um away and carries 0.24 pF of
wire::

    1    0.25    3.13    2.41   10.79 ^ _60892_/X (sg13g2_xor2_1)
                 3.13    0.10   10.90 ^ u_core.u_projection.u_array.template_sum[0][8]$_DFF_P_/D

A ``repair_design`` on the first ECO round's extracted wires, tried in a
session of its own, left the same 88 report lines: it places its buffers on
the Steiner estimate of such a net, where the wire is short. The three
``A_BIST_MEN`` pins are on the BIST enables, which fan out to every macro.
These stay open. The next step is to reroute or split the detoured nets
in the ECO, not to repair them on the estimate.

The sign-off run of ``make signoff`` ended::

    SIGNOFF OPEN dursley (not signed off): 26 passed; open: routing, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels

Its DRC took 84 minutes with the kit's extra rules. The ``record`` row was
closed afterwards by a ``--record`` run of the recording groups on the same
build (commit 51623da). A last full ``signoff run`` on the same build at
51623da (6 threads, from a checkout beside the locked limits) ended::

    SIGNOFF OPEN dursley (not signed off): 28 passed; open: routing, clocks, electrical; not applicable: frozen, rebuilt, levels

Own checks
----------

``make signoff`` then ran the project's own checks on the finished
database and its netlist, and printed ``make signoff: every step passed``.
A second copy of the own checks was started by hand beside it for a few
minutes and stopped; the results below are those that ``make signoff``
printed.

==================  ==============================================================
check               result
==================  ==============================================================
scan shift          8 chains of 911 and 912 flops, the pattern out after 910 or 911
                    cycles on every chain
four-state          ``FOUR-STATE PASS: 7847 core cycles from reset, no control
                    output unknown``
netlist BIST        ``BIST_FAIL`` 000 with ``BIST_DONE`` set, events after it
power               idle 13.7%, ``quarter_contiguous`` 34.0% and
                    ``quarter_interleaved`` 41.6% of full load (16.944 mW of
                    standard cells), ``POWER PASS``
SRAM enables        no macro enabled without an access
clock gating        7,205 of 7,293 registers behind a clock gate (98.8%)
floorplan           every item passes, 52,113 routed nets on Metal1 to Metal5
clock skew          measured, below
==================  ==============================================================

Clock skew with extracted wires (``make clock-skew``, one corner a
session):

==================  =================  =================  =================
``clk_core``        slow (ns)          fast (ns)          0576ea9, slow
==================  =================  =================  =================
register arrivals   4.148 to 5.004     1.636 to 2.045     4.009 to 5.056
spread (98%)        0.856 (0.625)      0.409 (0.249)      1.047 (0.744)
macro clock pins    4.234 to 4.789     1.671 to 1.887
==================  =================  =================  =================

The spread is over the plan's 0.5 ns at slow. The setup and hold results
above include it.

Not run
-------

- The stricter antenna probe and the kit's unchanged antenna deck ran on
  this GDS outside sign-off (see the antenna record); no other deck was run
  outside sign-off.
- The ECO's repair of the detoured nets: the ``repair_design`` trial on the
  first round's wires was run once in a session of its own and not kept.
- Seeds other than 1 for the power runs, and any corner but typical for
  power.

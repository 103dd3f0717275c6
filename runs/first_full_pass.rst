First full pass
===============

The first pass took the clock-tree database of commit 20e4b5b (W = 1)
through detailed routing, read it with a partial sign-off run, and fed what
that run found back into the flow. The flow then ran again from a clean
checkout with ``make signoff``. Every run used 8 threads.

First detailed route
--------------------

The global-route database of commit 20e4b5b was routed again, unchanged,
on 8 threads. The router's passes read::

    [INFO DRT-0199]   Number of violations = 18900.
    [INFO DRT-0199]   Number of violations = 5899.
    [INFO DRT-0199]   Number of violations = 5075.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:25:48, elapsed time = 00:30:24, memory = 2767.75 (MB), peak = 3299.98 (MB)

The earlier run had been stopped after the third pass. The fourth pass
takes the markers from 5,075 to 69 in 3 minutes, so the route converges in
30 minutes with 3.78 m of wire and 361,312 vias. ``check_antennas`` then
found 49 nets over the ratio.

Sign-off of that database
-------------------------

``signoff run`` with the routed database in ``[files]`` and the groups
placement, macros, grid, antenna, routing, sdc, constrained, exceptions,
slack, clocks and electrical (``--only``) gave:

=============  ======  =======================================================================
check          result  first items
=============  ======  =======================================================================
placement      pass
macros         pass
grid           pass
sdc            pass
constrained    pass
exceptions     pass
antenna        fail    49 nets, worst ratio 316.91 on Metal4 (at most 200)
routing        fail    ``top_layer``: 32 nets above Metal5, the signal ports on their bond pads
slack          fail    setup -2.71 ns at slow (112 endpoints), func hold -0.127 ns at fast,
                       shift hold -1.469 ns at slow (``spi_mosi`` to ``data_hold[0]``)
clocks         fail    12 clock pins over 150 ps at typical, worst 340 ps
electrical     fail    slew (512 pins at slow), capacitance (133), fanout (54)
=============  ======  =======================================================================

The flow's own report of the same database read +1.305 ns of setup. Its
``extract_parasitics`` ran without a process corner, so no corner of the
timer took the extracted wires, and timing was read with none. The flow now
defines a process corner, writes the SPEF and reads it back at each corner,
with the capacitance scaled as the sign-off's RC corners scale it (1.12 at
slow, 0.88 at fast). It then reads -2.710 ns, as sign-off does, and
-1.922 ns without the scaling.

The worst setup paths all run through one ``sg13g2_a21oi_1`` driving a net
whose loads sit 505 um south of it, across rows B and C. Placement
estimated 0.089 pF for it. The extractor found 0.376 pF, because the net
detours through the centre channel, which placement cannot see. Its slew at
slow is 5.46 ns.

The capacitance misses are the output pins of the basis, event and queue
macros. Their output registers were placed 350, 285 and 168 um from the
pins, drawn toward their loads. The slew misses at macro inputs come from
hold delay pairs placed far from their pins, and the fanout misses from
delay pairs that drive a 16-bit mask lane or a 32-bit BIST background, which
``repair_design`` leaves alone where every load is a macro pin. The clock
pins over 150 ps are registers hung on upper nets of the tree, where the
trunk wire's slew reaches them. The shift-mode hold misses are the inputs
that the tester drives against ``clk_core`` at its pin, about 2.5 ns ahead
of the registers, which no flow stage had timed in shift mode.

The 32 ports above Metal5 are the chip's signal pads: the port of each lies
on its bond pad, which the kit draws on TopMetal2. The specification routes
signals on Metal1 to Metal5, and the locked routing limit also counts ports,
so this item stands in ``signoff/pending`` as a limit that misstates the
requirement.

Fixes in the flow
-----------------

==========================================  ===============================================
finding                                     change
==========================================  ===============================================
timing read with no wires                   process corner, SPEF per corner, RC scaling
macro output registers far from pins        placed beside their pins before legalization
hold delay pairs far from macro inputs      placed beside their pins before legalization
delay pairs over fanout 8                   loads split by position behind ``sg13g2_buf_4``
tree roots over fanout 8                    loads split behind ``sg13g2_buf_8``
clock pins on trunk nets                    a local ``sg13g2_buf_8`` per net, after routing
shift hold at the inputs and chain links    a stage that repairs hold in shift mode
setup, slew and capacitance after routing   repair on the extracted wires, then a new route
antennas after routing                      diode repair before and after detailed routing
==========================================  ===============================================

Repair after routing
--------------------

The first repair stage changed the routed database and rerouted the touched
nets incrementally. The router stopped on wires that it had written itself::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2262.82, 1725.89) end=(2262.72, 1726.62), layer Metal2 on net u_core.u_centroid_mem_1.g_din_delay\[63\].g_driven.u_din.out

Each such net ends on an extended point at a macro pin. With the wires of
those 2,449 nets removed as well, the first incremental pass left 596,597
markers, mostly Metal3 shorts (274,281), so the run was stopped. The stage
now repairs on the extracted wires, legalizes, removes every signal wire and
routes the design again from a new global route. On the first database that
route needed about as long as the first one.

``make signoff`` from a clean checkout
--------------------------------------

A clone of commit 6af292a, with an empty ``build/``, ran ``make signoff``
on 8 threads. It was stopped and started again twice, each time with the
stages before the changed one reused by their content stamps: at global
route, to point the finishing stage at the repair stage (7027c60), and again
at global route, whose hold repair legalized after every buffer and had
fixed 60 of 199 endpoints in 20 minutes on one thread (4856d0b). Both
changes touched flow scripts only, and the RTL is that of 7e53f91.

=================  ==========  =======================================================
stage              time (s)    setup WNS / TNS at slow, hold WNS at fast (ns)
=================  ==========  =======================================================
synthesis          72          36,608 logic cells, 41,271 in all, 7,286 registers
global placement   445
clock tree         469         +0.087 / 0, +0.045 (placement parasitics)
shift hold         44          67 hold buffers in shift mode
global route       422         -0.816 / -6.75, -0.289 (routing estimate); 0 overflow
detailed route     1,570       -2.813 / -173.6 (extracted); 0 router markers, 32
                               antenna nets
repair and route   2,878       -3.717 / -109.1, -0.066 (extracted); 0 router
                               markers, 0 antenna nets, 3.91 m of wire, 368,984 vias
finishing          464         130,903 fill cells, GDS with seal ring and fill
=================  ==========  =======================================================

The flow's own figures after the repair stage match sign-off's (-3.7167 ns
setup at slow). The repair stage mended hold (from -6.28 ns, which includes
the two-corner artefact of the event clock, to -0.066 ns) and the antennas,
but setup came out 0.9 ns worse than before it. The repair worked on the
first route's wires, and the new route then gave other nets long detours:
the worst path now runs through an ``sg13g2_xnor2_1`` that drives 0.368 pF
(3.56 ns) in the projection array.

Sign-off of the finished chip
-----------------------------

``signoff run signoff/dursley.toml --out build/signoff/dursley -j 8``, as
``make signoff`` starts it, read the finished database and GDS in both
modes. Its lines for the checks that failed::

    FAIL  electrical   7 of 19 items passed, 292 s
            fail slew/func/slow_1p08V_125C: 222 pins over; worst _33825_/A1 4.881 ns (at most 2.507), _33823_/Y 4.859 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 109 pins over; worst fanout18392/X 651 fF (at most 300), place13312/X 435.5 fF (at most 300)
    FAIL  slack        32 of 39 items passed, 298 s
            fail setup/func/slow_1p08V_125C: -3.7167 ns (at least 0), u_core.u_projection.u_array.product_first$_DFF_P_/Q to u_core.u_projection.u_array.accumulator[3][27]$_DFF_P_/D; 153 of 16382 endpoints miss, by 109.1 ns in all
            fail hold/func/slow_1p08V_125C: -0.26367 ns (at least 0), u_core.u_mbist.check_access[7]$_DFF_PN0_/Q to u_core.basis_dout[7]$_DFF_P_/SCD; 10 of 16190 endpoints miss, by 0.7304 ns in all
            fail hold/func/fast_1p32V_m40C: -0.065913 ns (at least 0), u_core.u_projection.fifo[0][29]$_DFF_P_/Q to u_core.sample_data[11]$_DFF_P_/SCD; 6 of 16190 endpoints miss, by 0.2166 ns in all
    FAIL  clocks       13 of 16 items passed, 418 s
            fail slew/func/typ_1p20V_25C: 226.83 ps (at most 150), u_core.u_projection.pick_word[1]$_DFF_P_/CLK; 13 of 7287 pins over
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.312 ns (at most 1.2), u_core.centroid1_dout[63]$_DFF_P_/CLK at 5.653, mean 4.341; 1 of 27 port registers over
    FAIL  gatesim      23 of 24 items passed, 607 s
            fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL registers, after: 2663910.4 ns: evt_frame 0, evt_data 3f without evt_valid
    FAIL  routing      5 of 6 items passed, 786 s
            fail top_layer: 32 nets above Metal5: adc_clk on TopMetal2 at 105.000 1152.000 um, ...

Fanout now passes (54 pins over on the first routed database). Size,
structure, crossings, equivalence with the synthesized netlist and with
the RTL (functional mode), bench, coverage, mutants (29 of 30 and 18 of
20), placement, macros, grid, antennas, parasitics, corners, SDC,
constraints, exceptions, power, IR drop (0.24% on VDD, 0.16% on VSS,
against 1.6%) and LVS (26 of 26 items, 2,615 s, with the kit's macros and
pads as black boxes) pass. DRC with the kit's rules read, after 55
minutes: density fails on Metal2 (34.62% against 35%, M2.j, and some 800
um windows under 25%, M2Fil.h), with Activ 36.97%, GatPoly 16.61% and
Metal1, Metal3 to TopMetal2 between 42% and 48%; the front-end and well
rules found nothing; the back-end rules found only Pad.fR where each bond
pad meets its I/O cell (1,112 markers), which sign-off notes and does not
count; three of the six parts of the extra rules found nothing. The tiled
main deck and the other three extra parts were still running when this
record was written.

The gate-level ``registers`` run failed on the final netlist because the
bench judged ``evt_data`` during its test-mode step, where the inserted
scan-out multiplexers put the chain ends on those pads. The RTL has no such
multiplexer, so the run passed there. The bench skips the event bus while
``test_mode`` is high from commit 4d82f6c.

The project's own checks on the finished database (run in the same clone
beside ``signoff run``, with the targets that ``make signoff`` calls):

======================  =====================================================
check                   result
======================  =====================================================
floorplan               pass: 53.0% utilization, keep-out free of rows, cells
                        and metal below TopMetal2, pad sides, macro
                        orientation, routing layers, chains of 910 and 911
clock gating            pass: 7,097 of 7,286 registers (97.4%)
four-state              pass: 7,847 core cycles, no control output unknown
SRAM enables            pass: no enable without an access on any macro
memory BIST             pass: ``BIST_FAIL`` 000, 80 events after it
scan shift              pass: a pattern through each of the 8 chains
power                   fail: idle 18.0%, quarter load 66.9%
                        (``quarter_interleaved`` 38.3%)
clock skew              measured: ``clk_core`` 3.427 ns at slow (3.187 to
                        6.614 ns) and 1.290 ns at fast, over 7,184 registers;
                        macro clock pins 4.309 to 5.576 ns at slow
======================  =====================================================

A gate-level run of the fixed bench (``signoff run --only gatesim`` at
4d82f6c on the same database) passed all 24 items.

The first power table of this database read 15.3% and 65.6%, because the
power script extracted the wires without a process corner, so the timer
took none of them. With the corner defined (4d82f6c), full load rose from
14.4 to 18.9 mW of standard cells and idle from 2.2 to 3.4 mW.

``make signoff`` from a clean checkout of bffe0c9
-------------------------------------------------

The build folder of the first clean run was lost with its machine, and
with it the last parts of that run's DRC. ``make signoff`` ran again in a
new clone, on 8 threads, with an empty ``build/``. It was cloned at edde2ea
and pulled to bffe0c9 while the repair stage ran, ahead of ``finish``:
bffe0c9 changes ``flow/fill.py`` alone, so every stage ran on the inputs of
bffe0c9, as a clone of bffe0c9 would have. The RTL is that of 7e53f91.

Every stage gave the same figures as the first clean run wherever that
run recorded them, to the last digit:

=================  ==========  =======================================================
stage              time (s)    result
=================  ==========  =======================================================
synthesis          43          36,608 logic cells, 41,271 in all, 7,286 registers
floorplan, scan    22          die 2,638 x 2,638 um, core 1,896.48 x 1,897.56 um, 53.0%
global placement   221
placement          40          +0.460 ns setup (placement parasitics)
clock tree         270         +0.087 ns setup, +0.045 ns hold at fast
shift hold         24
global route       299         -0.816 / -6.75 ns, 0 overflow
detailed route     1,281       -2.813 / -173.6 ns (extracted), 0 router markers
repair and route   2,359       -3.717 / -109.1 ns, hold -0.066 ns fast, -0.264 ns slow;
                               0 router markers, 0 antenna nets
finishing          428         GDS with seal ring and fill; Metal2 fill 339,644 shapes
=================  ==========  =======================================================

The Metal2 fill of bffe0c9 fits each piece of room between the routes with
its own pattern origin (2 x 5 um bars, then 1 x 4 um bars, then 1 um
squares, 0.44 um off every Metal2 shape), and also covers the I/O cells,
whose fillers and corners carry no Metal2, as the kit's own fill script
does. On a GDS finished the same way from this run's detailed-route
database, the kit's density deck (``run_drc.py --density_only``) and its
``metaln`` and ``metalnfiller`` tables found nothing, and an own count gave
49.78% of Metal2 with fill over the die, 28.6% in the lowest 800 um window
and 58.2% in the highest.

``signoff run`` (as ``make signoff`` starts it, 8 threads) gave::

    PASS  design, size, structure, bench, placement, antenna, grid, crossings, coverage,
          equiv, parasitics, corners, macros, constrained, sdc, exceptions, power, ir,
          mutants (survivors 25, 99 and 107, as before), rtl, goals, faults (13 of 13)
    PASS  lvs          26 of 26 items passed, 1950 s
    OPEN  electrical   7 of 19 items passed: slew 222 pins at slow, capacitance 109
    OPEN  slack        32 of 39 items passed: setup -3.7167 ns, hold -0.26367 ns slow, -0.065913 ns fast
    OPEN  clocks       13 of 16 items passed: 13 clock pins up to 226.83 ps, port skew 1.312 ns in shift
    OPEN  routing      5 of 6 items passed: top_layer, the 32 bond-pad ports on TopMetal2
    FAIL  gatesim      24 of 25 items passed
            fail pending/final/test=registers: nothing fails under the pending row
            dursley:gatesim:final/test=registers: remove the row
    FAIL  drc          3 of 5 items passed, 6520 s
            fail pending/rule/M2.j: nothing fails under the pending row dursley:drc:rule/M2.j: remove the row
            fail pending/rule/M2Fil.h: nothing fails under the pending row dursley:drc:rule/M2Fil.h: remove the row
            note: not counted: 1112 markers inside black boxes, where a bond pad meets its I/O cell
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dursley: run once with --record, and commit it
    SIGNOFF FAIL dursley (not signed off): 23 passed; failed: gatesim, drc, record; open: routing,
          slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels

The deck item reads "ran 863 KLayout rules, density", with no marker
counted: the main deck, the six parts of the extra rules and the density
rules are all clean, Metal2 density included. Every gate-level run passed on
both netlists with the bench of 4d82f6c. The ``gatesim`` and ``drc``
failures are the three pending rows that had nothing left under them, which
are removed from ``signoff/pending`` at 3dfae11. The ``record`` check is
new in this version of ``signoff`` (1.6d): it compares the run's main
figures with ``runs/signoff.csv``, which the project did not yet have; the
file is written by a ``--record`` run and committed with this record (see
below).

``runs/signoff.csv`` is generated: ``signoff run signoff/dursley.toml
--record --only bench,size,power,slack,exceptions,routing,placement,structure``
wrote it from the finished database of this run (18 figures, the same
values as the full run's: setup -3.71675 ns, hold -0.263686 ns, 25.875 mW,
41,221 synthesized cells, 3.59868 mm2 of core). A run with ``--only
size,bench,structure,placement,slack,record`` then read ``record`` as 14
of 14 items passed.

A second full ``signoff run`` on the same database, from commit 7d166c7
(the stale rows removed, ``runs/signoff.csv`` in place, 12 threads) gave::

    PASS  gatesim      24 of 24 items passed
    PASS  lvs          26 of 26 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 5890 s
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): spike_cycles_over_plan, timed_endpoints
    SIGNOFF FAIL dursley (not signed off): 25 passed; failed: record; open: routing, slack, clocks,
          electrical; not applicable: lock, frozen, rebuilt, levels

Those two figures come from ``goals`` and ``constrained``, which the first
``--record`` run had left out. ``--record --only bench,constrained,goals``
added them (36,712 timed endpoints, -51.97 cycles against the plan), and
``--only bench,constrained,goals,size,record`` then read ``record`` as 10
of 10 items passed. No full run has read the completed file.

The project's own checks ran twice, beside ``signoff run`` in the same
clone and again as the last step of ``make signoff``, with the same
figures, which repeat the first clean run's: scan shift through all eight
chains, four-state (7,847 cycles), netlist BIST (``BIST_FAIL`` 000), SRAM
enables, clock gating (97.4%), floorplan, clock skew (``clk_core`` 3.427 ns
at slow over 7,184 registers, 1.290 ns at fast), and power (idle 18.0%,
quarter load 66.9%, ``quarter_interleaved`` 38.3%), which fails as listed
in ``signoff/pending``. ``make signoff`` ended with "failed: signoff-run
power" after 3 h 28 min (03:10 to 06:37 on the clone's clock).

How much of the setup miss is clock skew (``make setup-skew``, on this
run's finished database with the hand-off's slow-corner SPEF, one corner
loaded)::

    153 failing endpoints; launch clock later than capture on 139; 111 would meet setup with launch and capture clocks equal
    launch minus capture clock arrival (ns): min -2.23, median 1.12, max 2.81

On the worst path (-3.717 ns) the launch clock of ``product_first``, behind
the array gate and the fine-grain gate ``_64483_``, arrives at 5.852 ns and
the capture clock of ``accumulator[3][27]`` at 4.733 ns, and an
``sg13g2_xnor2_1`` on the path takes 3.560 ns to drive its routed net.

Pictures of this run: ``first_full_pass.png`` is the finished layout
(``make flow-image IMAGE_STAGE=finish``; the fill lies in the GDS alone,
so it is the same picture, byte for byte, as the first clean run's), and
``first_full_pass_congestion.png`` is the global route's usage by tile
(``make congestion-map``), with 0 overflow: demand is highest in the centre
channel and in the rows between the macro rows; macros and the pad ring
show as full because they block the routing layers.

A probe, not part of the flow: a stricter copy of the kit's antenna deck,
in which a protection diode does not count, made by the ``sed`` line of
the sign-off tool's notes on closing (IHP section) and run with KLayout on this run's
GDS (23 minutes), marked 20 items on two gates, the input of
``u_core.u_event_mem.g_din_delay[34].g_driven.u_din.u_first``
(``sg13g2_dlygate4sd3_1``, ratio 0 in its own report, on Metal2 to
TopMetal2) and ``u_core.host_write_data[27]`` (ratio 30.4, on Metal4 to
TopMetal2), all under ``Ant.b`` with a limit of 200. Why it marks them was not settled,
and the kit's unchanged antenna deck was not run.

Repair on the final route, routed incrementally (trial)
-------------------------------------------------------

The repair stage routes the whole design again after its repair, and the
second route detours other nets. A trial stage (``flow/route_eco.tcl``,
``make route-eco``, not in the chain to ``finish``) repairs on the
extracted wires of a routed database and routes only the nets that the
repair touched. It was run on 6 threads on the detailed-route database of
the clean run of commit bffe0c9 (below), copied as its input.

The extraction runs in an openroad session of its own, which writes the
SPEF; the repair session reads it with ``read_spef``, so its database keeps
the router's patches. With that, the router took the database in its
incremental mode without DRT-1010. The earlier attempt had extracted in the
same session, and the flow's own notes record that the extractor drops the
router's patches, which is the likely cause of its DRT-1010 and of the
596,597 markers that followed.

The trial's lines::

    slow  setup worst   -2.813 ns  total   -173.613 ns     (extracted, before)
    repair_design: 83 slew, 23 fanout, 91 capacitance violations; 57 buffers in 175 nets
    repair_timing -setup: WNS -2.813 -> -2.009 ns on its estimate, 182 cells sized up, 94 pin swaps
    repair_timing -hold: 331 endpoints, 284 hold buffers, WNS +0.050 ns
    route_eco: 27 clock buffers, 540 new or resized cells, 1205 nets routed again
    detailed route: 9,589 -> 884 -> 723 -> 4 -> 0 markers, then two rounds of antenna repair, 0 markers
    slow  setup worst   -4.093 ns  total   -198.963 ns     (extracted, after)
    fast  hold  worst   -1.296 ns  total     -7.586 ns
    slow  hold  worst   -2.028 ns  total     -7.530 ns

The repair helped on its estimate, and the route took it back. The nets
that were routed again took long detours: the net of one clock buffer,
whose four registers lie within 33 by 480 um, was routed with 2,725 um of
wire, and its register missed hold at fast by 1.296 ns; a buffer that
repair_design added on a BIST address net (``sg13g2_buf_1``) drove
3,507 um. The incremental global route reported the demand of the
rerouted nets alone (1.8% of the resources), and the repair saw no wire on
the nets that it made (EST-0027, wire load models, of which the kit has
none), so it sized such buffers as if unloaded.

A second variant set placement estimates for the nets that the repair
changes (``estimate_parasitics -placement`` ahead of ``read_spef``), left
out the clock buffers, and ran a full global route ahead of the incremental
one. Hold then came out at -0.013 ns (fast) and -0.163 ns (slow), but setup
fell to -5.508 ns (TNS -350.4 ns): ``repair_timing`` had strung 40
``rebuffer`` cells (``sg13g2_buf_1``) on one path into
``accumulator[3][8]``. The same stage, with the shared procedures of 50addb7, was then run on
its real input, the repair stage's database (the same run's, 6 threads)::

    slow  setup worst   -3.717 ns  total   -109.124 ns     (before)
    route_eco: 10 clock buffers, 206 new or resized cells, 523 nets routed again, 2 rounds of antenna repair
    detailed route: 6,020 -> 644 -> 502 -> 1 -> 1 -> 0 markers, then two antenna rounds, 0 markers
    slow  setup worst   -2.644 ns  total   -114.710 ns     (after)
    fast  hold  worst   -0.111 ns  total     -0.262 ns     (-0.066 before)
    slow  hold  worst   -0.254 ns  total     -0.395 ns     (-0.264 before)

The flow's electrical report went from 234 slew, 121 capacitance and 21
fanout items to 207, 95 and 5 (with the 12 board-facing pad pins in each),
with no antenna net. The worst slack improved by 1.07 ns, but total setup
and fast-corner hold came out slightly worse, and no sign-off run has read
the result, so the stage does not feed ``finish`` yet. What it needs next
is guides that see the routed demand, and a repair that sees wire on the
nets it makes.

Wire length limit and clock gates at their sinks (trial)
--------------------------------------------------------

Two changes that the first pass's paths suggested were tried on a copy of
this run's databases from global placement on (8 threads, judged at
detailed route), and neither was kept:

- ``repair_design -max_wire_length 500`` at placement, against the nets
  that the router detoured (0.09 pF at placement, 0.3 to 0.4 pF routed);
- each clock gate below the four root gates moved to the centre of the
  sinks that it clocks before the tree is built (177 gates), since the
  basis output registers' gate drove 0.23 pF to its subtree (1.2 ns at
  slow).

=================  ==============================  ==============================
stage              this run                        trial
=================  ==============================  ==============================
placement          +0.460 ns; 10 buffers           +1.329 ns; 1,317 buffers in
                                                   1,010 nets, +1.2% cell area
clock tree         +0.087 ns, hold +0.045 ns       +0.134 ns, hold +0.023 ns
global route       -0.816 / -6.75 ns, 0 overflow   -1.374 / -12.78 ns, 0 overflow
detailed route     -2.813 / -173.6 ns              -3.986 / -182.0 ns
=================  ==============================  ==============================

The trial's worst path at detailed route runs from
``component_rows[228]``, behind a fine-grain gate of the projection array
(``_64483_``), to ``template_sum[0][20]``, which hangs directly on the
array clock: the launch clock arrives at 5.927 ns and the capture at
3.658 ns, so 2.27 ns of the period go to skew, and an ``sg13g2_xor2_1``
still drives 0.372 pF of routed wire (3.54 ns). The same two causes, the
skew between a gate's subtree and the leaves beside the gate, and nets
that the detailed router lengthens, stand behind the worst paths of the
clean run. ``clock_tree_synthesis -balance_levels`` on the same placement
built the same tree, to the same slack.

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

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

Electrical repair on the extracted wires
=========================================

The third full pass (build of bc6e2c7) left 49 pins over their slew limit
and 25 over their capacitance limit at slow, 3 and 8 at typical and 1
capacitance pin at fast, and 5 register clock pins over 150 ps at typical,
worst 212.45 ps. These trials looked for the cause and tried the fix on that
pass's own databases, in a scratch build folder, before the fourth full pass
ran it from a clean checkout.

What the violators are
----------------------

A scratch session read the pass's ``eco.odb`` with its extracted SPEF at
each corner (``eco.slow.spef`` and ``eco.fast.spef``), listed every violator
that ``report_check_types`` gives and, for each net, its driver, its load
count and the half-perimeter of its pins. Its figures at typical matched
sign-off's (the same three ``A_BIST_MEN`` and ``A_BIST_EN`` pins, the same
eight capacitance pins, the same five clock pins with 212.448 ps worst).

- Most violators are long nets behind weak drivers, not detours alone: an
  ``sg13g2_buf_1`` fanout buffer (``fanout18264``) drove eight loads over
  1,264 um of half-perimeter with 0.44 pF of extracted wire, ``place13279``
  and ``place13288`` (``sg13g2_buf_1``) drove about 1,060 um, and scan
  flops (``sg13g2_sdfrbpq_1``) drove the history, basis and centroid output
  buses over 600 to 1,080 um. The estimate that repair_design works on held
  each of these under its 0.3 pF limit.
- The projection array's ``component_sum`` nets are two-pin nets 122 to
  221 um apart that the router laid much longer (0.24 pF on
  ``component_sum[8]``), each driven by an ``sg13g2_xor2_1`` or
  ``sg13g2_xnor2_1``, for which the kit has no larger size.
- The macros' BIST enables (``A_BIST_EN``, ``A_BIST_MEN``) hang on nets
  that run past several macros, and the typical corner's limit on those
  pins is 0.476 ns.
- ``fanout18264`` and ``fanout18261`` were made by repair_design in the
  ECO's second round, which counts antenna diodes against the fanout limit
  of 8 and split such nets behind ``sg13g2_buf_1`` buffers placed on the
  estimate.

The repair
----------

In each ECO round, before any change and with the SPEF still in place
(``repair_extracted_electrical`` in ``flow/setup.tcl``): every violator that
``report_check_types`` lists with the slew limit lowered to a margin value
is repaired by net. A driver with a larger size in the kit is sized up by
the factor it misses by, with a fifth more; a driver without one, or a
macro, gets an ``sg13g2_buf_4`` (``sg13g2_buf_8`` past a factor of 1.5)
beside it that takes every load; a net over eight loads, antenna diodes
aside, is split by position; a macro input over 0.476 ns at slow gets an
``sg13g2_buf_4`` beside the pin. Register clock pins over 0.2 ns at slow on
the extracted wires get a buffer beside them (``buffer_slow_clock_pins``,
which global routing already uses on the estimate). Every choice is made
before the first change, because a changed net loses its extracted
parasitics and falls back to a placement estimate.

Trials
------

All three started from databases of the third full pass (commit f8c0c90's
stages) and ran ``flow/eco.tcl`` as it stood at each step. The electrical
figures below are from the flow's own reports on each round's extracted
wires and, for the last trial, from a scratch session per corner that
loaded that corner alone and the stage's SPEF, with the kit's limits.

A. One round at a slew margin of 2.0 ns, on the finished ECO database
   (``eco.odb``), 8 threads. It sized up 37 drivers, buffered 28 nets at the
   driver and 9 macro inputs, split one net, and gave 16 clock pins four
   buffers: 81 new or resized cells, 219 nets routed again, no router
   marker. Setup +0.075 ns, hold +0.028 ns at fast and +0.061 ns at slow.
   Against the kit's limits at slow, three items were left: a centroid
   macro's ``A_BIST_EN`` at 1.15 ns against 1.0 (its driver had been sized
   up, which dropped the net's SPEF, so the pin looked repaired and got no
   buffer), a basis output register driving 0.32 pF against 0.3 on a net
   that the router had laid again around the repaired ones, and one net of
   ten loads, five of them antenna diodes. Hence the choices made before
   any change, and a margin of 1.75 ns.

B. Two rounds at 1.75 ns from the detailed route
   (``detailed_route.odb``), with repair_design on the estimate still after
   the repair and one clock buffer per net, 8 threads. The first round
   sized up 75 drivers, buffered 33 nets and 20 macro inputs, and gave 13
   clock pins four buffers (341 new or resized cells, 773 nets routed
   again); the second sized up 3 and buffered 2 macro inputs, and its
   repair_design inserted 20 buffers on 13 nets that it counted over the
   fanout limit with their antenna diodes. Result: setup +0.081 ns, hold
   +0.022 ns at fast but -0.012 ns at slow, on a scan path into a BIST
   background register behind one of the second round's clock buffers. At
   typical, no slew violator, one capacitance pin (0.393 pF against 0.3 on
   one of repair_design's ``sg13g2_buf_1`` fanout buffers, which drove BIST
   address nets to four macros) and two clock pins over 150 ps (0.240 and
   0.187 ns). One clock buffer served BIST background registers from 1,396
   to 2,027 um in y, and the second round had buffered that buffer's output
   again. Hence no repair_design in the ECO, and one clock buffer per group
   of registers within 50 um.

C. The same with both changes (commit 4b92997), 6 threads. The first round
   gave 13 clock pins eleven buffers, sized up 75 drivers, buffered 33 nets
   and 20 macro inputs (332 new or resized cells, 755 nets routed again,
   three rounds of antenna repair); the second gave 6 clock pins three
   buffers, sized up 3 drivers and buffered one net and two macro inputs
   (30 cells, 62 nets). No router marker; 3.511 m of wire, 358,659 vias.
   Setup +0.086 ns at slow, hold +0.012 ns at fast and +0.064 ns at slow,
   each corner timed in a session of its own. On the extracted wires, with
   one corner loaded at a time: no slew or capacitance violator at slow,
   typical or fast, and no register or macro clock pin over 150 ps at
   typical or over 0.2 ns at slow or fast. What the flow's report still
   lists are fanout counts that include antenna diodes, which sign-off
   leaves aside, and the SPI block's reset ``spi_rst_n``, driving six
   fanout-split buffers at 2.01 ns against the 1.75 ns margin and the
   2.507 ns limit: the database types it as a clock net, since it is made
   from ``spi_cs_n``, and the repair leaves clock nets alone.

Trial C is what the fourth full pass runs (see the
`fourth full pass <fourth_full_pass.rst>`_). Sign-off did not run on any
trial database; the figures above are the flow's and the scratch sessions'.

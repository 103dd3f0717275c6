Release 1.1
===========

.. image:: release_1_1.png
   :width: 400
   :alt: finished layout of release 1.1

Release 1.1 is the same chip as release 1.0 (f1d2cf4), on the same RTL,
outline, floorplan, placement and pads, with a new clock tree. The design
commit is 7a1ab48. One uninterrupted ``make signoff`` ran from a clean
checkout of it, beside the locked limits, on 8 flow threads. Its sign-off
run failed the ``record`` check alone, because ``runs/signoff.csv`` still
held release 1.0's figures. Commit 7577579 renews that record and changes
nothing that the flow reads, so the flow of 7577579 builds the same
database. The full sign-off run and the release run then judged that build
from clean checkouts of 7577579. A ``make signoff`` from a clean checkout
of 7577579 itself was not run.

The clock tree's changes and the variants behind them are in the
`clock tree record <clock_tree_power.rst>`_, and the register spread's in
the `register spread record <register_spread.rst>`_.

Flow
----

The stages took 45 minutes (detailed route 12, the two ECO rounds 19),
beside other runs on the machine. Every stage summary of a routed stage is timed one corner a
session, as sign-off times it; the figures from the session with both
corners, which put the slow latency of the divided clock into the fast
corner (-7.254 ns of hold at fast after the detailed route of release 1.0),
are marked as estimates.

============================  ==================  ==================  ==========================
stage                         setup WNS / TNS     hold fast / slow    notes
                              at slow (ns)        (ns)
============================  ==================  ==================  ==========================
placement                     +1.329 / 0          +0.040 / +0.181     ideal clocks, as at 1.0
clock tree                    +0.394 / 0          +0.088 / +0.062     estimate, both corners in
                                                                      one session
global route, routed again    -0.125 / -0.365     +0.089 / +0.091     estimate; 0 overflow,
                                                                      4.430 m
detailed route                +0.214 / 0          +0.029 / +0.135     0 markers
ECO, first round              +0.159 / 0          +0.059 / +0.259     651 cells, 1,393 nets
                                                                      routed again (55 clock)
ECO, second round             +0.296 / 0          +0.058 / +0.262     61 cells, 132 nets; 0
                                                                      markers, 3.488 m, 356,144
                                                                      vias
============================  ==================  ==================  ==========================

Verdicts
--------

The sign-off run of ``make signoff`` of 7a1ab48 (8 threads)::

    SIGNOFF FAIL dursley (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels

Its ``record`` check compared the run's figures with release 1.0's::

    fail cell_area_um2: 8.8618e+05, recorded as 9.0468e+05 (within 1.81e+04)
    fail excepted_endpoints: 4552, recorded as 4550 (within 0.02)
    fail power_mw: 22.013, recorded as 23.86 (within 0.477)
    fail setup_slack_ns: 0.29565, recorded as 0.085629 (within 0.174)

The full sign-off run from a clean checkout of 7577579 on the same build
(8 threads, 70 minutes, most of them in the DRC with the kit's extra
rules)::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The release run (``signoff run --release``, 6 threads, 30 minutes, from a
clean checkout of 7577579 on the same build)::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The chip is not signed off. The one open row is the ``tool:`` row of
``routing``, as at release 1.0, and under the release bars an open row
fails.

Aims
----

Each figure is from the build above, by the same scripts as release 1.0's
(``make power``, ``make power-groups``, ``make clock-skew`` and sign-off's
timing); release 1.0's are from its record.

==========================================  ========================  ==========================  ===================  ==========
item                                        release 1.0               release 1.1                 aim                  status
==========================================  ========================  ==========================  ===================  ==========
standard-cell power at full load            16.957 mW                 15.105 mW (-10.9%)          at most 15.26 mW     met
clock network at full load                  6.539 mW, 3,848 cells,    4.716 mW, 2,997 cells,      most of the saving   met (1.823
                                            25 levels                 20 levels                                        of 1.852 mW)
idle, ``quarter_contiguous``,               13.7%, 34.0%, 41.6%       13.4%, 33.7%, 40.9%         each no higher       met
``quarter_interleaved``
``clk_core`` register spread at slow        0.949 ns, 4.150 to        1.013 ns, 3.442 to 4.455    at most 0.5 ns,      spread
(extracted, with macro ``A_CLK`` pins)      5.099 ns                  ns (0.539 ns over 98%)      less insertion       missed;
                                                                                                                       insertion
                                                                                                                       met
event registers against the core            about 3.2 ns later, 26    0.35 ns earlier (3.42       within 0.5 ns, no    met
registers that feed them, at slow           delay cells               against 3.77 ns), no delay  delay cells
                                                                      cell on their inputs
setup at slow, both modes (sign-off)        +0.086 ns                 +0.296 ns (func), +4.874    at least +0.15 ns    met
                                                                      ns (shift)
hold at fast and slow, both modes           +0.012 ns                 +0.058 ns at fast, +0.262   at least +0.05 ns    met
(sign-off)                                                            ns at slow, in each mode
the rest of sign-off and the own checks     SIGNOFF OPEN on the tool  SIGNOFF OPEN on the tool    the same or better   met
                                            row alone; all pass       row alone (7577579 on this
                                                                      build); all pass
==========================================  ========================  ==========================  ===================  ==========

The spread aim was missed by three attempts: the tree of d0e7107
(0.897 ns on its finished database, which failed sign-off's capacitance
check), the tree of 7a1ab48 (1.013 ns; 0.419 ns at the tree stage and
0.683 ns after the detailed route), and leaves rebalanced on the extracted
wires in the ECO (0.962 ns on d0e7107's routed database). The balance is made on the placement estimate, and the routed
clock wires move whole subtrees by -0.18 to +0.26 ns. The ECO's clock-pin
repair then put a buffer after twelve sg13g2_buf_8 leaf drivers that it
could not size up, which made the latest registers later. A fourth trial,
sizing those drivers up to sg13g2_buf_16, finished at 0.723 ns on the
release's routed database and is not in this release. The insertion delay
fell: the register mean is 3.77 ns at slow against 4.50 ns.

The event pads take three sg13g2_dlygate4sd3_1 each (30 in all), where
release 1.0 took one. Their hold is against ``evt_clk`` at its pad, whose
rising edge into the 10 pF board load is about 0.77 ns slower than a data
pad's falling edge at fast; without them the pads missed by up to 0.60 ns
at fast on the tree stage.

Hold at fast is met by 0.058 ns in both modes, on a scan path from a
history 2 data register into a mask register ahead of the same macro.
Setup at slow is set by a clock-gating check (``_64468_``, a supervisor
site compare), +0.296 ns.

Open items
----------

=================================  =============================================================
row                                best figure and cause
=================================  =============================================================
``dursley:routing:top_layer``      ``tool:`` the check counts the 32 bond-pad ports, which the kit
                                   draws on TopMetal2, and reads them as signal routing there
                                   (32 nets above Metal5 on the finished database of 7a1ab48, as
                                   at 4b92997, f8c0c90 and bffe0c9); the floorplan check's
                                   routing-layer test stands in
=================================  =============================================================

Own checks
----------

``make signoff`` of 7a1ab48 printed ``make signoff: failed: signoff-run``,
for the ``record`` check above; every own check after the sign-off run
passed.

==================  ==============================================================
check               result
==================  ==============================================================
scan shift          8 chains of 911 and 912 flops, the pattern out after 910 or 911
                    cycles on every chain
four-state          ``FOUR-STATE PASS: 7847 core cycles from reset, no control
                    output unknown``
netlist BIST        ``BIST_FAIL`` 000 with ``BIST_DONE`` set, 80 events after it
power               15.105 mW of standard cells at full load; idle 13.4%,
                    ``quarter_contiguous`` 33.7% and ``quarter_interleaved`` 40.9%,
                    ``POWER PASS``
SRAM enables        no macro enabled without an access
clock gating        7,205 of 7,293 registers behind a clock gate (98.8%)
floorplan           every item passes, 52,174 routed nets on Metal1 to Metal5
clock skew          ``clk_core`` registers 3.442 to 4.455 ns at slow (1.013 ns,
                    0.539 ns over 98%), 1.364 to 1.799 ns at fast (0.435 ns);
                    event registers at 3.422 and 1.368 ns
==================  ==============================================================

Hand-off views
--------------

``make handoff`` wrote the GDS with seal ring and fill, the LEF, the
Liberty views at slow, typical and fast (each corner in a session of its
own), the final netlist with and without fill cells, the SPEF at each
corner and the SDC of each mode into ``build/flow/handoff``. None is
committed. ``make handoff-readback``, which ``make signoff`` does not run,
was run by itself on those views and passed: the netlist holds 52,272
instances and the netlist with fill 189,341, of which 137,069 are fill
cells, LEF and GDS agree at 2,638 x 2,638 um with 36 pins, and the
``clk_core`` insertion of the timing models is 1.714, 2.629 and 4.243 ns at
fast, typical and slow (2.021, 3.023 and 4.856 ns at release 1.0).
``make handoff-readback-fault`` failed as it must at ``spi_miso``.
``make pad-list`` passed with 72 pads in the floorplan's order and gave a
list equal to the committed one, and ``make pad-list-fault`` failed as it
must on the swapped south side. The power note and the integration notes
come from this build.

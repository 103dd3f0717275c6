Second full pass
================

``make signoff`` ran from a clean checkout of commit 0576ea9 on 8 threads,
with the three changes of this round together: band shares of 0.47, 0.28
and 0.25 (placement density record), the clock tree built to a plan
(clock-tree record), and every repair at global route with one ECO on the
routed database (route-order record). The flow took 62 minutes to the
finished database. Sign-off then ran in both modes.

Flow
----

============================  ==================  ==================  ====================
stage                         setup WNS / TNS     hold fast / slow    notes
                              at slow (ns)        (ns)
============================  ==================  ==================  ====================
placement                     +0.134 / 0          -0.023 / +0.033     ideal clocks
clock tree                    -0.018 / -0.018     +0.040 / +0.054
global route, first estimate  -3.361 / -18.2      before repair
global route, repaired        -0.289 / -0.289     +0.050 / +0.053     on the estimate
global route, routed again    -1.385 / -3.73      +0.046 / +0.006     0 overflow, 4.50 m
detailed route                -1.031 / -2.39      -0.074 / -0.177     0 markers, 3.54 m
ECO                           -1.080 / -1.65      +0.008 / -0.203     0 markers
============================  ==================  ==================  ====================

Hold after routing comes from sessions with one corner loaded, as sign-off
reads it. The detailed route's hold misses are repaired by the ECO except
on the event registers, whose hold is left to fixed delay cells. The
clean run of bffe0c9 read -2.813 / -173.6 ns after detailed route and
-3.717 / -109.1 ns after its repair stage.

The ECO repaired 93 cells and routed 207 nets again. Its repair read
-0.128 ns on the extracted wires, with the nets that it changed on a
placement estimate, and -1.080 ns once those nets were routed and
extracted. Pin swaps on the worst path left it as it was::

    3    0.272    1.396    1.329    5.853 v u_core.basis_dout[61]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2    0.233    1.197    1.256    7.109 v place14929/X (sg13g2_buf_1)
    1    0.176    2.327    2.237    9.346 ^ _61472_/Y (sg13g2_nor4_2)
    1    0.108    2.083    2.490   11.837 v _61473_/Y (sg13g2_nand4_1)
                                   -1.080   slack (VIOLATED)

The path runs from the basis macro's output register to the BIST failure
flag through the compare tree, whose single-strength cells drive 0.1 to
0.3 pF across the band. The global route's repair saw it as met and the
second global route made its nets longer.

Clock skew of the ECO's database with extracted wires (``make clock-skew``,
one corner a session):

==================  =================  =================
``clk_core``        slow (ns)          fast (ns)
==================  =================  =================
register arrivals   4.009 to 5.056     1.595 to 1.990
spread (98%)        1.047 (0.744)      0.395 (0.284)
bffe0c9, finished   3.427 (2.728)      1.29
==================  =================  =================

Sign-off
--------

==============  ==========================================================
group           result
==============  ==========================================================
slack           open: setup -1.080 ns on 3 of 16,381 endpoints (TNS
                -1.645 ns), the BIST compare paths and one root-gate
                enable (-0.141 ns); hold -0.203 ns at slow and -0.076 ns at
                typical on event-register paths; shift mode meets setup and
                hold at every corner
electrical      open: 45 pins over slew and 22 over capacitance at slow
                (222 and 109 at bffe0c9)
clocks          fail: 4 clock pins over 150 ps at typical (13 before); the
                shift-mode port skew passes, so its pending row had to go
antenna         fail: three nets over, the ECO's two antenna rounds had not
                cleared them
parasitics      fail: three trunk nets without parasitics
rtl,            error: every netlist reader stopped on a trunk net that
structure,      shared its name with its buffer
crossings,
equiv,
gatesim,
power, ir
bench,          pass
coverage,
placement,
grid, macros,
constrained,
sdc, corners,
exceptions
==============  ==========================================================

The trunk's buffers and nets took one name (``clock_trunk16504`` for both),
which Yosys refuses and which left the three nets without parasitics. Commit
afe6b54 names the nets apart, allows up to five antenna rounds, and gives
the event registers a fifth delay cell on D and SCD.

Not run
-------

The own checks did not judge this database, and nothing here reads the
power figures. LVS passed (26 of 26 items) and the mutants passed. The
kit's DRC deck had not ended when the machine running it stopped, so its
result was not read, and the own checks never ran on this database.

Trials on this run's global route
---------------------------------

The global route's repair works on the routed estimate and the design is
then routed again. The repaired estimate read -0.289 ns and the new route
-1.385 ns. Two
trials took this run's global-route database through one more round (4
threads): a second repair on the new estimate read -0.326 ns before and
-1.233 ns after its own new route, and the same with ``repair_design
-max_wire_length 800`` (404 buffers on 400 nets) read -0.246 ns before and
-1.480 ns after. Neither was kept. Each new global route lengthens other
nets, so a round that routes everything again does not converge.

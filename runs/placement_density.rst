Placement density and the centre channel
========================================

At global route the clean run of commit bffe0c9 showed demand peaking in
the centre channel of rows B and C and in the bands beside rows B, C and M,
while the west and east ends of the bands stayed nearly empty. Its worst
paths ran inside the projection array, through an ``sg13g2_a21oi_1`` that
drove 0.223 pF. The cause lay in the heights of the two logic bands, and
the fix gives band 1 more of the core's height.

.. image:: placement_units.png
   :width: 640

The picture is the place stage of variant D below, drawn by
``make unit-image``. Each cell is coloured by the unit that its name gives.
Synthesis keeps the hierarchy only in register and wrapper names, so every
other cell takes the unit that most of its neighbours have, over nets of 16
pins or fewer. The same target counts the nets with pins on both sides of
each macro row, by the unit that drives them.

Cause
-----

In the clean run's placement the centre channel (the 307 x 388 um between
the macros of rows B and C, with 60 um beyond each end) held 5,974 cells.
96% of the supervisor's cells lay in the middle fifth of the core's width,
most of them inside the channel, and the projection array was split into
three parts: band 1, the channel, and band 2 east of the classifier.

=====================  =======  ==========================
unit (driver)          cells    nets across rows B and C
=====================  =======  ==========================
projection             8,429    135
core registers         5,838    78
history wrappers       1,741    19
classifier             4,947    15
supervisor             3,149    13
others                 21,650   48
total                  45,754   308
=====================  =======  ==========================

115 of the 135 array nets run from the array to the array. A net whose
pins all lie inside the channel crosses neither row, so the supervisor's
own wiring in the channel does not appear in these counts.

The macro plan itself follows the data flow. The array, the overlap stage
and the front end use the filter, history, queue and basis macros, which
all face band 1, and the classifier, the supervisor and the event path use
the centroid and event macros, which all face band 2. No macro had to move
to another row. The bands, however, were sized against their load. Summed
by unit with their padding, the placed cells take 0.978 mm2, of which the
band 2 units take 0.200 mm2. Band 1 had 1.362 mm2 of rows and band 2 had
0.600 mm2, so band 1 needed 57% of its rows and band 2 only 33%. Against
a target density of 0.6 band 1 was nearly full, and the placer moved the
rest of the array into the channel and across it.

Variants
--------

Each variant ran from the floorplan (variant C from global placement)
through global routing, with the flow scripts of commit 6e8c91f and the
committed clock-tree script, on 4 threads. The band shares of B, D and E
move rows M, B and C up by 19, 98 and 102 um, and leave rows A and D, the
pads and the keep-out where they were.

=======  =============================================================
variant  change
=======  =============================================================
A        soft blockage over the channel and 60 um beyond each end,
         target density 0.5, and the placer's routing estimate on
         Metal2 to Metal5 with the global router's layer adjustments
B        the blockage of A, and band shares of 0.47, 0.28 and 0.25
         (from 0.45, 0.2 and 0.35)
C        as B, with the supervisor's registers held to band 2 by an
         inclusive region
D        the band shares of B alone
E        the band shares of B, and soft blockages over the two 60 um
         mouths of the channel only
=======  =============================================================

==================================  ===============  =============  ===============  ===============  ===============
figure                              clean run        A              B                D                E
==================================  ===============  =============  ===============  ===============  ===============
cells in the channel box (place)    5,974            104            114              5,843            4,490
nets across rows B and C (place)    308              642            370              169              186
setup WNS, global placement (ns)    -1.012           +1.033         +0.504           -1.092           +1.315
setup WNS, clock tree (ns)          +0.087           +0.041         +0.119           -0.293           +0.115
extra rounds, first global route    16               over 46        9                8                9
overflow                            0                not reached    0                0                0
setup before repair (ns)            -4.549 / -105.4  not reached    -1.747 / -34.09  -2.043 / -2.043  -0.498 / -1.776
setup after repair (ns)             -0.816 / -6.753  not reached    -0.936 / -4.116  -0.371 / -0.535  -0.404 / -1.268
hold WNS / TNS at fast (ns)         -0.289 / -7.324  not reached    -0.204 / -5.165  -0.256 / -6.078  -0.164 / -1.771
wire length, first route (m)        4.860            not reached    4.736            4.453            4.571
tiles over 90% / at 100%            1,477 / 137      not reached    857 / 69         711 / 72         760 / 50
channel tiles, mean use             86.5%            not reached    62.5%            77.7%            77.9%
mouth tiles over 90%, south/north   201 / 207        not reached    79 / 82          59 / 159         35 / 53
==================================  ===============  =============  ===============  ===============  ===============

Setup is WNS / TNS at the slow corner. The tile counts come from the
global-route heat map, over the 7.2 um tiles of the core that no macro or
keep-out covers. The mouths are the 150 um beyond each end of the channel.

Variant A cleared the channel, but at density 0.5 band 1 held even less of
its logic. The array and the supervisor spread over both bands, the nets
across rows B and C doubled to 642, and the first global route was still
adding rounds (46, against 16 in the clean run) when it was stopped after
23 minutes. The placer's routing estimate on the real layers reported 17%
of its tiles over capacity throughout and inflated cells by only 0.12%, so
it was dropped.

Variant B kept the array whole in band 1 (17 of its nets cross rows B and
C, against 135), and setup before repair improved from -4.549 to
-1.747 ns. With the channel closed, though, the supervisor went to band 1
under the channel's south mouth, and 68 of its nets crossed the rows. After
repair the worst setup was 0.12 ns worse than the clean run's, on a BIST
path like those of variant D below.

Variant C was stopped in global placement. The placer treated the
inclusive region as a fence for every other cell. The fixed area of its
top-level region rose from 1.61 mm2 (variant B) to 1.95 mm2, so the
classifier and the event logic would have been shut out of band 2::

    [INFO GPL-0017] Fixed instances area:       1952229.082 um^2
    [INFO GPL-0019] Utilization:                    48.818 %

Variant D leaves the channel open. The supervisor fills it, which suits
its data flow, because it works on the centroid banks above and takes its
settings from band 1 below. The array stays whole in band 1, and the nets across
rows B and C fall to 169. Before repair a single endpoint fails, and its
global route reads::

    Metal2          527717        129036           24.45%             0 /  0 /  0
    Metal3          776866        187813           24.18%             0 /  0 /  0
    Metal4          929749         81435            8.76%             0 /  0 /  0
    Metal5         1061360         77389            7.29%             0 /  0 /  0
    Total          3295692        475673           14.43%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4452789 um

Both paths that still fail after repair run from a macro's output register
to the BIST result register::

    Startpoint: u_core.basis_dout[61]$_DFF_P_
    Endpoint: u_core.bist_fail[7]$_DFF_PN0_
                                        -0.371   slack (VIOLATED)

In this one the launch clock arrives at 5.277 ns through the basis macro's
output gate and the capture clock at 3.162 ns through the BIST gate, so
the path carries 2.1 ns of clock skew. That is left to the clock tree.

Variant E eases the mouths (59 and 159 tiles over 90% in D, 35 and 53 in
E), but pushes part of the supervisor and classifier aside. Its wire is
0.12 m longer, and the array fails again after repair (-0.404 ns from
``component_rows[37]`` to ``template_sum[0][18]``).

In the heat maps of D and E the channel is busy (78% of capacity on
average) and the peak lies in band 1 between the channel's south mouth and
the gap of row M, where the host registers, the SPI logic and the core's
own registers sit. No tile overflows in either.

Chosen change
-------------

Variant D: band shares of 0.47, 0.28 and 0.25, with the target density at
0.6 and no blockage in the channel. It gives the best setup, the shortest
wire and the fewest tiles over 90%. Should detailed routing crowd at the
channel's north mouth, the blockages of variant E are the next step.

The project's floorplan check passes on the place stage of variant D
(53.0% starting utilization, the square core, pad sides, keep-out, macro
orientation, routing layers and the eight chains of 910 and 911 flops),
and the flow checks pass on its scan-stitched database.

=====================  ==========================  ===========================
stage                  variant D, 4 threads (s)    clean run, 8 threads (s)
=====================  ==========================  ===========================
floorplan, scan, grid  18                          19
global placement       257                         221
scan stitch, place     61                          43
clock tree             385                         270
shift hold             33                          24
global route           189                         299
=====================  ==========================  ===========================

Not done
--------

No variant was routed in detail or signed off, so every figure is an
estimate from global routing or from placement parasitics. Variant A was
stopped in its first global route and variant C in global placement. The
unit of a renamed cell is inferred from its neighbours and is not checked
against the netlist's hierarchy. The BIST paths above are left to the
clock tree.

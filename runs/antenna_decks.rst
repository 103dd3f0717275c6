Antenna decks on the clean run's GDS
====================================

Both decks read the GDS of the clean ``make signoff`` run of commit bffe0c9
(RTL of 7e53f91), top cell ``dursley_chip``, in KLayout 0.30.8 in deep
mode on one thread. Sign-off's own antenna check passes on that database.

The kit's deck
--------------

The kit's ``antenna.drc``, unchanged, ran all 31 of its rules (``Ant.a`` to
``Ant.i``, the per-layer metal and via rules included) in 26 minutes and
reported no marker.

The stricter probe
------------------

The probe is a copy of the same deck in which a net's diffusion counts for
nothing, so a gate is judged as if its driver's junction did not protect
it. It marked two gates. ``Ant.b`` is the cumulative rule: the ratio of the
metal area joined to a gate, summed from Metal1 up to the layer judged,
against 200. The ratios that the earlier reading quoted (0 and 30.4) were
the Metal3 column of each marker, not the ratio judged.

=================================================  ===========  ===========================  ============  =====
gate                                               net layers   ratio by layer               cumulative    limit
=================================================  ===========  ===========================  ============  =====
input of ``u_core.u_event_mem.g_din_delay[34]``    Metal1,      Metal1 3.87, Metal2 198.55   202.42 from   200
first hold delay cell (``sg13g2_dlygate4sd3_1``)   Metal2                                    Metal2 up
input of the register ``host_write_data[27]``      Metal1 to    Metal1 2.45, Metal2 59.91,   200.15 from   200
(``sg13g2_sdfrbpq_1``)                             Metal4       Metal3 30.41, Metal4 107.38  Metal4 up
=================================================  ===========  ===========================  ============  =====

Each gate is marked twice a layer (two poly fingers) on every layer from
the one where the sum first passes 200. The first net lies on Metal1 and
Metal2 alone, so its driver (a scan flop's ``Q``) is joined to it by the
time Metal2 is etched, and the kit's deck counts that junction. For the
second net the probe cannot tell at which layer the driver is joined. Both
sums lie within 1.2% of the limit.

The third full pass
-------------------

The kit's ``antenna.drc``, unchanged, ran once more on the GDS of the third
full pass (``make signoff`` of bc6e2c7, ``build/flow/dursley_chip.gds``, top
cell ``dursley_chip``), in the same way. It ran all 31 rules in 23 minutes
and reported no marker. Sign-off's own antenna check passed on that
database too.

The stricter probe ran on the same GDS in 21 minutes and marked three
gates, each twice on every layer from Metal3 up (30 markers), all under the
cumulative rule ``Ant.b``:

======================================================  =====================  ============  =====
gate at the marker                                      ratio by layer         cumulative    limit
======================================================  =====================  ============  =====
first hold delay cell of a queue macro data input,      Metal1 3.87, Metal2    201.63 from   200
(447.5, 1013.6) um                                      9.79, Metal3 187.97    Metal3 up
first hold delay cell of a queue macro data input,      Metal1 3.87, Metal2    203.47 from   200
(609.3, 1013.6) um                                      11.63, Metal3 187.97   Metal3 up
a gate at (577.3, 1051.0) um, beside the queue macro    Metal1 1.22, Metal2    207.29 from   200
                                                        28.63, Metal3 177.44   Metal3 up
======================================================  =====================  ============  =====

The two gates of bffe0c9 are no longer marked. All three sums lie within
3.7% of the limit, and the kit's deck, which counts the driver's junction,
marks none of them.

The fourth full pass
--------------------

Both decks ran again, side by side on one thread each, on the GDS of the
fourth full pass (``make signoff`` of 4b92997, ``build/flow/dursley_chip.gds``,
top cell ``dursley_chip``). The kit's unchanged ``antenna.drc`` ran all 31
rules in 24 minutes and reported no marker. The stricter probe ran in 23
minutes and marked the same three gates as on the third pass, with the same
sums (201.63, 203.47 and 207.29 against 200, under ``Ant.b`` from Metal3
up, 30 markers): the ECO's new buffers and resized cells left those nets
as they were. Sign-off's own antenna check passed on this database.

Release 2.0
-----------

On the GDS of release 2.0 (``make signoff`` of 98073ac,
``build/flow/dursley_chip.gds``), run side by side on one thread each, the
kit's unchanged ``antenna.drc`` ran all 31 rules in 20 minutes and reported
no marker. The stricter probe ran in 19 minutes and marked one gate, an
input of the basis macro's input delay register
``u_core.u_basis_mem.g_din_delay[43].g_driven.u_din.in`` (x = 1542.1 um,
y = 1013.6 to 1016.1 um), at a sum of 200.82 against 200 from Metal1 to
Metal3 (Metal3 alone 191.40), 10 markers from Metal3 up. The release 2.0
record gives the rest.

Release 3.0
-----------

On the GDS of release 3.0 (``make signoff`` of 3960bd4, whose flow inputs
are those of 8d0d2d5, ``build/flow/dursley_chip.gds``, top cell
``dursley_chip``), run side by side on one thread each beside that build's
sign-off run, the kit's unchanged ``antenna.drc`` ran all 31 rules in 15
minutes and reported no marker. The stricter probe ran in 14 minutes and
marked two gates, each twice a layer under ``Ant.b`` (20 markers). Both are
the first delay cell (``sg13g2_dlygate4sd3_1``) of a macro input delay
pair of the RTL, found by their place in the finished database:

=======================================================  =====================  ============  =====
gate at the marker                                       ratio by layer         cumulative    limit
=======================================================  =====================  ============  =====
``u_core.u_history_mem_0.g_addr_delay[2].u_addr``,       Metal1 3.87, Metal2    201.90 from   200
(1878.0, 582.7 to 585.1) um                              198.03                 Metal2 up
``u_core.u_centroid_mem_0.g_din_delay[56].g_driven.``    Metal1 3.87, Metal2    201.19 from   200
``u_din``, (1067.7, 1852.8 to 1855.2) um                 2.87, Metal3 1.44,     Metal4 up
                                                         Metal4 193.03
=======================================================  =====================  ============  =====

Both sums lie within 1% of the limit, under the 220 that the kit's
guidance lets stand, and the kit's deck, which counts the driver's
junction, marks neither. Sign-off's own antenna check passed on this
database.

Release 4.0
-----------

On the GDS of release 4.0 (the build of be5b614 that ``make signoff`` of
a0784ce signed off, ``build/flow/dursley_chip.gds``, top cell
``dursley_chip``), run side by side beside that build's sign-off run, the
kit's unchanged ``antenna.drc`` ran all 31 rules in 13 minutes and
reported no marker. The stricter probe ran in 12 minutes and marked nine
gates, each under ``Ant.b`` on the layer where its sum first passes 200
and on every layer above it (80 markers):

=====================  ==================  ==========
gate at the marker     first layer over    cumulative
(x, y) in um
=====================  ==================  ==========
(668, 2050)            Metal4              200.59
(669, 1846)            Metal4              200.59
(760, 607)             Metal3              200.23
(1147, 1846)           Metal4              201.82
(1147, 2058)           Metal4              201.82
(1192, 1234)           Metal4              202.37
(1526, 1850)           Metal3              203.77
(1677, 962)            Metal4              200.43
(2255, 576)            Metal2              201.54
=====================  ==================  ==========

Every sum lies within 2% of the limit of 200, under the 220 that the
kit's guidance lets stand, and the kit's deck, which counts the driver's
junction, marks none of them. Sign-off's own antenna check passed on this
database. The gates were not traced to their instances.

Not run
-------

The flow's antenna repair works to OpenROAD's own antenna model with a
ratio margin of 10%, and these nets show that this margin and the probe's
reading differ by a few percent. The gate beside the queue macro was not
traced to its instance.
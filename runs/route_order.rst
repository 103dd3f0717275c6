Wire estimate and the order of repair
=====================================

The clean run of commit bffe0c9 lost setup at every step after the clock
tree: +0.087 ns after the tree, -0.816 ns at global route, -2.813 ns after
detailed route and -3.717 ns after the repair stage. The repair stage
repaired on the first route's wires and then routed the whole design again.
This run takes that run's ``shift_hold.odb`` through global route, one
detailed route and one ECO stage on the routed database, with the layer RC
of the global-route estimate fitted to the extracted wires. Every stage ran
on 4 threads.

Wire estimate against the extracted wires
-----------------------------------------

``make wire-correlation`` (``scripts/wire_correlation.tcl`` and ``.py``)
estimates the global route's wires (``estimate_parasitics -global_routing``)
and compares them with the detailed route's SPEF at each corner, on the 300
nets of the worst setup paths and the 300 nets with the most wire. The ratio
is the extracted total capacitance, coupling included, over the estimated
wire capacitance, so a ratio above 1 means the estimate was optimistic.

On the clean run's own databases, with the platform's layer RC and
sign-off's RC factors (1.12 at slow, 0.88 at fast) put on the estimate::

    corner nets        count scale    p10    p25 median    p75    p90    sum over 1
    slow   slack         300  1.12  0.328  0.468  0.698  0.871  1.095  1.121  14.3%
    slow   capacitance   300  1.12  0.861  1.012  1.160  1.321  1.497  1.156  76.7%

The flow itself put no factor on the estimate, which made the slow corner's
median 1.299 on the nets with the most wire. The long nets were the
optimistic ones. The worst of them (``net12553``, 0.215 pF estimated,
0.421 pF extracted) was routed along its guides on Metal4 and Metal5,
1,682 um in all, so the error lies in the layer RC and not in the route. A
least-squares fit of the extracted totals of every net over 20 um (15,929
nets) to its routed length per layer gives:

=========  ======================  ======================  ===================
layer      platform C (fF/um)      extracted C (fF/um)     extracted R (ohm/um)
=========  ======================  ======================  ===================
Metal2     0.169                   0.149                   0.44
Metal3     0.183                   0.175                   0.44
Metal4     0.166                   0.183                   0.44
Metal5     0.086                   0.189                   0.44
=========  ======================  ======================  ===================

The platform's resistance is 0.63 to 2.5 ohm/um. The fitted figures now
stand in ``flow/settings.tcl``, and the routing stages set them for each
corner, the capacitance at sign-off's factor (``set_routing_rc``). On the same clean
databases the estimate then reads::

    corner nets        count scale    p10    p25 median    p75    p90    sum over 1
    slow   slack         300  1.00  0.371  0.504  0.720  0.928  1.093  0.987  16.0%
    slow   capacitance   300  1.00  0.820  0.900  0.986  1.062  1.127  0.973  44.7%

The fast corner reads the same, since both sides carry the same factor. The
short nets of the worst paths stay pessimistic, by the width of a routing
cell. On this run's own global and detailed routes, with the fitted RC::

    corner nets        count scale    p10    p25 median    p75    p90    sum over 1
    slow   slack         300  1.00  0.454  0.644  0.840  0.990  1.131  0.990  24.0%
    slow   capacitance   300  1.00  0.836  0.908  0.993  1.057  1.140  0.982  48.0%

and the worst setup slack moved from -4.428 ns on the estimate to -4.831 ns
on the extracted wires, where the clean run moved from -0.816 to -2.813 ns.
The layer adjustments of the global route were left as they were, because
the detailed router followed the guides of the long nets. The run above
scaled the resistance by the corner factor as well. Sign-off's SPEF carries
the factor on the capacitance alone (``*C_UNIT 1.12 PF`` and ``*R_UNIT 1 OHM``
at slow), so the flow now scales only the capacitance, in the estimate and
in the extraction alike. The figures in this record predate that change.

The script was run on damaged inputs and exits with 1 on each: an empty
SPEF, a SPEF cut off at 30 MB (205 nets without a ``*D_NET``), a SPEF without
``*C_UNIT``, a report without its capacitance section, a report cut short and
a missing file.

Order of repair
---------------

The global-route stage repairs everything that a later stage would:

1. hold in the shift mode at both corners, in a session of its own (the
   timer holds one mode a session), on the routed estimate;
2. a buffer beside the registers on the tree's upper nets, on the placement
   estimate and before routing, so that the clock nets are routed once;
3. slew, capacitance and fanout, then setup with a margin of 0.1 ns, then
   hold at both corners in the functional mode, on a copy of the routed
   estimate read back as SPEF, with a placement estimate for each net that a
   repair changes.

The shift mode found 214 endpoints short of hold on the routed estimate
(-0.527 ns at slow, -0.168 ns at fast) that the placement estimate had met,
and 187 hold buffers took them to +0.057 and +0.050 ns. On the live
estimate, ``repair_design`` legalized and routed again after every buffer
and covered 1,000 of 52,940 nets in five minutes, which is why the
functional repairs work on the copy. ``insert_buffer`` on the live estimate
stopped on SIGFPE in the placer (``dpl::Opendp::pointOffMacro``) when no
legalization had run before it, and with one run first it spent four minutes
on the first buffer, so the 18 clock buffers (for 90 clock pins) now go in
before routing.

The first attempt kept rebuffering in the setup repair. It read -0.876 ns
on its estimate and -4.640 ns once routed again, because it had strung 41
``sg13g2_buf_1`` on the worst path (6.3 ns). Without rebuffering the stage
reads -1.763 ns on its estimate and -4.428 ns once routed again. The worst
nets that remain, such as ``_60324_`` (an ``sg13g2_xor2_1`` driving 0.33 pF,
4.1 ns of slew), were among the slew misses before the repair, and
``repair_design`` reported them repaired while the timer still saw them. It
buffers along the Steiner tree of the placement, and these nets route
around the macro rows. ``_59942_`` drives ``accumulator[3][16]`` from
(1808, 1313) to (1779, 1790) um, 505 um apart, across the eastern macro rows,
and its route on the clean run was 1,442 um long (net ``_00583_``). The
register sits north of the rows and its driver south of them.

The ECO stage (``flow/eco.tcl``, loading ``detailed_route``, read by
``finish``) grew from the former trial ``route_eco``, which is gone, as is
the stage that routed the whole design again. It reads the SPEF that the
detailed-route stage wrote, repairs slew, capacitance, setup
(sizing and pin swaps only) and hold, locks every unchanged cell around the
legalization, removes the wires of the nets that changed and routes only
those. In incremental mode the global router counts the routed wires as
obstructions: on the detailed-route database the free Metal2 capacity came
to 710,066 with no adjustment and 369,924 with the usual 0.45, against
526,444 at global route. The usual adjustments took those tracks twice, so
the rerouted nets met full regions and detoured. The ECO now keeps 0.1 of
each layer.

The ECO stage on this run's detailed route read::

    eco_initial  slow  setup worst   -4.831 ns  total   -105.488 ns
    repair_design: 21 buffers in 141 nets
    repair_timing -setup: 123 endpoints, 109 cells sized up, 126 pin swaps, -3.139 ns on its estimate
    repair_timing -hold: 183 endpoints, 42 hold buffers
    eco: 279 new or resized cells, 745 nets routed again (9 clock nets), 2 rounds of antenna repair
    detailed route: 5,120 -> 614 -> 464 -> 0, antennas 54 nets, 1,626 -> 163 -> 116 -> 0,
                    antennas 3 nets, 70 -> 4 -> 1 -> 0, antennas 0
    eco.slow   slow  setup worst   -4.468 ns  total   -125.715 ns
    eco.slow   slow  hold  worst    0.056 ns  total      0.000 ns
    eco.fast   fast  hold  worst    0.035 ns  total      0.000 ns

The incremental global route routed 492 nets with 160,552 um of wire, with
no overflow. The worst path still runs from a register behind the
fine-grain gate ``_64483_`` (clock at 7.06 ns) through ``_59942_``, which
drives 0.354 pF with 4.4 ns of slew.

Clock nets
----------

Neither router in this OpenROAD orders nets by class (``global_route``
offers ``-critical_nets_percentage`` for timing-critical signal nets, and
``detailed_route`` nothing). The clock nets are routed with the rest at
global and detailed route, and the clock buffers that the ECO stage used to
add are now placed before global routing, so the ECO reroutes a clock net
only where a repair moves a cell on it (9 nets in this run).

Figures
-------

Setup is at the slow corner. Hold at global route comes from the two-corner
session with the event clocks left out, as the stages repair it. Hold after
routing comes from sessions with one corner loaded, reading the stage's own
SPEF, except the clean run's repair stage, whose figures are those of its
sign-off run (one corner a session as well). Electrical counts are the pins
in the stage's report over slew, capacitance and fanout, the 12 output pads
included. Totals are in parentheses.

==========================  ==========================  ==========================
figure                      clean run (bffe0c9)         this run
==========================  ==========================  ==========================
global route, first         -4.549 / -105.4 ns          -6.826 / -299.4 ns
estimate, setup WNS / TNS   (platform RC)               (fitted RC)
global route, repaired      not reported                -1.763 / -8.8 ns,
on its estimate                                         hold +0.050 ns
global route, final         -0.816 / -6.75 ns           -4.428 / -83.7 ns
estimate, setup
global route, hold          -0.289 ns fast,             -0.165 ns fast,
                            -0.208 ns slow              -0.544 ns slow
global route, overflow      0 (15.94% usage)            0 (16.01% usage)
global route, electrical    68 / 19 / 24                205 / 68 / 13
detailed route, setup       -2.813 / -173.6 ns          -4.831 / -105.5 ns
detailed route, hold        not judged one corner       -0.230 ns fast (-2.02),
                            a session                   -0.626 ns slow (-5.74)
detailed route, markers     19,597 to 0, 6 passes       19,764 to 0, 5 passes
detailed route, antennas    not recorded                36 nets
detailed route, electrical  not reported                196 / 78 / 13
ECO, setup                  -3.717 / -109.1 ns          -4.468 / -125.7 ns
ECO, hold                   -0.066 ns fast,             +0.035 ns fast,
                            -0.264 ns slow              +0.056 ns slow
ECO, electrical             234 / 121 / 21              195 / 72 / 6
ECO, markers and antennas   0 and 0                     0 and 0
==========================  ==========================  ==========================

Runtime
-------

==============  ==========================  ==========================
stage           clean run, 8 threads        this run, 4 threads
==============  ==========================  ==========================
global route    299 s                       200 s shift session and
                                            477 s functional session
detailed route  1,281 s                     2,505 s, of which 38 min
                                            routing
ECO             2,359 s                     1,807 s
==============  ==========================  ==========================

The functional session of the global-route stage ran from a copy of
``flow/global_route.tcl`` without the command that starts the shift session,
because an earlier attempt had already made the shift session's database
with the same script.

Not done
--------

Setup is worse than on the clean run at every routed stage (-4.468 ns
against -3.717 ns after the ECO), although hold now meets at both corners
and fewer pins break the electrical limits. The loss comes from the repair
at global route: -1.763 ns on its estimate, -4.428 ns once routed again,
with the long nets above left unbuffered. A second round of repair on the
re-routed estimate, or buffering that follows the route, was not tried.

Not run: sign-off on this database, the finishing stage, ``make
wire-correlation`` through make (its two scripts were run by hand with the
same arguments), and shift-mode timing after the functional repairs of the
global-route stage and after the ECO. Electrical counts after detailed
route have no clean figure to compare with. The ECO did not meet DRT-1231,
so the trap for it is not handled in the script.

Trial placement
===============

The first placement of the full chip at W = 1 (commit 8b4345c), on 8
threads: synthesis 54 s, floorplan 13 s, grid 2 s, global placement 385 s,
repair and detailed placement 31 s.

.. image:: place_trial.png
   :width: 480

The core is 1,896.48 x 1,897.56 um at 53.0% utilization (0.684 mm2 of
cells after the mapper's buffers are removed, and 1.2215 mm2 of macros),
and the die is 2,638 um square. The macros stand in their planned rows,
R0 or mirrored only, with every pin edge facing its logic, and the
northeast 300 x 300 um holds no rows, cells or metal below TopMetal2.

==========================  =================  ==============  ==============
point                       setup WNS / TNS    hold WNS fast   hold WNS slow
==========================  =================  ==============  ==============
global placement            -1.368 / -1.368    -0.081          -0.102
repair, detailed placement  +1.247 / 0         -0.076          -0.092
==========================  =================  ==============  ==============

The worst setup path runs from the projection array's product register
through the carry-save sum into ``accumulator[2]`` (6.95 ns of arrival),
where the first product register drives a fanout of six that the
placer buffered twice. The remaining hold misses are at macro pins
without delay cells, such as A_WEN, for the repair after the clock tree.

What this run does not show: scan flops were not yet in, so the 0.18 ns
that a scan flop adds to each path is missing; clocks are ideal; and the
design was not routed. The cells crowd the centre channel between the
macro columns, which global routing must judge.

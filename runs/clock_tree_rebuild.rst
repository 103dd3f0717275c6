Clock tree rebuilt as a trunk with matched branches
====================================================

The clock tree stage was run again on the placed database of the clean run
of bffe0c9 (its ``place.odb`` and views, copied), with a new
``flow/cts.tcl``, on 4 threads. Each variant was judged at the tree stage
with ``scripts/clock_skew.tcl`` at the slow and the fast corner and with the
stage's own slack. The kept variant was then taken through
``flow/shift_hold.tcl`` and ``flow/global_route.tcl`` as committed at
6e8c91f. The tree stage took 207 to 268 s, the shift-mode hold stage 36 s and
global route 325 s, all on 4 threads (the clean run's tree stage took 270 s
on 8).

Cause
-----

The old stage built a tree for each clock gate alone and padded the five
branches (the ungated tree and the four root gates) to a common mean. The
tree builder takes a gate as a leaf of the tree above it, so a register
behind a fine-grain gate was clocked one gate and one subtree later than a
register beside the gate. On the clean run's tree database the own skew
script read::

    clk_core register        7184    3.133    4.337    5.760    2.626    1.970

Fix
---

The pad now drives a trunk of four ``sg13g2_buf_16`` up the centre
channel to the core centre. There the last trunk buffer drives the four
root gates, each followed by a ``sg13g2_buf_16``, and the ungated root
buffer. The tree builder is given every clock net below these five
buffers by name (``-clk_nets``, 189 nets). The tree's leaves are then
padded to the latest leaf mean: first behind each gate and tree root, top
down, for what all its leaves need, then at the leaves. Macro clock pins
are aimed 0.3 ns ahead. The trunk and the first net of each branch get a
non-default rule at double spacing.

Three faults of the first variants are worth keeping:

- Delay behind a root gate also delayed the fine-grain gates below it,
  which then took their own share as well. The latest register went from
  4.73 to 7.70 ns. Shares are now passed from the top down.
- A new ``sg13g2_buf_4`` behind a gate drove the top of a 384-sink tree,
  and a delay cell's slow edge added about 0.15 ns to the buffer after it.
  One branch of that tree ended 0.45 ns late. New buffers behind a gate are
  ``sg13g2_buf_8``, each first delay cell at a point is counted 0.15 ns
  more, and no share exceeds what the earliest leaf below it needs.
- The tree builder moved clock gates, ``_64483_`` from (1416, 1138) to
  (1667, 1555) um, over a macro. The final legalization moved it another
  190 um after the balance, and its 186 registers came out at 5.6 ns against
  4.5 (1.887 ns of spread at slow). The stage now legalizes right after the
  tree builder.

The balance of the kept variant, from the stage's log::

    balance before: 7174 register pins, 1.884 to 4.461 ns, mean 3.466 ns
    balance round 0: target 4.456 ns, 455 cells at 166 of 4 levels of branches and gates, 0 at leaves; ...
    balance round 1: target 4.456 ns, 243 cells at 165 of 4 levels of branches and gates, 0 at leaves; ...
    balance round 2: target 4.456 ns, 0 cells at 0 of 4 levels of branches and gates, 93 at leaves; 7174 register pins, 4.205 to 4.621 ns, mean 4.431 ns
    balance after legalization: 7174 register pins, 4.207 to 4.764 ns, mean 4.458 ns

A variant without shares at the tree roots, which padded the ungated
registers leaf by leaf, reached 0.591 ns at slow with 980 balance cells
against 791, and its ungated clock cells took 2.46 mW against 2.09 mW, so
it was not kept. At global route it gave -0.989 / -16.90 ns of setup. A fourth round at the leaves raised
the latest leaf by 0.12 ns for 0.02 ns at the earliest.

Results
-------

Skew and insertion are from the own skew script, one corner a session.
The script's ``register`` row also holds the macros' ``A_CLK`` pins, which
are aimed 0.3 ns early, so it starts at a macro pin. Power is ``report_power`` at the typical corner with default
activity and placement parasitics. It treats every gated clock as running,
so it is a relative figure only.

=======================================  ===========================  ===========================
figure                                   clean run (bffe0c9)          this stage
=======================================  ===========================  ===========================
``clk_core`` registers at slow (ns)      3.133 to 5.760, 2.626        4.132 to 4.764, 0.632
(min to max, spread; 98% spread)         (1.970)                      (0.391)
``clk_core`` registers at fast (ns)      1.409 to 2.639, 1.230        1.835 to 2.105, 0.270
                                         (0.924)                      (0.210)
macro clock pins ahead of their output   0.015 to 0.303               0.105 to 0.337
registers at slow (ns)
tree stage, setup WNS / TNS at slow      +0.087 / 0                   -0.204 / -0.204
tree stage, hold WNS at fast / slow      +0.045 / +0.063              +0.020 / +0.078
global route, before repair (ns)         -4.549 / -105.4              -5.775 / -134.6
global route, setup WNS / TNS (ns)       -0.816 / -6.753              -0.603 / -1.598
global route, hold WNS / TNS at fast     -0.289 / -7.324              -0.423 / -7.446
global route, hold WNS / TNS at slow     -0.208 / -2.238              -0.426 / -4.851
global route overflow, wire              0, 4.860 m                   0, 4.829 m
clock buffers from the tree builder      2,559                        2,545
trunk and branch roots                   one ``sg13g2_buf_2``         nine ``sg13g2_buf_16``
balance cells                            99                           811
clock group of ``report_power``          8.25 mW (10.8%)              9.11 mW (11.8%)
clock cells that no gate stops           213 cells, 2.07 mW           194 cells, 2.09 mW
=======================================  ===========================  ===========================

The electrical report of the stage lists the same 27 items as the clean
run's (the board-facing pads and two scan selects), with no clock net over
the fanout limit. In shift mode at slow the script found 70 port
registers within 0.79 ns of the mean (``u_core.u_spi_slave.shift[1]``
earliest, behind the SPI clock mux), against the 1.2 ns that shift mode
allows, and no register later than 0.40 ns after the mean. The worst setup
path at the tree stage is a clock gate's enable (``_64469_``), whose clock
pin is earlier than its registers by the delay behind it.

At global route the worst setup path (``component_rows[188]`` in the
first variant, ``template_shifted[21]`` before repair in the kept one)
is launched and captured within 0.42 ns, and its time goes to cells such
as an ``sg13g2_xnor2_1`` that drives 0.3 pF of estimated wire. Hold
at global route is worse than before. The worst pair at fast, from a BIST
background register behind ``u_bist_gate`` to a centroid address delay
register behind a fine-grain gate of the ungated branch, is clocked 0.74 ns
apart::

    1.678 ^ u_core.u_centroid_mem_2.g_background_delay[0].u_background.in$_DFF_PN0_/CLK
    2.419 ^ u_core.u_centroid_mem_2.g_addr_delay[0].u_addr.in$_DFF_P_/CLK
    -0.423   slack (VIOLATED)

The capture side carries two delay cells, which were sized at the slow
corner with placement parasitics. Delay cells and buffers scale apart
between the corners, and the global route's wires differ from the
placement estimate, so the balance at slow does not hold exactly at fast
on routed wires. The global route stage leaves hold to the repair after
routing.

Not run or not met
------------------

Detailed routing, the repair stage, finishing and sign-off were not run on
this tree, so the skew after routing and the sign-off clock checks are not
known. At the typical corner with placement parasitics, 78 clock pins are
over 150 ps (worst 0.378 ns at ``u_core.rec_channel[6]``), the same count
and worst pin as on the clean run's tree. The routing stages do not yet route
clock nets first or keep them out of the reroute. Idle power was not
simulated.

Runs
====

Every run that decided something, newest last. Times are at the slow corner
(1.08 V, 125 C) for setup and at the fast corner (1.32 V, -40 C) for hold,
with 5% OCV and 260 ps setup uncertainty, from the func constraints. Until
the clock tree is built, clocks are ideal and parasitics come from
placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, W = 2
     - bd0121c
     - synthesis
     -
     -
     -
     -
     -
     - 41,337 logic cells
     - `trial synthesis <trial_synthesis.rst>`_
   * - synthesis at W = 1 and 3
     - bd0121c
     - synthesis
     -
     -
     -
     -
     -
     - 36,579 and 48,039 logic cells
     - `trial synthesis <trial_synthesis.rst>`_
   * - trial placement, W = 1
     - 8b4345c
     - detailed placement
     - +1.247
     - 0.000
     - -0.076
     - not routed
     - not routed
     - core 3.60 mm2, die 6.96 mm2, cells 0.684 mm2
     - `trial placement <trial_placement.rst>`_
   * - placement with scan, W = 1
     - 8b4345c and scan
     - detailed placement
     - +0.133
     - 0.000
     - -0.011
     - not routed
     - not routed
     - cells 0.812 mm2 (+15.4% from scan)
     - `placement with scan <scan_placement.rst>`_
   * - clock tree, W = 1
     - 7810f9f and the tree stage
     - clock tree, repaired
     - +0.134
     - 0.000
     - +0.050
     - not routed
     - not routed
     - 1,273 hold buffers, 1,363 scan-enable buffers
     - `clock tree and routing <clock_tree_and_routing.rst>`_
   * - global route, W = 1
     - same
     - global route, antennas repaired
     - -0.443
     - -3.760
     - -0.108
     - 0
     - not routed
     - 4.73 m of wire
     - `clock tree and routing <clock_tree_and_routing.rst>`_
   * - detailed route, W = 1
     - same
     - detailed route, third pass, not finished
     -
     -
     -
     - 0
     - 5,075 after the third pass
     - 3.79 m of wire, 360,511 vias
     - `clock tree and routing <clock_tree_and_routing.rst>`_
   * - detailed route of the same database, W = 1
     - 20e4b5b
     - detailed route, fifth pass
     - -2.710 (sign-off)
     - -71.77
     - -0.127
     - 0
     - 0 router markers, 49 antenna nets
     - 3.78 m of wire, 361,312 vias
     - `first full pass <first_full_pass.rst>`_
   * - power reduction study, W = 1
     - 727cfce and copies
     - clock tree, power from netlist simulation
     -
     -
     -
     -
     -
     - idle 22.8% to 14.0%, quarter 71.1% to 64.8% (estimates)
     - `power reduction <power_reduction.rst>`_
   * - make signoff from a clean checkout, W = 1
     - 6af292a, 7027c60, 4856d0b
     - finished, GDS with seal ring and fill, full sign-off run
     - -3.717 (sign-off)
     - -109.1
     - -0.066 (-0.264 at slow)
     - 0
     - 0 router markers, 0 antenna nets; LVS pass; DRC running
     - 41,271 cells synthesized, 3.91 m of wire, 368,984 vias
     - `first full pass <first_full_pass.rst>`_
   * - make signoff from a clean checkout, W = 1
     - bffe0c9 (cloned at edde2ea)
     - finished, GDS with seal ring and fill, full sign-off run, own checks
     - -3.717 (sign-off)
     - -109.1
     - -0.066 (-0.264 at slow)
     - 0
     - 0 router markers, 0 antenna nets; LVS pass; DRC: no marker in 863 rules
     - 41,271 cells synthesized, 3.90 m of wire, 368,984 vias
     - `first full pass <first_full_pass.rst>`_
   * - repair on the final route, incremental route (trial)
     - bffe0c9 with ``flow/route_eco.tcl``
     - detailed route of the same run, repaired and rerouted in part
     - -4.093
     - -199.0
     - -1.296 (-2.028 at slow)
     - not run
     - 0 router markers
     - 540 new or resized cells, 1,205 nets routed again
     - `first full pass <first_full_pass.rst>`_
   * - wire limit at placement, gates at their sinks (trial)
     - bffe0c9 with two flow edits
     - detailed route
     - -3.986
     - -182.0
     - -6.232 (two-corner event-clock artefact, as before repair)
     - 0
     - 0 router markers
     - 1,317 more buffers at placement, +1.2% cell area
     - `first full pass <first_full_pass.rst>`_
   * - repair on the final route, on the repair stage's database (trial)
     - 50addb7
     - repair stage's database, repaired and rerouted in part
     - -2.644
     - -114.7
     - -0.111 (-0.254 at slow)
     - not run
     - 0 router markers, 0 antenna nets
     - 206 new or resized cells, 523 nets routed again
     - `first full pass <first_full_pass.rst>`_
   * - band shares 0.47/0.28/0.25 (variant D), old tree
     - 6e8c91f with the band change
     - global route, 4 threads
     - -0.371
     - -0.535
     - -0.256 (-0.338 at slow)
     - 0
     - not routed
     - 4.453 m of wire; 169 nets across rows B and C (308 before)
     - `placement density <placement_density.rst>`_
   * - channel blockage, density 0.5 (variant A), and bands with mouth blockages (B, E)
     - 6e8c91f with placement edits
     - global route (A stopped in its first route)
     - -0.936 (B), -0.404 (E)
     - -4.116 (B), -1.268 (E)
     - -0.204 (B), -0.164 (E)
     - 0 (B, E)
     - not routed
     - A split the array over both bands; B 370 and E 186 nets across rows B and C
     - `placement density <placement_density.rst>`_
   * - clock tree rebuilt: trunk, matched branches, leaves padded to a common arrival
     - 6e8c91f with the new tree
     - global route, 4 threads
     - -0.603
     - -1.598
     - -0.423 (-0.426 at slow)
     - 0
     - not routed
     - register spread 0.632 ns at slow, 0.270 at fast at the tree stage (2.626 and 1.230 before); 811 balance cells
     - `clock tree rebuild <clock_tree_rebuild.rst>`_
   * - repairs at global route, detailed route once, ECO on the routed database, fitted layer RC
     - bffe0c9's clock-tree database with the new route order
     - ECO, 4 threads
     - -4.468
     - -125.7
     - +0.035 (+0.056 at slow)
     - 0
     - 0 router markers, 0 antenna nets
     - 195 slew, 72 capacitance pins over at slow; old bands and tree; wire resistance also scaled by the corner factor, since taken out
     - `route order <route_order.rst>`_
   * - new bands and new tree together, old route order
     - 46b948e
     - global route, 4 threads
     - -0.026
     - -0.026
     - -0.241 (-0.390 at slow)
     - 0
     - not routed
     - 4.475 m of wire
     - this table
   * - gates and macro pins clustered by eight within 300 um, short ungated repeaters as sg13g2_buf_2
     - 46b948e with the tree change, c78d3ee placement
     - clock tree, 4 threads
     - +0.089
     - 0
     - +0.045 (+0.061 at slow)
     - not run
     - not routed
     - idle 17.1% of full load (18.3% before), register spread 0.540 ns at slow, 0.219 at fast
     - `idle power <idle_power.rst>`_
   * - make signoff from a clean checkout, new bands, tree and route order
     - 0576ea9
     - finished, full sign-off run (own checks not judged)
     - -1.080 (sign-off)
     - -1.645
     - -0.076 at typical (-0.203 at slow)
     - 0
     - 0 router markers; 3 antenna nets over; netlist readers stopped on a trunk net named like its buffer
     - 3.54 m of wire, 355,432 vias after detailed route
     - `second full pass <second_full_pass.rst>`_
   * - second repair round on the routed estimate (trial)
     - 0576ea9's global route
     - global route again, 4 threads
     - -1.233
     - -5.751
     - +0.040 (+0.058 at slow)
     - 0
     - not routed
     - the repair read -0.326 ns on the estimate, the new route undid it
     - `second full pass <second_full_pass.rst>`_
   * - second round with an 800 um wire limit (trial)
     - 0576ea9's global route
     - global route again, 4 threads
     - -1.480
     - -3.176
     - +0.042
     - 0
     - not routed
     - 404 buffers on 400 nets; the repair read -0.246 ns on the estimate
     - `second full pass <second_full_pass.rst>`_
   * - clock gates in the RTL for 98 of the 131 ungated registers
     - 3e81065
     - clock tree, placement on 2 threads, tree on 4
     - +0.116
     - 0
     - +0.044 (+0.066 at slow)
     - not run
     - not routed
     - idle 12.9% of full load (17.1% before), 30 registers without a gate, register spread 0.640 ns at slow
     - `idle gating <idle_gating.rst>`_
   * - root gates' balance delay ahead of their clock pins (trial)
     - 42c44cc's tree on the placement of b6e4c55
     - global route, 6 threads
     - -0.848
     - -1.864
     - -0.060 (-0.082 at slow)
     - 0
     - not routed
     - tree stage +0.337 ns (+0.089 before); the supervisor gate's enable (-0.655 ns) meets
     - `third full pass <third_full_pass.rst>`_
   * - make signoff from a clean checkout, stopped after detailed route
     - 42c44cc (cloned at b6e4c55)
     - detailed route, 8 threads
     - -0.906
     - -1.129
     - -0.021 (-0.031 at slow)
     - 0
     - 0 router markers
     - 3.51 m of wire; the BIST compare paths are the three worst
     - `third full pass <third_full_pass.rst>`_
   * - make signoff from a clean checkout, stopped at global route
     - cb50e95
     - global route, 8 threads
     - -2.395
     - -5.882
     - +0.043 (+0.036 at slow)
     - 0
     - not routed
     - BIST compare of a history macro, then -0.638 ns into the classifier
     - `third full pass <third_full_pass.rst>`_
   * - ECO rounds without the event register step
     - 271be7e (the build of the third full pass, before f8c0c90)
     - ECO, two rounds, 8 threads
     - +0.075
     - 0
     - -0.091 at fast (-0.379 at slow), removal at three event registers
     - 0
     - 0 router markers
     - 30 cells and 55 nets in the second round; the event misses unchanged
     - `third full pass <third_full_pass.rst>`_
   * - make signoff from a clean checkout, RTL gates, root-gate delay, BIST compare register, two ECO rounds, event delay cells
     - bc6e2c7 (stages run at 238d150, 271be7e and f8c0c90)
     - finished, full sign-off run and own checks
     - +0.075 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0 router markers; DRC and LVS clean
     - 3.52 m of wire, 357,790 vias; idle 13.7%, quarter loads 34.0% and 41.6% of full load
     - `third full pass <third_full_pass.rst>`_
   * - ECO trial A: one round of repair on the extracted wires at a 2.0 ns slew margin, on the third pass's ECO database
     - the build of bc6e2c7, with an uncommitted eco.tcl that led to 4b92997
     - ECO, one round, 8 threads
     - +0.075
     - 0
     - +0.028
     - 0
     - 0 router markers
     - 81 cells, 219 nets routed again; at slow 3 items over the kit's limits, from 49 slew and 25 capacitance pins
     - `electrical repair <electrical_eco.rst>`_
   * - ECO trial B: two rounds at 1.75 ns from the third pass's detailed route, repair_design after, one clock buffer per net
     - the build of bc6e2c7, with an uncommitted eco.tcl that led to 4b92997
     - ECO, two rounds, 8 threads
     - +0.081
     - 0
     - +0.022 at fast, -0.012 at slow
     - 0
     - 0 router markers
     - at typical no slew pin, one capacitance pin on a repair_design buffer, two clock pins over 150 ps
     - `electrical repair <electrical_eco.rst>`_
   * - ECO trial C: two rounds at 1.75 ns, no repair_design, clock buffers per 50 um group
     - the build of bc6e2c7 with eco.tcl of 4b92997
     - ECO, two rounds, 6 threads
     - +0.086
     - 0
     - +0.012 at fast, +0.064 at slow
     - 0
     - 0 router markers
     - no slew or capacitance pin over the kit's limits and no clock pin over 150 ps at typical, at any corner (flow and scratch sessions)
     - `electrical repair <electrical_eco.rst>`_
   * - make signoff from a clean checkout, ECO repair on the extracted wires
     - 4b92997
     - finished, full sign-off run and own checks
     - +0.086 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 router markers; LVS clean; DRC one marker (M4Fil.h, 24.883% against 25%)
     - 3.511 m of wire, 358,659 vias; no slew, capacitance or clock-slew pin over; idle 13.7%, quarter loads 34.0% and 41.6%
     - `fourth full pass <fourth_full_pass.rst>`_
   * - make signoff from a clean checkout with the Metal4 fill, and the release run on its build
     - f1d2cf4
     - finished, full sign-off run, release run and own checks
     - +0.086 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - the fourth pass's database repeated exactly; SIGNOFF OPEN on the routing tool row alone, release run SIGNOFF FAIL on it
     - `release 1.0 <release_1_0.rst>`_
   * - clock tree variants for release 1.1 (buffer spacing, own trees below gates, sizing by load, event tap, trim)
     - f42f6a1 and trials up to d0e7107
     - clock tree, 4 threads
     - +0.576 (kept variant, tree stage)
     - 0
     - +0.067 at fast (estimate)
     - not routed
     - not routed
     - standard cells 14.782 mW at full load against 16.518 (tree stage, estimated wires); registers 3.458 to 4.002 ns at slow against 4.063 to 4.762
     - `clock tree for release 1.1 <clock_tree_power.rst>`_
   * - kept tree variant at global route
     - d0e7107 (without the event pad cells)
     - global route, 8 threads
     - -0.127 (routed again)
     - -0.283
     - +0.086 at fast (estimate)
     - 0
     - not routed
     - 4.435 m of global route; 13 clock pins over 0.2 ns, 4 leaf buffers sized up and 2 added
     - `clock tree for release 1.1 <clock_tree_power.rst>`_
   * - make signoff from a clean checkout, clock tree sized one buffer at a time
     - d0e7107
     - finished, full sign-off run and own checks
     - +0.485 (flow, one corner a session)
     - 0
     - +0.100 at fast (flow)
     - 0
     - 0 router markers
     - SIGNOFF FAIL on capacitance (a sg13g2_buf_2 clock buffer drove 723 fF against 600); register spread 0.897 ns at slow
     - `register spread <register_spread.rst>`_
   * - ECO trial: clock leaves rebalanced on the extracted wires
     - d0e7107's detailed route, trial scripts
     - ECO, two rounds, 4 threads
     -
     -
     -
     - 0
     -
     - register spread 0.962 ns at slow against 0.897 without it; not kept
     - `register spread <register_spread.rst>`_
   * - make signoff from a clean checkout, tree buffers sized together (release 1.1)
     - 7a1ab48
     - finished, full sign-off run, release run and own checks
     - +0.296 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 router markers; 3.488 m of wire, 356,144 vias
     - standard cells 15.105 mW at full load, idle 13.4%, quarter loads 33.7% and 40.9%; register spread 1.013 ns at slow
     - `release 1.1 <release_1_1.rst>`_
   * - ECO trial: sg13g2_buf_8 clock drivers sized up to sg13g2_buf_16
     - 7a1ab48's detailed route, trial scripts
     - ECO, two rounds, 4 threads
     - 
     - 
     - 
     - 0
     - 
     - register spread 0.723 ns at slow against 1.013 on the release build
     - `register spread <register_spread.rst>`_
   * - sign-off record renewed, full sign-off run and release run on the build of 7a1ab48
     - 7577579
     - full sign-off run and release run from clean checkouts
     - +0.296 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 30 passed, routing open on its tool row; release run SIGNOFF FAIL on the routing tool row alone
     - `release 1.1 <release_1_1.rst>`_
   * - trial build of release 1.2's inputs before the antenna fix
     - 807ad95
     - finish, 8 threads
     - +0.305 (flow)
     - 0
     - +0.096 (flow)
     - 0
     - 0 router markers; one antenna net left after five diode rounds (381.92 against 200)
     - standard cells 15.469 mW at full load, idle 14.0%
     - `release 1.2 <release_1_2.rst>`_
   * - power attempt: spare clusters placed after global placement
     - 807ad95, trial scripts
     - finish, 6 threads
     - +0.054 (flow)
     - 0
     - +0.063 (flow)
     - 0
     - 0 router markers
     - standard cells 15.423 mW at full load, idle 13.7%; not kept
     - `release 1.2 <release_1_2.rst>`_
   * - trial build of release 1.2's inputs, sign-off record renewed
     - ac0be87
     - full sign-off run with --record, 8 threads
     - +0.229 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 29 passed, routing open on its tool row; standard cells 15.493 mW, idle 14.1%; cell area 919,017 um2 with 1,859 spare cells
     - `release 1.2 <release_1_2.rst>`_
   * - release 1.3's metal change made on the trial build of ac0be87
     - 17b8119
     - metal ECO and GDS, sign-off frozen, equiv, rtl, antenna, electrical, slack, clocks and parasitics, 4 threads
     - +0.229 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0 router markers
     - 33 spares used, 77 nets routed again; no layer below Metal1 changed; the 8 checks pass, the rest not run
     - `release 1.2 <release_1_2.rst>`_
   * - release 1.2: make signoff from a clean checkout, and the release run on its build
     - fa58485
     - make signoff, 8 threads; release run, 6 threads
     - +0.229 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 30 passed, routing open on its tool row; every own check passes; release run SIGNOFF FAIL on the routing tool row alone; the same figures as the trial build of ac0be87
     - `release 1.2 <release_1_2.rst>`_
   * - trial build of release 1.3's inputs, sign-off record renewed
     - 762c73d
     - release 1.2's base copied from its release build, the metal ECO and GDS, full sign-off run of signoff/dursley_eco.toml with --record, 8 threads
     - +0.229 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 30 passed, routing open on its tool row; 33 spares used, 77 nets routed again; frozen 5 of 5, equiv 6 of 6; standard cells 15.494 mW, idle 14.1%; the own checks pass once the hand-off read-back takes lone tie nets as without wire (8425e55)
     - `release 1.3 <release_1_3.rst>`_
   * - first make signoff of release 1.3 from a clean checkout, and the release run on its build
     - e059cb5
     - make signoff, 8 threads; release run, 6 threads
     - +0.229 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 31 passed, routing open on its tool row; release run SIGNOFF FAIL on that row alone; make signoff left out nine own checks (the list was taken before the Makefile set it), which passed when run by hand on the build
     - `release 1.3 <release_1_3.rst>`_
   * - release 1.3: make signoff from a clean checkout, and the release run on its build
     - 721ba5d
     - make signoff, 8 threads; release run, 6 threads
     - +0.229 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 31 passed, routing open on its tool row; every own check passes (all fifteen in make signoff); release run SIGNOFF FAIL on the routing tool row alone; 33 spares used, 77 nets routed again; frozen 5 of 5, equiv 6 of 6, rtl 6 of 6; no mask below Metal1 changed; every sign-off figure equal to the build of e059cb5
     - `release 1.3 <release_1_3.rst>`_
   * - revision B, tree stage of main before the route-aware tree (baseline), to global route
     - 8c5e196
     - global route, 8 threads
     - -0.197 (estimate)
     - -0.197
     - +0.076 (estimate)
     - 0
     - \-
     - 2,125,086 um2 (59%); clk_core registers 0.805 ns at global route; 779 hold cells at the tree stage
     - `clock-routing trials <clock_routing.rst>`_
   * - revision B, trial 1: tree balanced on its own global route, repairs on the placement estimate
     - 8c5e196 + cts.tcl change
     - global route, 8 threads
     - -0.091 (estimate)
     - -0.116
     - +0.098 (estimate)
     - 0
     - \-
     - clk_core registers 0.507 ns at global route; 1,066 hold cells at the tree stage
     - `clock-routing trials <clock_routing.rst>`_
   * - revision B, trial 2: tree and its repairs on its own global route, full build
     - ee8e06b
     - finish, 8 threads
     - +0.257 (flow, one corner a session)
     - 0
     - +0.046 (flow, func)
     - 0
     - 0 router markers
     - 2,127,186 um2 (59%) at global route; clk_core registers 0.504 ns at global route, 0.817 ns finished; 728 hold cells at the tree stage; standard cells 15.344 mW, idle 13.5%; sign-off not run
     - `clock-routing trials <clock_routing.rst>`_
   * - revision B, build of main with trial 2's flow, signed off
     - 022927b
     - finish, 8 threads
     - +0.257 (flow, one corner a session)
     - 0
     - +0.046 (flow, func and shift)
     - 0
     - 0 router markers
     - clk_core registers 0.817 ns finished, as trial 2; sign-off FAIL on clocks (shift port skew 1.316 ns), goals (die 2,642 um) and record
     - `clock-routing trials <clock_routing.rst>`_
   * - revision B, release 2.0 clock plan, first full build
     - 636d26e
     - finish, 8 threads
     - +0.259 (sign-off)
     - 0
     - +0.110 (sign-off, fast, both modes)
     - 0
     - 0 router markers
     - die 2,638 um; clk_core registers 0.675 ns finished; 341 hold cells at the tree stage; standard cells 15.483 mW, idle 12.5%; sign-off FAIL on record alone, 29 passed
     - `clock-routing trials <clock_routing.rst>`_
   * - revision B, release 2.0 clock plan, taps on strong nets, ECO window 0.45 ns
     - b8bdec4
     - finish, 8 threads
     - +0.363 (flow, one corner a session)
     - 0
     - +0.113 (flow, fast, both modes)
     - 0
     - 0 router markers
     - clk_core registers 0.455 ns at global route, 0.571 ns finished; 311 hold cells at the tree stage; standard cells 15.218 mW, idle 12.7%, quarters 33.0% and 40.5%
     - `clock-routing trials <clock_routing.rst>`_
   * - sign-off record renewed on the trial build of b8bdec4's inputs (release 2.0)
     - 98073ac
     - full sign-off run with ``--record``, 8 threads
     - +0.363 (sign-off)
     - 0
     - +0.113 (sign-off, fast, both modes)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 29 passed, routing open on its tool row; 3.510 m of wire, 361,051 vias
     - `release 2.0 <release_2_0.rst>`_
   * - release 2.0: make signoff from a clean checkout, and the release run on its build
     - 98073ac
     - make signoff, 8 threads; release run, 6 threads
     - +0.363 (sign-off)
     - 0
     - +0.113 (sign-off, fast, both modes)
     - 0
     - 0 router markers; DRC (863 rules) and LVS clean
     - SIGNOFF OPEN, 30 passed, routing open on its tool row, record 23 of 23; release run SIGNOFF FAIL on that row alone; every own check passes; clk_core registers 0.571 ns finished; 311 hold cells at the tree stage; standard cells 15.218 mW, idle 12.7%, quarters 33.0% and 40.5%; every stage database equal to the trial build's
     - `release 2.0 <release_2_0.rst>`_
   * - first build of the mended sources (age held, merged slot), stopped in detailed routing once stop_gaps showed a restart at a frame escaping the gap
     - 8a01db0
     - detailed route, 8 threads
     - +0.002 (global route)
     -
     -
     - 0
     -
     - not judged; the crossings probe on its placed database failed with the SPI waiver listing four registers that rst_n reaches only through the latch, and passed with five
     - `release 3.0 <release_3_0.rst>`_
   * - release 3.0: make signoff of 8d0d2d5 from a clean checkout
     - 8d0d2d5
     - make signoff, 8 threads
     - +0.243 (sign-off)
     - 0
     - +0.104 (sign-off, fast, shift mode)
     - 0
     - 0 router markers; DRC not ended
     - sign-off run not ended at landing, and lost when its machine stopped: every check passed but routing (tool row) and drc, faults, goals, levels, record still running; record renewed on this build and 22 of 22 on it; clk_core registers 0.525 ns; standard cells 15.221 mW, idle 13.1%
     - `release 3.0 <release_3_0.rst>`_
   * - release 3.0, sign-off build: make signoff of 3960bd4 from a clean checkout (design and flow inputs of 8d0d2d5)
     - 3960bd4
     - make signoff, 8 threads; signoff run --release on the same build
     - +0.243 (sign-off)
     - 0
     - +0.104 (sign-off, fast, shift mode)
     - 0
     - 0 router markers; sign-off drc 3 of 3, no marker in 863 rules and density; kit antenna deck no marker
     - SIGNOFF OPEN, 30 passed, routing open on its tool row; release run SIGNOFF FAIL on that row; record 23 of 23; every own check passed; flow figures and layout picture as on the build of 8d0d2d5
     - `release 3.0 <release_3_0.rst>`_
   * - release 4.0: make finish handoff of be5b614 from a clean checkout, then make signoff of a0784ce in the same checkout and build folder
     - be5b614, a0784ce
     - make signoff, 8 threads (every stage up to date); signoff run --release on the same build
     - +0.268 (sign-off); -0.565 at global route, -0.519 after detailed route
     - 0
     - +0.110 (sign-off, fast, shift mode)
     - 0
     - 0 router markers; sign-off drc 3 of 3, no marker in 863 rules and density; kit antenna deck no marker
     - 913,227 um2 of cells; SIGNOFF OPEN, 30 passed, routing open on its tool row; release run SIGNOFF FAIL on that row; record renewed on this build and 23 of 23; every own check passed; clk_core registers 0.483 ns; standard cells 15.512 mW, idle 12.0%
     - `release 4.0 <release_4_0.rst>`_

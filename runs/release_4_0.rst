Release 4.0
===========

.. image:: release_4_0.png
   :width: 400
   :alt: finished layout of release 4.0

Release 4.0 is revision D, a new mask set built from its sources. It mends
one defect of release 3.0 in the band-pass filter, and ``BUILD`` reads
[7:4] ``LAYER_REVISION`` 3 and [11:8] ``METAL_REVISION`` 0 (0x00000031).
Its RTL is frozen at be5b614. The picture is the sign-off build's finished
database, drawn by the scripts of ``make flow-image IMAGE_STAGE=finish``.

Defect mended
-------------

A slot reads its channel's filter word when it starts, and writes the new
word at stage 12 of the second slot after it, once its judgement is known
(the two-entry delayed write of ``rtl/biquad.sv``). After a frame error
that comes right after a sweep start, the port flushes with one bubble and
lets the next frame start its sweep in the slot of the last bubble owed.
That slot's read of channel 0 came before the delayed write of the short
sweep's channel 0 reached the macro, so the slot read the word from
before the short sweep. Its own write then replaced the word,
and channel 0 went on as if the short sweep's sample had never been taken.
With the digitizer 15% fast, a short sweep of two samples followed at once
by a frame error met the same race on channels 0 and 1, and at the rated
rate, and with the digitizer at up to 20 core cycles a sample, a sweep
start held back by both bubbles still met it when it came fewer than 13
cycles after the second bubble. Release 2.0's two bubbles
and separate start slot had the same race. The window of a record at
p = v+5 starts at sweep v, and the filter takes several sweeps to forget a
wrong word, so admitted records on sites 0 to 3 were sorted from wrong
samples.

Each read now compares its channel with the two write entries. On a match
the slot takes the waiting word in place of the macro's, from its third
cycle, when the macro's output register would load, through its stage 10,
and the detector reads the same word. The word comes from the entry, or
from the write port once the entry has moved there. A count still waiting
at the slot's third cycle belongs to the slot two back, whose judgement
the gap has discarded, so it is taken as not detected and replaced by the
resolved count when the entry moves. Two assertions in the RTL hold what
this rests on: the slot before a read never holds the same enabled
channel, and a count still waiting at the capture stage belongs to a
bubble slot. The mend adds 70 registers (7,363 flops in the chains
against 7,293).

Runs of the defect
------------------

The reference model keeps the specification's rule. Four new runs of
``make bench`` were written from the specification, and sign-off's
``event_pause`` now ends with the same frame error, because sign-off's
mutant draw put mutant 91 (the load condition of ``forward_active``
stuck at 1) in the new logic and none of sign-off's other eleven runs
takes the forwarding path. The model's ``stale_restart`` fault, in which
channel 0 keeps its word from before the short sweep, gives exactly the
events that revision C's RTL sent in the new runs.

=======================================  ==========================================  ===========================
run                                      revision C RTL                              revision D RTL (be5b614)
=======================================  ==========================================  ===========================
``frame_restart``, three frames in a     record (1, v+14) distance 659 against the   pass
row at 86.80 ns                          model's 709
``frame_restart_fast``, a frame, a       record (1, v+14) distance 631 against 723   pass
plain sample and two frames at
75.48 ns
``frame_restart_slow`` and               record (1, v+14) distance 659 against 709   pass, the entry leaving in
``frame_restart_slower``, three frames                                               the slot's third cycle
in a row at 164.92 and 173.60 ns                                                     (164.92 ns) or before it
                                                                                     (173.60 ns)
``event_pause`` (sign-off), three        record (1, v+5) distance 595 against 611    pass; with mutant 91, the
frames in a row at 86.85 ns after its                                                same record at 438
burst
=======================================  ==========================================  ===========================

At 86.85 ns the flush bubbles hold sweep v back, and channel 1 starts
8 cycles after channel 0, during channel 0's stage 10, so mutant 91,
which changes the selection a cycle early, changes that record. At the
82.71 ns of ``overlap`` sweep v started in the last bubble's slot at about
half of the phases tried, and the mutant then changed no event, so the
stimulus went into ``event_pause``.

A probe outside the bench, bound to the filter, checked that the word
each read uses equals the word that the channel's previous slot wrote.
On the mended RTL it found no difference in 20 of the 21 runs. In
``bist`` it found 122, and the nine that it printed were reads of a zero
word after the BIST pass had cleared the macro through its own port,
which the probe does not follow; the rest were not looked at. On revision
C's RTL it found the defect in ``frame_restart`` (1), ``frame_restart_fast``
(2), ``event_pause`` (1) and in the test-mode writes of ``registers`` (8),
where the port takes a frame on every core cycle. In ``frame_runs`` and
``frame_runs_fast`` the forwarding is taken 103 times each, but those runs
carry zero samples, so the stale word never differed there.

Builds
------

The build of the record is ``make finish handoff`` of be5b614 from a clean
checkout into an empty build folder, 8 flow threads, beside the locked
limits. Its stages took 48 minutes (the tree 10, detailed route 11, the
two ECO rounds 11 and 5). ``signoff run signoff/dursley.toml --record
--only bench,size,placement,slack,exceptions,constrained,power,routing,goals``
(8 threads, 2 minutes) on that build renewed ``runs/signoff.csv``,
committed in a0784ce, the release commit. ``make signoff`` of a0784ce
then ran in the same checkout and build folder. Every flow stage was up to
date by the content of its inputs, because the commits after be5b614
change tests, documents, comments and the record file only, so it wrote
the hand-off views again from the same finished database, ran the
sign-off run and every own check, and took 88 minutes. No build of
a0784ce into an empty folder was made.

==============  ======================  ========  ============  ==========
stage           ``clk_core`` spread at  setup     hold at fast  overflow,
                slow (98%)              (func)    func / shift  markers
==============  ======================  ========  ============  ==========
global route    0.439 ns (0.303 ns)     -0.565    +0.099 / \-   0
detailed route  0.567 ns (0.460 ns)     -0.519    +0.047 / \-   0 markers
ECO round one   0.483 ns (0.386 ns)     +0.266    +0.107 /      0 markers
                                                  +0.107
ECO round two   0.483 ns (0.390 ns)     +0.267    +0.111 /      0 markers
                                                  +0.110
==============  ======================  ========  ============  ==========

The global route is on its own estimate with the clock-net factors, the
rest on extracted wires, one corner a session. The worst setup path at
global route and after detailed routing ran from the supervisor's state
and site registers into the enable of a clock gate through a chain of
small NAND and AND-OR cells with slews over 1 ns, and the first ECO
round's repair cleared it. The finished worst path runs from
``u_core.u_projection.slot[2]`` into another clock-gate enable. The
global-route setup was 0.57 ns worse than release 3.0's (+0.002 ns) on
paths that the mend does not touch, and it was not traced further.

Verdicts
--------

The sign-off run of ``make signoff`` of a0784ce (``signoff run
signoff/dursley.toml``, 8 threads) read::

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

It compared the locked limits (``lock`` 2 of 2) and the renewed record
(``record`` 23 of 23). ``drc`` passed 3 of 3 items: no shape of the
database missing from the GDS, no cell that differs, and no marker in the
kit's 863 KLayout rules and density, its extra rules included; the 1,112
markers where a bond pad meets its I/O cell, inside the kit's cells, are
not counted. ``faults`` caught 13 of 13 and ``goals`` passed 2 of 2.
``mutants`` caught 30 of 30 and 19 of 20. The survivor is the BIST start
flag argued equivalent in ``signoff/dursley.toml``, now numbered 109, and
mutant 91 of the new logic was caught by ``event_pause``. ``make
signoff`` then ran every own check and ended with ``make signoff-base:
every step passed``.

The release run (``signoff run signoff/dursley.toml --release``, 6
threads, 31 minutes, on the same build, beside the own checks of ``make
signoff``) read::

    SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

Its ``drc`` left out the kit's extra rules, since this is a release of
over 10,000 cells, and passed. Under the release bars the ``tool:`` row
of ``routing`` fails, as on every release so far, and the chip is not
signed off. That row was tried again on this build in both runs, and
``top_layer`` still reads the 32 bond-pad ports on TopMetal2 as signal
routing under ``signoff`` 1.6d (``32 nets above Metal5: adc_clk on
TopMetal2 at 105.000 1152.000 um`` and the rest).

=====================================  =================================================================
item                                   release 4.0
=====================================  =================================================================
setup at slow, func                    +0.268 ns, ``u_core.u_projection.slot[2]`` into a clock-gate
                                       enable
setup at slow, shift                   +4.772 ns
hold at fast, func / shift             +0.111 ns (``u_core.refractory[0]`` into the scan input of a
                                       BIST compare register) / +0.110 ns
                                       (``u_core.u_spi_slave.data_hold[4]`` into the scan input of
                                       ``u_core.host_read_data[5]``)
hold at slow                           +0.236 ns (shift), +0.274 ns (func)
synthesized cells                      42,079 by sign-off's count, 35,652 without buffers and ties
routing                                0 of 53,012 signal nets open, 0 shorts, 0 violations, 3.554 m
                                       of wire
power (sign-off's own simulation)      22.42 mW on the ``workload`` run at typical
static IR drop at full load            0.170% on VDD, 0.129% on VSS
crossings                              8 of 8 items, 268 crossings
bench, coverage, mutants               17 of 17 items; lines 98.43%, branches 96.75%; 30 of 30 and
                                       19 of 20 mutants (the survivor 109, argued equivalent)
equivalence, RTL comparison            ``equiv`` 6 of 6, ``rtl`` 6 of 6, gate-level runs 24 of 24
LVS                                    26 of 26 items
DRC                                    3 of 3 items, no marker in 863 rules and density
=====================================  =================================================================

Against release 3.0
-------------------

=====================================  ======================  ======================
figure                                 release 3.0 (6c0c9fb)   release 4.0
=====================================  ======================  ======================
layout                                 new (revision C)        new (revision D)
setup at slow, func / shift            +0.243 / +6.475 ns      +0.268 / +4.772 ns
hold at fast, func / shift             +0.114 / +0.104 ns      +0.111 / +0.110 ns
hold at slow                           +0.221 ns               +0.236 ns
hold, ``clk_core`` into ``evt_clk``    +0.147 ns               +0.152 ns
``clk_core`` register spread at slow   0.525 ns (0.400 ns      0.483 ns (0.390 ns
                                       over 98%)               over 98%)
flops in the scan chains               7,293                   7,363
synthesized cells (sign-off)           41,545                  42,079
wire                                   3.516 m                 3.554 m
standard cells at full load            15.221 mW               15.512 mW
idle, quarters                         13.1%, 33.8%, 41.2%     12.0%, 32.9%, 40.6%
sign-off's own power                   22.13 mW                22.42 mW
static IR drop, VDD / VSS              0.170% / 0.128%         0.170% / 0.129%
registers behind a clock gate          7,202                   7,272
spare pool                             143 clusters, none in   143 clusters, none in
                                       use                     use
=====================================  ======================  ======================

The mend adds 70 flops and 534 synthesized cells, and full load rises by
0.291 mW. Idle falls by 1.1 points, because the full-load figure it is
divided by rose while the idle draw fell from 1.993 to 1.866 mW. The
clock spread came out 0.042 ns lower, inside the plan's 0.5 ns, from a
placement that the mend moved. Every figure passes its limit.

Own checks
----------

``make signoff`` of a0784ce ran its own checks on ``build/flow/finish.odb``
and its netlist after the sign-off run, and each passed:

=====================================  =================================================================
check                                  result
=====================================  =================================================================
scan shift                             8 of 8 chains (921, 921, 921, 920, 920, 920, 920, 920 flops)
four-state                             70,428 core cycles after reset, 6 events as the model, no control
                                       output unknown
netlist BIST                           ``BIST_FAIL`` 000 with ``BIST_DONE``, 80 events after it
power                                  standard cells 15.512 mW at full load, idle 12.0%, quarters
                                       32.9% and 40.6% (``POWER PASS``)
SRAM enables                           no macro enabled without an access
clock gating                           7,272 of 7,363 registers (98.8%)
floorplan                              every item, signals on Metal1 to Metal5 (52,976 nets routed, 0
                                       shapes outside)
clock skew                             ``clk_core`` registers 3.539 to 4.021 ns at slow (0.483 ns,
                                       0.390 ns over 98%), macro clock pins 3.564 to 3.797 ns
spare pool                             143 clusters, none in use
sorter reset at idle, and its fault    passed with 42 events, and the copy with the array gate held
copy                                   open failed as it must (gated clocks rose 2,304 times in 20 us)
hand-off read-back                     ``HANDOFF READBACK PASS`` (1,609 drivers without wire, the free
                                       spare cells' outputs among them)
pad list                               72 pads in the floorplan's order, ``doc/pads.rst`` unchanged
=====================================  =================================================================

On the same build afterwards, ``make handoff-readback-fault`` ended with
``HANDOFF READBACK FAIL`` on the two netlists, the GDS and the three
Liberty views (each differs from the damaged abstract at ``spi_miso``),
``make pad-list-fault`` failed on the swapped south side, and ``make
check-gating-fault`` counted 0 of 7,363 registers behind a gate, each as
it must. Beside the sign-off run, the kit's unchanged antenna deck
reported no marker on the GDS in all 31 rules, and the stricter probe
marked nine gates at 200.23 to 203.77 against 200 (`antenna decks
<antenna_decks.rst>`_).

``make clock-stages`` on the build's databases, after the sign-off run,
printed::

             stage  earliest  latest  spread    98%  clock mW   setup  hold fast  hold slow  hold cells  scan only  functional only  both
               cts     3.479   3.968   0.489  0.408     6.409  -0.762      0.099      0.251         322        134              170    18
      global_route     3.569   3.958   0.389  0.314     6.638  -0.565      0.099      0.268         531        199              307    25
    detailed_route     3.454   4.021   0.567  0.460     6.563  -0.519      0.047      0.189         531        199              307    25
         eco_first     3.539   4.022   0.483  0.386     6.584   0.266      0.107      0.273         712        265              410    37
               eco     3.539   4.021   0.483  0.390     6.587   0.267      0.111      0.274         721        270              414    37
            finish     3.539   4.021   0.483  0.390     6.587   0.267      0.111      0.274         721        270              414    37

(shift-mode columns left out here). As on release 3.0, its global-route
row reads the estimate that the stage wrote ahead of its repairs, so its
spread (0.389 ns) differs from the stage's own line in the table above
(0.439 ns), and the two were not reconciled.

Open and not run
----------------

- ``tb/pending``: the ``tool:`` row of ``routing``, which keeps the
  release run from SIGNOFF PASS. The ``clock-skew`` row of release 3.0 is
  gone, since the spread is now inside the plan.
- The new logic's two branches for an entry that has left the write
  entries before the reading slot's third cycle are reached only by
  ``frame_restart_slow`` and ``frame_restart_slower`` of ``make bench``,
  not by sign-off's twelve runs, and the refractory count of an entry
  still waiting rests on an assertion, not on a proof.
- The metal stage has not run on a database of revision D, which has no
  change in metal yet.
- The nine gates of the stricter antenna probe were not traced to their
  instances.

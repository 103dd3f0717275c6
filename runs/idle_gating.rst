Clock gates for the ungated registers
=====================================

The idle power record left idle at 17.1% of full load at the tree stage,
against the specification's 15%. At idle every root gate is closed, and
131 ``clk_core`` registers without a gate still took 0.666 mW at their
clock pins, below a register tree of 80 buffers. Most of them were macro
enables, read flags, queue and arbiter state, pipeline valids and counter
pulses that load in most cycles, so synthesis found no enable to gate.

Change
------

Commit 3e81065 gives those registers gates in the RTL, one per unit, and one
per macro wrapper for its read flag. Each enable is an OR of the unit's
requests and of the registers behind the gate that can fall back to zero,
so it is high in every cycle in which a register behind it would change.
The receiver, history, queue, arbiter and event FIFO assert that nothing
behind their gate would change while it is closed. The specification's
clock tree section lists the gates and the 30 registers that stay ungated.

=============================  =========  ==========================
unit                           new gates  registers behind them
=============================  =========  ==========================
``adc_rx``                     1          16
``history``                    1          16
``queue``                      1          16
``centroid_arbiter``           1          24
``event_fifo``                 1          6
``csr``                        1          10
macro wrappers                 10         10
=============================  =========  ==========================

That is 98 registers. Synthesis now encodes the queue's head state in three
registers where it took six, which accounts for the other three.

Synthesis of that commit::

    registers                          7283
    clock gates                        197

The tree builder then split the ungated net as follows::

    [INFO CTS-0011]  Clock net "clock_ungated16311" for macros has 143 sinks.
    [INFO CTS-0011]  Clock net "clock_ungated16311_regs" for registers has 30 sinks.

The register tree has 21 buffers in place of 80, and the tree of gates and
macro clock pins has 63 buffers for 143 sinks (43 for 127 before).

Run
---

The flow ran from synthesis of 3e81065 to the tree stage with the settings
of e80130d. Placement took 2 threads while the sign-off groups ran beside
it, and the tree took 4. ``make power NETLIST_STAGE=cts`` then simulated the
tree netlist with seed 1 (every run BENCH PASS) and read power at the
typical corner with placement parasitics, clocks propagated first. The
earlier figures are from the idle power record (its tree on the c78d3ee
placement), so the placements differ.

======================================  ===================  ===================
figure (tree stage)                     before (idle power   3e81065
                                        record)
======================================  ===================  ===================
``clk_core`` registers without a gate   131                  30
fine-grain gates on the ungated branch  114                  130
``workload``, standard cells (mW)       16.701               16.536
``idle`` (mW, share of full load)       2.857 (17.1%)        2.131 (12.9%)
``quarter_contiguous``                  6.001 (35.9%)        5.524 (33.4%)
``quarter_interleaved``                 7.127 (42.7%)        6.782 (41.0%)
``clk_core`` registers at slow (ns)     4.085 to 4.625,      4.121 to 4.761,
(min to max, spread; 98% spread)        0.540 (0.324)        0.640 (0.373)
``clk_core`` registers at fast (ns)     1.834 to 2.053,      1.842 to 2.077,
                                        0.219 (0.171)        0.236 (0.168)
setup WNS at slow (ns)                  +0.089               +0.116
hold WNS at fast / slow (ns)            +0.045 / +0.061      +0.044 / +0.066
balance cells                           713                  887
stage runtime                           243 s on 4 threads   155 s on 4 threads
======================================  ===================  ===================

The worst setup path at the tree stage still ends at the supervisor root
gate (+0.116 ns). Timed to each new gate's enable pin on the tree database
at slow, with placement parasitics, the clock-gating checks have 2.108 ns
(``u_event_mem.u_done_gate``) to 4.964 ns (``u_adc_rx.u_stream_gate``) of
slack, and the six unit gates at least 2.770 ns. On the placed database
``make check-gating`` reads 7195 of 7283 registers behind a clock gate
(98.8%), and ``make sram-enables`` on the tree netlist finds no macro
enabled without an access, in ``workload`` or in BIST.

Sign-off groups on 3e81065 (``--only lock,design,bench,coverage,mutants``,
in a checkout without the locked limits beside it, so the lock check was
N/A)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  bench        17 of 17 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 348 s
            note: survivor 107 (control): rtl/mbist.sv:112: u_core.u_mbist.start_pending stuck at 1 ...
            note: survivor 109 (control): rtl/adc_rx.sv:345: 'next_channel == CHANNELS - 9'd1' stuck at 1, in the logic of u_core.u_adc_rx.history_valid

Survivor 109 sets ``history_valid`` at the first sample of the sixteenth
full sweep instead of its last. The flag reaches only the status register,
and no test reads the status during that sweep. The condition was moved
into the stream block unchanged.

Not run or not met
------------------

Routing, extraction and sign-off were not run on this tree, so the final
netlist's idle share is not known. The register spread at slow grew by
0.1 ns and the skew script's own hold figure at slow is -0.327 ns (-0.227
before). ``released`` and ``late`` in the queue stay ungated, because a
cover of their change would add the release comparison to a gate enable.

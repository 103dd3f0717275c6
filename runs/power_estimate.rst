Power estimate from netlist simulation
======================================

The clock-tree database (``build/flow/cts.odb``, commit 632a028 with the
clock-tree script not yet committed, W = 1) written out as a netlist and run
in the top-level testbench with Verilator. Standard cells take their
function from the kit's Liberty, the clock gate and latches from
``tests/scan/gate_models.sv``, pads from ``tb/cells`` and the macros from
the kit's behavioural models. ``test_mode`` and ``scan_en`` are held low by
the testbench. Activity was written as SAIF over the window that each run
prints (``load_start_ns`` to ``load_end_ns``, ``idle_start_ns`` to
``idle_end_ns``), and OpenROAD read it with the same database at the typical
corner (1.20 V, 25 C) and the func constraints. The database has no routing,
so parasitics are estimated from placement and every figure here is an
estimate.

Results
-------

========================  ========  ========  ==========  =============  =======  =======  ==========  ==========
run                       total     clock     sequential  combinational  macro    pad      cells       of full
========================  ========  ========  ==========  =============  =======  =======  ==========  ==========
``workload``              30.084    11.489    8.962       2.730          2.457    4.446    23.181      100%
``idle``                  8.873     3.856     1.412       0.020          0.008    3.577    5.288       22.8%
``quarter_contiguous``    21.566    8.714     6.188       1.574          0.940    4.150    16.476      71.1%
========================  ========  ========  ==========  =============  =======  =======  ==========  ==========

Figures are in mW. The cells column is the total less macros and pads,
which is what the limits of 15% (idle) and 45% (quarter load) apply to, so
both miss. OpenROAD annotated 165,147 pins from the SAIF and left 32
unannotated in every run (99.98%). The 32 are the bond pads' ``pad`` pins,
which the netlist writer drops.

Of the 5.29 mW that the cells draw at idle, 3.08 mW is in the 143 clock
buffers of the ungated core clock (the ``clock_ungated`` trees), which keep
toggling while every root gate is closed. Every one of the 2,457 clock
buffers in this tree is a ``sg13g2_buf_16``. The event clock pad draws
3.56 mW into its 10 pF load at idle, and counts as pad power. At quarter
load the clock group keeps 76% and the flops 69% of their full-load power.

Netlist runs
------------

================================  ============  ==================================================
run                               wall time     result
================================  ============  ==================================================
build of the netlist testbench    about 5 min   3 threads
``workload``                      2.5 s         BENCH PASS, 256 events
``idle``                          2.1 s         BENCH PASS
``quarter_contiguous``            2.7 s         BENCH PASS, 173 events
``bist``                          3.7 s         BENCH PASS, ``BIST_FAIL`` 000, 80 events after BIST
``workload`` with SAIF            64 s          window of 466.6 us
``quarter_contiguous`` with SAIF  42 s          window of 466.6 us
``idle`` with SAIF                2.5 s         window of 40.0 us
OpenROAD power, each run          about 20 s
================================  ============  ==================================================

The BIST run read ``STATUS`` as ``000000b5`` at 627,758.7 ns, so
``BIST_DONE`` is set and no macro failed, and sorting resumed afterwards.

No macro was enabled at a clock edge without a read or a write over the
whole ``workload`` run (121,981 ``A_CLK`` edges and 531 ``A_BIST_CLK``
edges on each of the ten macros). A copy of the netlist with the basis
macro's ``A_MEN`` tied high still passed the testbench, and the check
failed it with 89,181 such edges on that macro.

Not checked
-----------

- Routed parasitics, so every figure is an estimate until the final
  netlist is extracted.
- Glitch power, which the zero-delay simulation cannot show.
- Runs from other random starts than seed 1.
- The ``quarter_interleaved`` run, which the limit does not name.

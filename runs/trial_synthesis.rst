Trial synthesis
===============

The first synthesis of the full RTL, at the planned two window positions,
gave 41,337 logic cells (buffers and ties aside) against the plan's 32,000.
The array path alone came to about 15,800 cells at W = 2, where the plan
estimated 9,700: the overlap stage holds the whole 64-sample window in
flops so that it writes back without re-reading the history, and the
multipliers are hand-built Booth stages with carry-save outputs, because
the plain operator mapped to a 7 to 8 ns multiply stage. The receiver's
active copy of the enable map (384 flops and its change detector) added
about 2,500 cells that the plan did not count.

The same RTL was synthesized at each setting of ``WINDOW_POSITIONS``
(``make synth WINDOW_POSITIONS=N FLOW_OUT=...``):

===  ===================  =========  =========  ===================
W    logic cells          all cells  registers  cycles per spike
===  ===================  =========  =========  ===================
1    36,410 to 36,579     41,071     7,282      192 budget, 140 run
2    41,337 to 41,383     46,787     7,639      96 budget, 78 run
3    48,039 to 48,056     83,429     10,073     65 budget, 58 run
===  ===================  =========  =========  ===================

The ranges are two runs on RTL that differed only in the queue's gap
counting. W = 1 comes nearest to 32,000 cells, so the core's default is one
window position. The bench's workload then measures 140 core cycles per
sorted spike against the 192-cycle budget. Note that every setting is over
the plan, and the sign-off size bar (1.5 times the planned cells, 48,000)
leaves W = 3 no margin.

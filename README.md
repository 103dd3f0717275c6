# Dursley-SPS

Dursley-SPS is a 384-channel online spike sorter for dense neural probes,
built as one flat chip on IHP SG13G2 at 115.2 MHz. A digitizer streams 10-bit
samples at 30 kS/s per channel. The chip band-pass filters every channel,
detects spikes against a per-channel noise estimate with a spatial peak
rule, projects each spike onto four principal components over 16 samples on
four sites, subtracts the fitted template from the stored history, classifies
the spike against the 12 units of its site and its neighbours while tracking
drift, and sends a 48-bit event per spike on an 8-bit forwarded-clock bus.
The host loads the basis and reads the state over SPI. Ten single-port SRAM
macros hold the filter state, the sample history, the centroids, the basis,
the record queue and the event FIFO, inside a 72-pad ring.

<img src="runs/first_full_pass.png" width="320" alt="finished layout: pad ring, ten macros in four rows, routed logic in the bands and the centre channel, northeast keep-out">

The [specification](doc/specification.rst), the
[interface](doc/interface.rst) (ports, registers, SPI, events), the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst), the [power note](doc/power.rst)
and the [pad list](doc/pads.rst) are in `doc/`.

## Status

The design is **not signed off**. `make signoff` ran end to end from a clean
checkout of commit bffe0c9 (cloned at edde2ea and pulled to bffe0c9, which
changes only the density fill, before the finishing stage; see the
[first full pass](runs/first_full_pass.rst)): synthesis, scan, placement,
clock tree, routing, the repair stage, finishing and hand-off views,
`signoff run` in both modes, and the project's own checks. Its verdict was
SIGNOFF FAIL. Every failed item is in `signoff/pending` but four: three
pending rows (the gate-level runs and two Metal2 density rules) under which
nothing failed any more, which `signoff` asks to remove and which are
removed since, and the `record` check, new in this version of `signoff`,
for want of `runs/signoff.csv`, which a `--record` run has written since
from the same database (see the record). LVS and DRC (863 rules, density
included) are clean. A second full `signoff run` on the same database at
commit 7d166c7, with those rows removed and that file in place, passed 25
checks, left routing, slack, clocks and electrical open as listed, and
failed only `record`, because two figures (`timed_endpoints`,
`spike_cycles_over_plan`) come from groups that the `--record` run had left
out; a further `--record` run of those groups added them, and `record` then
passed 10 of 10 items. The figures
below come from that run unless the table says otherwise; an earlier clean
run (commits 6af292a to 4856d0b) gave the same figures up to the fill. The
RTL is frozen from commit 7e53f91.

| target | specification | measured | status |
|---|---|---|---|
| core clock, setup | 115.2 MHz at slow with 5% OCV, both modes | WNS -3.717 ns, 153 of 16,382 endpoints, TNS -109.1 ns | open |
| hold | every corner, both modes | WNS -0.264 ns at slow, -0.066 ns at fast, 6 to 10 endpoints a corner | open |
| clock tree | fanout 8, clock pins within 150 ps at typical, port registers near the mean | fanout passes; 13 clock pins up to 226.8 ps; one scan-out register 1.312 ns late in shift mode (bar 1.2) | open |
| slew and capacitance | the kit's limits | 222 pins over slew and 109 over capacitance at slow | open |
| size | about 32,000 cells (sign-off bar 48,000) | 36,608 logic cells, 41,271 in all, at W = 1 | pass |
| throughput | at most 192 cycles per spike at W = 1 | 140.03 cycles (bench `workload`) | pass |
| die | 53% starting utilization | 53.0%; die 2,638 x 2,638 um (6,959,044 um2), core 1,896.48 x 1,897.56 um (3,598,690 um2) | pass |
| keep-out, pad sides, macro orientation, routing layers | as planned | pass on the finished database | pass |
| scan | 8 chains balanced within 5%, shifted on the final netlist | chains of 910 and 911 flops, 7,286 of 7,286 flops; shift simulation passes | pass |
| clock skew | measured over registers and macro clock pins | `clk_core` 3.43 ns at slow (3.19 to 6.61 ns insertion), 1.29 ns at fast | measured |
| unknown outputs after reset | none in four-state simulation | none in 7,847 cycles on the final netlist | pass |
| bench, equivalence, RTL comparison | pass | 12 of 12 runs; `equiv` and `rtl` pass in functional mode | pass |
| gate-level runs | every run on both netlists | 24 of 24 on both netlists; the group failed only on the stale pending row of the earlier bench fault, now removed | pass |
| coverage | 90% of lines and branches | 98.5% of lines, 96.7% of branches | pass |
| mutants | 85% of the main draw, 70% of control logic | 29 of 30, 18 of 20 | pass |
| crossings, structure, placement, macros, grid, antennas | sign-off clean | pass | pass |
| routing | no overflow and no router marker, signals on Metal1 to Metal5 | 0 overflow, 0 markers; `top_layer` reads the 32 ports at their TopMetal2 bond pads, so the command cannot judge this chip (a `tool:` row); the floorplan check's routing-layer test stands in: every signal shape on Metal1 to Metal5, and it fails on a copy with a signal wire on TopMetal1 (`make check-floorplan-routed-fault`) | open (tool) |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | 0.24% on VDD, 0.16% on VSS | pass |
| idle power | at most 15% of full load | 18.0% (final netlist, extracted wires, typical); 12.9% at the tree stage after the RTL clock gates, final netlist not yet measured | open |
| quarter-load power | at most 45% of full load | 66.9% (`quarter_contiguous`); 38.3% with every fourth channel | open |
| clock gating | at least 90% of flops | 97.4% (7,097 of 7,286) | pass |
| SRAM enables | only in access cycles | none without an access on any macro (`workload`, final netlist) | pass |
| memory BIST | all ten macros, final netlist | pass, and sorting resumes after it | pass |
| LVS | no error | pass, 26 of 26 items (the kit's macros and pads as black boxes) | pass |
| DRC | no marker, density after fill | no marker in 863 rules of the kit's deck (main, extra and density rules), Metal2 included after the new fill; the 1,112 Pad.fR markers where each bond pad meets its I/O cell are noted and not counted by sign-off; the group failed only on the two Metal2 density rows that `signoff/pending` still held, now removed | pass |

`WINDOW_POSITIONS` is 1: trial synthesis gave 36,579 logic cells at one
window position, 41,337 at two and 48,039 at three, and one comes nearest to
the planned 32,000. Every setting is over the plan.

Every miss stands in `signoff/pending` with its figure. The next work, by
class:

- Timing and electrical: two causes stand behind the worst paths. Clock
  skew: on 139 of the 153 failing endpoints the launch clock arrives after
  the capture clock (median 1.12 ns, at most 2.81 ns), and 111 of them
  would meet setup with the two arriving together (`make setup-skew` on
  the clean run of bffe0c9); the registers behind a fine-grain gate of the
  projection array are clocked up to 2.3 ns after the registers that hang
  on the array clock beside that gate. And the detailed router lengthens
  some nets to 0.3 to 0.4 pF, driven by single-strength cells. The repair
  stage then works on the first route's wires and routes everything
  again, which detours other nets. Tried and not kept (records in the first full pass): a 500 um wire
  limit at placement and gates moved to their sinks (-3.99 ns at detailed
  route against -2.81), `-balance_levels` (the same tree), and a repair on
  the final route with an incremental route (`make route-eco`), which the
  router now takes without DRT-1010: on the first route its rerouted nets
  took detours of up to 4.5 times their span (-4.09 ns); on the repair
  stage's database it took setup from -3.717 to -2.644 ns, with total
  setup and fast hold slightly worse (-114.7 ns, -0.111 ns), and no
  sign-off run has read it yet. Next: balance each gate's
  subtree against the leaves beside it, guides for the incremental route
  that see the routed demand, and a repair that sees wire on the nets it
  makes.
- Clock tree: registers on upper tree nets need their buffers after the
  final route, placed by cluster rather than at the centre of all the
  net's registers.
- Power: idle missed by 3 points on the last final netlist. The RTL now
  gates all but 30 of the `clk_core` registers that ran at idle, which
  gives 12.9% at the tree stage with placement parasitics, and the routed
  figure is still to be measured. Quarter load is held on a run that
  carries 80% of the spikes.
- The routing check counts the bond-pad ports, which the kit draws on
  TopMetal2, so `signoff` cannot judge this chip's signal layers. The row
  stays open as a `tool:` row, and the floorplan check's routing-layer test
  stands in.

Known weaknesses:

- One mutant survives in the main draw (a clock gate's test enable that only
  changes power) and two in control logic (two symmetric entries swapped,
  a BIST start flag whose clock is stopped where it would act).
- The bench is two-state (Verilator), so its check for unknown outputs after
  reset cannot fire. The four-state Icarus run covers reset and the
  initialization pass only, before any event is sent.
- A host write between the two writes of a supervisor pair is made very
  likely by a dense sweep of write times, not forced.
- A memory request refused while `MEM_BUSY` is set cannot be reached over
  SPI, so that rule is untested.
- With every flop starting at all ones, the RTL with assertions fails the
  arbiter assertion at 4 ns in every run but `registers`, because Verilator
  sees no falling edge of `rst_n` at time 0. Sign-off's runs do not compile
  the assertions.
- The burst of the `workload` run fires channels 0 to 119 only, so
  `quarter_contiguous` (channels 0 to 95) carries 80% of its spikes. The
  quarter-load limit is held on that run.
- `make signoff` runs the own checks after `signoff run`; the lock check is
  N/A in a checkout that has no locked copy beside it.
- A stricter copy of the kit's antenna deck, in which no diffusion counts as
  protection, marks two gates on the GDS of the clean run of bffe0c9, at
  cumulative ratios of 202.42 (the first hold delay cell on the event
  macro's `din[34]`, a net on Metal1 and Metal2 only) and 200.15 (the
  register `host_write_data[27]`, Metal1 to Metal4) against 200. The kit's
  unchanged deck passes all 31 of its rules on that GDS, and so does
  sign-off's antenna check (see the [antenna record](runs/antenna_decks.rst)).

## Use

The project needs the installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: bench, coverage and mutants under `signoff`, the four-state run, the flow through scan stitching with its checks, an early sign-off run on the placed database, the floorplan check and the clock-gating check |
| `make signoff` | the flow from synthesis to GDS and the hand-off views, the full `signoff run` in every mode, then the own checks on the finished database: scan shift, four-state, netlist BIST, power, SRAM enables, clock gating, floorplan and clock skew |
| `make bench` | the twelve bench runs on the RTL, with the project's own cell models |
| `make model-cases` | regenerates `tests/cases` from the reference model and fails if they differ |
| `make synth floorplan grid global-place place cts shift-hold global-route detailed-route eco finish` | the flow stages, each saved as `build/flow/STAGE.odb`; `finish` also writes `build/flow/dursley_chip.gds` |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty and SPEF at each corner (one corner a session), the final netlist with and without fill cells, and SDC per mode in `build/flow/handoff` |
| `make handoff-readback`, `make handoff-readback-fault` | reads the hand-off views back: the netlists link against the kit, LEF and GDS agree on the top cell's size and pins, each Liberty view is of its own corner, each mode's SDC reads on the final netlist; and the same on a copy whose abstract lost a pin, which it must fail |
| `make pad-list`, `make pad-list-fault` | writes the [pad list](doc/pads.rst) from the finished database and holds it to the floorplan's pad order; and the same against a swapped order, which it must fail |
| `make power-groups` | the power of each netlist run split by clock branch, tree level and unit (after `make power NETLIST_STAGE=finish` and `make handoff`) |
| `make unit-image` | placement coloured by unit, with the nets across each macro row counted by driving unit |
| `make wire-correlation` | the global route's wire estimate against the detailed route's extracted wires, per corner, on the worst nets |
| `make check-floorplan-routed-fault` | the floorplan check on a routed copy with a signal wire on TopMetal1, which it must fail |
| `make flow-ci-faults check-floorplan-faults` | the flow and floorplan checks on damaged inputs, which they must fail |
| `make scan-shift`, `make scan-shift-fault` | shifts a pattern through the eight chains (`SCAN_STAGE=finish` for the final netlist), and through a copy with one link cut |
| `make four-state`, `make four-state-fault` | four-state Icarus run of reset and initialization (`FOUR_STATE_DESIGN=synth`, `place` or `finish` for netlists) |
| `make power`, `make netlist-bist`, `make sram-enables` | netlist runs of a flow database (`NETLIST_STAGE=finish` for the final one) |
| `make check-gating`, `make check-gating-fault` | share of registers behind clock gates, and the same on a copy with the gates bypassed |
| `make clock-skew CLOCK_STAGE=finish` | skew and insertion delay of every clock over registers and macro clock pins, one corner a session |
| `make setup-skew` | how much of each failing setup path at slow is clock skew, on the finished database and the hand-off's slow SPEF (after `make handoff`) |

`build/` holds every result and can be removed. Each stage reruns when the
content of its inputs changes.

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

<img src="runs/fourth_full_pass.png" width="320" alt="finished layout of the release build of f1d2cf4, the same picture as the fourth full pass: pad ring, ten macros in four rows, routed logic in the bands and the centre channel, northeast keep-out">

The [specification](doc/specification.rst), the
[interface](doc/interface.rst) (ports, registers, SPI, events), the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst), the [power note](doc/power.rst)
and the [pad list](doc/pads.rst) are in `doc/`.

## Status

The design is **not signed off**. One uninterrupted `make signoff` from a
clean checkout of commit f1d2cf4 read SIGNOFF OPEN: 30 checks passed, and
`routing` alone was open, on its `tool:` row. Every own check passed on
that run's database. The release run (`signoff run --release` on the same
build, see [release 1.0](runs/release_1_0.rst)) read SIGNOFF FAIL on that
row alone, because the release bars allow nothing open. Both runs compared
the locked limits. The figures below are from that build.

Its database is that of the fourth full pass, `make signoff` of commit
4b92997 (see the [fourth full pass](runs/fourth_full_pass.rst)), which the
flow repeated exactly; f1d2cf4 changes only the Metal4 fill of the GDS.
That pass read SIGNOFF FAIL: its DRC had one density marker (`M4Fil.h`,
Metal4 with its fill at 24.883% against 25% in the 800 um window over the
centre channel), and the pending rows for slew, capacitance and clock-pin
slew had nothing left under them. Those rows went at bd916ef, and f1d2cf4
gives Metal4 the small fill squares that Metal3 takes.

Closed in this round: slew, capacitance and fanout at every corner in both
modes, and clock-pin slew (worst 131.79 ps at typical against 150), by a
repair on the extracted wires in each ECO round in place of repair_design
on the estimate (4b92997, see the
[electrical repair](runs/electrical_eco.rst)), and the Metal4 density
(f1d2cf4). What stays open is in `signoff/pending`:

- **Routing top layer** (`tool:`): the command counts the 32 signal ports,
  which are bond pads that the kit draws on TopMetal2, so it cannot judge
  this chip's signal routing. Tried again under `signoff` 1.6d on the
  finished databases of 4b92997 and f1d2cf4 with the same result. The floorplan check's
  routing-layer test stands in: every routed signal shape lies on Metal1 to
  Metal5, and the test fails on a copy with a signal wire on TopMetal1
  (`make check-floorplan-routed-fault`).

Under the release bars nothing may be open, so the `tool:` row alone keeps
a release run from SIGNOFF PASS. It waits for a `signoff` that leaves
bond-pad ports out of the routing layer count.

| target | specification | measured (`make signoff` of f1d2cf4, the fourth pass's database) | status |
|---|---|---|---|
| core clock, setup | 115.2 MHz at slow with 5% OCV, both modes | WNS +0.086 ns at slow | pass |
| hold | every corner, both modes | WNS +0.012 ns (fast, a scan path into a history 0 data register) | pass |
| clock tree | fanout 8, clock pins within 150 ps at typical, port registers near the mean | pass; clock pins 131.79 ps at most at typical | pass |
| slew and capacitance | the kit's limits | no pin over at any corner in either mode | pass |
| size | about 32,000 cells (sign-off bar 48,000 synthesized) | 41,260 synthesized cells by sign-off's count (36,644 logic cells without buffers or ties by the flow's), at W = 1 | pass |
| throughput | at most 192 cycles per spike at W = 1 | 140.10 cycles (bench `workload`, over all 384 channels) | pass |
| centroid loop | at most 12 cycles from the first candidate read to the write-back | 11 cycles at most in `workload` (`make bench` only, see below) | pass |
| die | 53% starting utilization inside 6,959,044 um2 | 53.0%; die 2,638 x 2,638 um, core 1,896.96 x 1,897.56 um | pass |
| keep-out, pad sides, macro orientation, routing layers | as planned | pass on the finished database: 53.0% at the floorplan, square core, no row, cell or shape below TopMetal2 in the keep-out, pads on their sides, ten macros as planned, 52,153 routed nets on Metal1 to Metal5 | pass |
| scan | 8 chains balanced within 5%, shifted on the final netlist | 7,293 of 7,293 flops in eight chains of 911 and 912; the shift simulation through all eight chains of the final netlist passes | pass |
| clock skew | measured over registers and macro clock pins | `clk_core` registers 4.150 to 5.099 ns at slow (0.949 ns, 0.648 ns over 98%), 1.636 to 2.122 ns at fast (0.487 ns, 0.248 ns), extracted wires | measured |
| unknown outputs after reset | none in four-state simulation | none in 7,847 cycles on the final netlist | pass |
| bench, equivalence, RTL comparison | pass | 12 of 12 runs (17 items); `equiv` 6 of 6 | pass |
| gate-level runs | every run on both netlists | 24 of 24 runs on both netlists, each from four starting states | pass |
| coverage | 90% of lines and branches | 3 of 3 items | pass |
| mutants | 85% of the main draw, 70% of control logic | 30 of 30 (100%) and 19 of 20 (95%); the survivor 107 is argued equivalent | pass |
| crossings, structure, placement, macros, grid, antennas | sign-off clean | crossings 8 of 8, structure 7 of 7, placement 3 of 3, macros 19 of 19, grid 11 of 11, antenna 1 of 1; the kit's unchanged antenna deck reports no marker in its 31 rules | pass |
| routing | no overflow and no router marker, signals on Metal1 to Metal5 | 0 overflow, 0 markers, 3.511 m of wire; `top_layer` is a `tool:` row (above) | open (tool) |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | 0.182% on VDD and 0.136% on VSS at full load (23.86 mW in sign-off's own simulation), so 0.23% and 0.17% at 1.25 times by scaling | pass |
| idle power | at most 15% of full load | 13.7% (final netlist, extracted wires, typical) | pass |
| quarter-load power | at most 45% of full load, both quarter runs | 34.0% (channels 0 to 95) and 41.6% (every fourth channel) | pass |
| clock gating | at least 90% of flops | 98.8% (7,205 of 7,293, finished database) | pass |
| SRAM enables | only in access cycles | no macro enabled without an access in `workload` on the final netlist | pass |
| memory BIST | all ten macros, final netlist | `BIST_FAIL` 000 with `BIST_DONE` set on the final netlist, and events after it | pass |
| LVS | no error | 26 of 26 items (the kit's macros and pads as black boxes) | pass |
| DRC | no marker, density after fill | no marker in 863 rules of the kit's deck with its extra and density rules (the fourth pass's GDS had one, `M4Fil.h`, before the Metal4 fill of f1d2cf4); the 1,112 Pad.fR markers where each bond pad meets its I/O cell lie inside black boxes and are not counted | pass |

`WINDOW_POSITIONS` is 1: trial synthesis gave 36,579 logic cells at one
window position, 41,337 at two and 48,039 at three, and one comes nearest to
the planned 32,000.

The changes of this round, each from a report of the runs before it, are in
the record: each ECO round repairs slew, capacitance and fanout on the
extracted wires with margin, buffers macro inputs and slow register clock
pins there, and no longer runs repair_design on the estimate (4b92997); and
Metal4 takes small fill squares between routes (f1d2cf4). The rounds before
brought clock gates in the RTL for 98 of the 131 core-clock registers that
ran at idle, the root gates' balance delay ahead of their clock pins, the
BIST compare result registered before the failure flags, the ECO in two
rounds, and delay cells at event register pins that miss at slow.

Known weaknesses:

- Mutant 107 survives in the control draw and is argued equivalent in
  `signoff/dursley.toml` (a BIST start flag whose clock is stopped where
  the mutant would act). Mutant 109, which set `HISTORY_VALID` a sweep
  early, survived until the bench's `HISTORY_VALID` probes. Those probes
  check the flag at the end of the 16th sweep after start and after the
  map change of the `gaps` run, and its clearing at a port reset; a sorter
  reset, a frame error and a stop are not probed.
- The centroid loop check is bound to the arbiter, and sign-off's bench
  may not reach inside the design, so it runs in `make bench` only
  (`make test` includes it). Its figure is 11 cycles at most, and it fails
  at a limit of 3 when planted.
- The bench is two-state (Verilator), so its check for unknown outputs after
  reset cannot fire. The four-state Icarus run covers reset and the
  initialization pass only, before any event is sent.
- A host write between the two writes of a supervisor pair is made very
  likely by a dense sweep of write times, not forced.
- A memory request refused while `MEM_BUSY` is set cannot be reached over
  SPI, so that rule is untested.
- A sorter reset issued at idle, with every gate closed, is not run.
- Power comes from seed 1 at the typical corner with zero-delay activity,
  so glitches are not counted. The macros' figures are estimates from their
  abstract Liberty tables.
- A stricter copy of the kit's antenna deck, in which no diffusion counts as
  protection, marks three gates on the GDS of the fourth pass at cumulative
  ratios of 201.63, 203.47 and 207.29 against 200, two of them the first
  hold delay cells on queue macro data inputs. The kit's unchanged deck
  (31 rules) and sign-off's antenna check report nothing there (see the
  [antenna record](runs/antenna_decks.rst)).
- The event clock reaches its registers about 3.2 ns after the core
  registers that launch into them, 1.28 ns of it in the clock mux, and
  hold there rests on delay cells (five from the tree stage and 21 from the
  ECO on the fourth pass).
- Hold at fast is met by 0.012 ns, on a scan path into the first data
  register ahead of a history 0 macro input; the flow repairs hold with a
  0.05 ns margin on the estimate, and the extracted wires took most of it.
- The `clk_core` register arrivals spread 0.949 ns at slow (0.648 ns over
  98%), against the plan's 0.5 ns; the ECO's clock-pin buffers made the
  latest registers later than on the third pass. Setup and hold pass with it.
- A checkout that has no locked copy beside it reads the lock check as N/A;
  the runs of this round were made from checkouts beside the locked copy.
- The power note and the integration notes were refreshed on the build of
  the fourth pass (4b92997), whose database the release build repeats; on
  the release build itself only the hand-off read-back and the pad list
  were run again beside `make signoff`.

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
| `make synth floorplan grid global-place place cts shift-hold global-route detailed-route eco finish` | the flow stages, each saved as `build/flow/STAGE.odb`; `eco` runs its two rounds (`eco_first.odb`, then `eco.odb`), and `finish` also writes `build/flow/dursley_chip.gds` |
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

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

<img src="runs/release_1_1.png" width="320" alt="finished layout of release 1.1, make signoff of 7a1ab48: pad ring, ten macros in four rows, routed logic in the bands and the centre channel, northeast keep-out">

The [specification](doc/specification.rst), the
[interface](doc/interface.rst) (ports, registers, SPI, events), the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst), the [power note](doc/power.rst)
and the [pad list](doc/pads.rst) are in `doc/`.

## Status

The design is **not signed off**. Release 1.1 is commit 7a1ab48, the
design, with its sign-off record renewed at 7577579. One uninterrupted
`make signoff` from a clean checkout of 7a1ab48 built the chip and passed
every own check, and its sign-off run read SIGNOFF FAIL on the `record`
check alone (its `runs/signoff.csv` held release 1.0's figures), with
`routing` open on its `tool:` row. 7577579 changes only that record, so
its flow builds the same database. The full sign-off run from a clean
checkout of 7577579 on that build read SIGNOFF OPEN with 30 checks passed and only `routing` open, on its `tool:` row, and the release run
(`signoff run --release`) SIGNOFF FAIL with 30 checks passed and `routing` failed on that row, because the release bars allow nothing open. Both compared the locked
limits. The figures below are from that build, and the
[release 1.1](runs/release_1_1.rst) record holds the verdicts and the aims
of the release. Release 1.0 is commit f1d2cf4
([release 1.0](runs/release_1_0.rst)) and stays buildable from that commit.

Main is on its way to release 1.2, which keeps the chip and adds a
spare-cell pool and a metal-programmable revision field (`BUILD` [11:8]
`METAL_REVISION`, reading 0), with a leaf-driver upsizing and a fixed
resize order in the ECO rounds. The figures and verdicts above and in the
tables below are still those of release 1.1. Release 1.2 itself is not yet
built from its own commit: no `make signoff` of a release 1.2 commit and no
release run has been made.

Three trial builds on 8 flow threads judge the release 1.2 inputs so far.
Each took its stages up to the detailed route from the trial build of
03c75c0, whose scripts differ only in procedures that those stages call
with their defaults; the clock tree and global route databases rebuilt
with the later scripts were bit-identical. The third is a variant of
e13cc4d's inputs with both ECO rounds sizing no tree driver up, to find
the cost of the upsizing. Timing is sign-off's for e598e7a and the flow's
for the others.

| trial | setup at slow | hold at fast | `clocks` | `antenna` | full load (`make power`) | idle, quarters |
|---|---|---|---|---|---|---|
| e598e7a | +0.309 ns | +0.063 ns | fail, 164.6 ps at typical on 3 pins of a BIST background leaf | pass | 15.445 mW | 13.9%, 34.0%, 41.2% |
| 6cf93d5, last ECO round run again | +0.307 ns | +0.096 ns | pass, 16 of 16 | fail, `net16392` at `fanout16195/A`, ratio 381.92 against 200 | 15.469 mW | 14.0%, 34.1%, 41.2% |
| e13cc4d, no upsizing in either round | +0.302 ns | +0.087 ns | not run | not run | 15.473 mW | 13.9%, 33.9%, 41.2% |

On e598e7a every other check of the sign-off run that finished passed,
but for `routing` on its `tool:` row, and every own check passed. The
setup and hold aims are met in all three. The power aim (15.26 mW) and the
idle aim (within half a point of release 1.1's 13.4%) are not, and the
antenna net that the last round's five rounds of diode repair left on
6cf93d5 is open. Against release 1.1 the clock network draws 0.229 mW
more and the combinational cells 0.100 mW more at full load. By `make
power-groups` on e598e7a, the tree's sg13g2_buf_4 draw 1.181 mW (327
cells) against 1.000 mW (309), and its ten sg13g2_buf_16 leaf drivers
0.141 mW, while its sg13g2_buf_8 draw 0.097 mW less. The variant without
upsizing draws as much, so the upsizing is not the cause. The spare cells
are tied off and add leakage only. No sign-off record was renewed, since
the inputs must change again. `make -k test`, CI's command, passed on a
clean clone of 576219c.

The pool holds 143 clusters of 13 cells (1,859 cells, 3.42% of the
standard cells by count and 2.77% of their area on the finished database
of e598e7a; utilization 58.72% without the spares and 59.43% with them),
and every standard cell lies within 94.6 um of a cluster's centre (median
54.8 um). The pool is larger than the 1 to 2% first planned, because every
cluster holds every kind and the 100 um reach sets the count of clusters
(finding SP-1 of the [design review](doc/design_review.rst)).
`make spare-pool-fault` fails the check at 146.1 um on a copy with the
cluster nearest to most cells removed.

The trial builds before it failed, and each fault was fixed in the inputs:
a register 106.5 um from its nearest cluster (the rows are now sampled
every 10 um with a 94.5 um reach), two pairs of overlapping clusters, 399
nets without parasitics and a final netlist that could not be read, both
because a tie cell and a clock tap shared their names with nets, 162.59 ps
and then 152.8 ps of clock slew at typical on 7 and 6 register clock pins
(the ECO rounds now buffer clock pins over 0.17 ns at slow, and the last
round sizes no tree driver up), the floorplan check counting the spare
flops as flops missing from the scan chains, and a setup path at
+0.143 ns through an sg13g2_a22oi_1 at 1.27 ns of slew into a clock-gate
enable (now buffered as a slew violator).

Release 1.3's change is prepared in `eco/` and not built by make: patches
of the RTL (`DROP_GAP`, `DROP_LATE`, `DROP_FULL` and `EVENT_DROPS` hold at
0xFFFF, `METAL_REVISION` reads 1), of the bench (a `loss_counters` run in
`make bench`, which starts the counters near their top by deposit and
fails on release 1.2's RTL) and of the documents, and the metal ECO and
its GDS stage. On a trial 1.2 database the ECO took 30 spares from 9
clusters, routed 72 nets again with no router marker, and left setup at
+0.144 ns and hold at +0.091 ns (fast) and +0.250 ns (slow) in the flow's
own timing, and the mask comparison of its GDS with the base's found
Metal1 to Metal5, their vias and metal fill changed and no layer below
Metal1. Its sign-off configuration, the base rebuild in make and the
release are still to come.

Release 1.1 changed the clock tree on the same RTL, floorplan, placement
and pads. Its buffers stand up to 250 um apart, each is sized by the load
that it drives (most leaves now a sg13g2_buf_2), delay cells whose leaves
all came out late are taken out again, the event clock divider takes its
clock from an early tap so that the event registers sit 0.35 ns ahead of
the core registers that feed them, and the repair margins are higher. The
standard cells draw 15.105 mW at full load against 16.957 mW, and the clock
network 4.716 mW against 6.539 mW (see the
[clock tree record](runs/clock_tree_power.rst)).

| aim of release 1.1 | release 1.0 (f1d2cf4) | release 1.1 (7a1ab48) | aim | status |
|---|---|---|---|---|
| standard-cell power at full load (`make power`, typical, extracted) | 16.957 mW | 15.105 mW (-10.9%) | at most 15.26 mW | met |
| clock network at full load (`make power-groups`) | 6.539 mW, 3,848 cells, 25 levels | 4.716 mW, 2,997 cells, 20 levels | carries most of the saving | met: 1.823 of the 1.852 mW |
| idle, `quarter_contiguous`, `quarter_interleaved` | 13.7%, 34.0%, 41.6% | 13.4%, 33.7%, 40.9% | no higher than 1.0 | met |
| `clk_core` register spread at slow, extracted (`make clock-skew`) | 0.949 ns, 4.150 to 5.099 ns | 1.013 ns, 3.442 to 4.455 ns (0.539 ns over 98%) | at most 0.5 ns, less insertion | spread missed, insertion met (see below) |
| event registers against the core registers that feed them, at slow | about 3.2 ns later, 26 delay cells | 0.35 ns earlier (3.42 against 3.77 ns), no delay cell on their inputs | within 0.5 ns, no delay cells | met; the event pads take three delay cells each (below) |
| setup at slow, both modes (sign-off) | +0.086 ns | +0.296 ns (func), +4.874 ns (shift) | at least +0.15 ns | met |
| hold at fast and slow, both modes (sign-off) | +0.012 ns | +0.058 ns at fast, +0.262 ns at slow (both modes) | at least +0.05 ns | met |
| the rest of sign-off and the own checks | SIGNOFF OPEN on the tool row alone; all pass | make signoff of 7a1ab48 failed only the stale `record`; the sign-off run of 7577579 on that build SIGNOFF OPEN on the tool row alone; every own check passes | the same or better | met, except that no `make signoff` of 7577579 itself was run |

The spread aim was missed by three attempts, and a fourth came nearest:
0.897 ns on the finished database of d0e7107 (whose tree failed sign-off's
capacitance check), 1.013 ns on the release's, 0.962 ns with the leaves
rebalanced in the ECO, and 0.723 ns with the ECO sizing sg13g2_buf_8 leaf
drivers up, each with the macro clock pins. The tree stage of the release
met it (3.512 to 3.931 ns, 0.419 ns). The balance is computed on
the placement estimate, and the routed wires move whole subtrees by -0.18
to +0.26 ns; the ECO's clock-pin repair then put a sg13g2_buf_8 after
twelve sg13g2_buf_8 leaf drivers it could not size up, which made the latest
registers later (4.128 to 4.455 ns). Sizing those drivers up to
sg13g2_buf_16 instead kept the latest registers earlier in that trial on
the release's routed database, and no full run of that change had been
judged when this release landed, so the flow does not carry it. See the
[register spread record](runs/register_spread.rst).

What stays open is in `signoff/pending`:

- **Routing top layer** (`tool:`): the command counts the 32 signal ports,
  which are bond pads that the kit draws on TopMetal2, so it cannot judge
  this chip's signal routing. Tried again under `signoff` 1.6d on the
  finished database of 7a1ab48 with the same result. The floorplan check's
  routing-layer test stands in: every routed signal shape lies on Metal1 to
  Metal5, and the test fails on a copy with a signal wire on TopMetal1
  (`make check-floorplan-routed-fault`).

Under the release bars nothing may be open, so the `tool:` row alone keeps
a release run from SIGNOFF PASS. It waits for a `signoff` that leaves
bond-pad ports out of the routing layer count.

| target | specification | measured (`make signoff` of 7a1ab48) | status |
|---|---|---|---|
| core clock, setup | 115.2 MHz at slow with 5% OCV, both modes | WNS +0.296 ns at slow (a clock-gating check), +4.874 ns in shift mode | pass |
| hold | every corner, both modes | WNS +0.058 ns at fast in both modes (a scan path between two history 2 input registers), +0.262 ns at slow | pass |
| clock tree | fanout 8, clock pins within 150 ps at typical, port registers near the mean | pass; clock pins 129 ps at most at typical; port registers within 0.23 ns of their mean in functional mode and 0.78 ns in shift mode | pass |
| slew and capacitance | the kit's limits | no pin over at any corner in either mode | pass |
| size | about 32,000 cells (sign-off bar 48,000 synthesized) | 41,260 synthesized cells by sign-off's count (36,644 logic cells without buffers or ties by the flow's), at W = 1 | pass |
| throughput | at most 192 cycles per spike at W = 1 | 140.10 cycles (bench `workload`, over all 384 channels) | pass |
| centroid loop | at most 12 cycles from the first candidate read to the write-back | 11 cycles at most in `workload` (`make bench` only, see below) | pass |
| die | 53% starting utilization inside 6,959,044 um2 | 53.0%; die 2,638 x 2,638 um, core 1,896.96 x 1,897.56 um | pass |
| keep-out, pad sides, macro orientation, routing layers | as planned | pass on the finished database: 53.0% at the floorplan, square core, no row, cell or shape below TopMetal2 in the keep-out, pads on their sides, ten macros as planned, 52,174 routed nets on Metal1 to Metal5 | pass |
| scan | 8 chains balanced within 5%, shifted on the final netlist | 7,293 of 7,293 flops in eight chains of 911 and 912; the shift simulation through all eight chains of the final netlist passes | pass |
| clock skew | about 0.5 ns at slow, over registers and macro clock pins | `clk_core` registers 3.442 to 4.455 ns at slow (1.013 ns, 0.539 ns over 98%), 1.364 to 1.799 ns at fast (0.435 ns, 0.214 ns), extracted wires | over the plan (see Status) |
| unknown outputs after reset | none in four-state simulation | none in 7,847 cycles on the final netlist | pass |
| bench, equivalence, RTL comparison | pass | 12 of 12 runs (17 items); `equiv` 6 of 6 | pass |
| gate-level runs | every run on both netlists | 24 of 24 runs on both netlists, each from four starting states | pass |
| coverage | 90% of lines and branches | 3 of 3 items | pass |
| mutants | 85% of the main draw, 70% of control logic | 30 of 30 (100%) and 19 of 20 (95%); the survivor 107 is argued equivalent | pass |
| crossings, structure, placement, macros, grid, antennas | sign-off clean | crossings 8 of 8, structure 7 of 7, placement 3 of 3, macros 19 of 19, grid 11 of 11, antenna 1 of 1; the kit's unchanged antenna deck reported no marker in its 31 rules on release 1.0's GDS and was not run on release 1.1's | pass |
| routing | no overflow and no router marker, signals on Metal1 to Metal5 | 0 overflow, 0 markers, 3.488 m of wire; `top_layer` is a `tool:` row (above) | open (tool) |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | 0.163% on VDD and 0.125% on VSS at full load (22.01 mW in sign-off's own simulation), so 0.20% and 0.16% at 1.25 times by scaling | pass |
| idle power | at most 15% of full load | 13.4% (final netlist, extracted wires, typical) | pass |
| quarter-load power | at most 45% of full load, both quarter runs | 33.7% (channels 0 to 95) and 40.9% (every fourth channel) | pass |
| clock gating | at least 90% of flops | 98.8% (7,205 of 7,293, finished database) | pass |
| SRAM enables | only in access cycles | no macro enabled without an access in `workload` on the final netlist | pass |
| memory BIST | all ten macros, final netlist | `BIST_FAIL` 000 with `BIST_DONE` set on the final netlist, and events after it | pass |
| LVS | no error | 26 of 26 items (the kit's macros and pads as black boxes) | pass |
| DRC | no marker, density after fill | no marker in 863 rules of the kit's deck with its extra and density rules; the 1,112 Pad.fR markers where each bond pad meets its I/O cell lie inside black boxes and are not counted | pass |

`WINDOW_POSITIONS` is 1: trial synthesis gave 36,579 logic cells at one
window position, 41,337 at two and 48,039 at three, and one comes nearest to
the planned 32,000.

The changes of this release, each from a report of the runs before it,
are in the records: the clock tree's buffers 250 um apart and sized by
load, all sizes chosen before the first change, delay cells trimmed where
their leaves came out late, macro clock pins aimed 0.15 ns ahead, the event
divider on an early tap with the event mux and divider buffered, three
delay cells at each event pad, clock-pin repair that sizes a small leaf
driver up before it adds a buffer, higher repair margins, and stage
summaries timed one corner a session (d0e7107, 7a1ab48). The rounds before
brought the ECO repair on the extracted wires (4b92997), the Metal4 fill
(f1d2cf4), clock gates in the RTL for 98 of the 131 core-clock registers
that ran at idle, the root gates' balance delay ahead of their clock pins,
the BIST compare result registered before the failure flags, and the ECO
in two rounds.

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
- A sorter reset issued at idle, with every gate closed, runs in `make bench`
  only (`sorter_idle_reset`), because sign-off's bench takes twelve runs.
- Power comes from seed 1 at the typical corner with zero-delay activity,
  so glitches are not counted. The macros' figures are estimates from their
  abstract Liberty tables.
- A stricter copy of the kit's antenna deck, in which no diffusion counts as
  protection, marked three gates on the GDS of release 1.0's database at
  cumulative ratios of 201.63, 203.47 and 207.29 against 200 (see the
  [antenna record](runs/antenna_decks.rst)). Neither that probe nor the
  kit's unchanged deck was run on release 1.1's GDS; sign-off's antenna
  check passes on it.
- The `clk_core` register arrivals spread 1.013 ns at slow on the finished
  database (0.539 ns over 98%), against the plan's 0.5 ns, though 0.419 ns
  at the tree stage. The balance rests on the placement estimate, and the
  ECO's clock-pin repair added a buffer after twelve sg13g2_buf_8 leaf
  drivers, which made the latest registers later. Setup and hold pass with
  it. Sizing such drivers up to sg13g2_buf_16 gave 0.723 ns in a trial ECO
  and is not yet in the flow ([register spread](runs/register_spread.rst)).
- Hold at fast is met by 0.058 ns in both modes, on a scan path between two
  history 2 input registers.
- The event pads carry three delay cells each for hold against the
  forwarded clock, because the output pad's rising edge into the 10 pF load
  is slower than its falling edge.
- The make signoff of the release commit 7a1ab48 failed the sign-off
  `record` check, because `runs/signoff.csv` still held release 1.0's
  figures. 7577579 renews the record, and sign-off and the release run then
  judged the same build from clean checkouts of 7577579. A `make signoff`
  from a clean checkout of 7577579 was not run.
- A checkout that has no locked copy beside it reads the lock check as N/A;
  the runs of this release were made from checkouts beside the locked copy.

## Use

The project needs the installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: bench, coverage and mutants under `signoff`, the four-state run, the flow through scan stitching with its checks, an early sign-off run on the placed database, the floorplan check, the clock-gating check and the spare pool check with its fault copy |
| `make signoff` | the flow from synthesis to GDS and the hand-off views, the full `signoff run` in every mode, then the own checks on the finished database: scan shift, four-state, netlist BIST, power, SRAM enables, clock gating, floorplan, clock skew and spare pool |
| `make bench` | the bench runs on the RTL with the project's own cell models: sign-off's twelve and the sorter reset at idle, which only make bench runs |
| `make model-cases` | regenerates `tests/cases` from the reference model and fails if they differ |
| `make synth floorplan grid spares global-place place cts shift-hold global-route detailed-route eco finish` | the flow stages, each saved as `build/flow/STAGE.odb`; `eco` runs its two rounds (`eco_first.odb`, then `eco.odb`), and `finish` also writes `build/flow/dursley_chip.gds` |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty and SPEF at each corner (one corner a session), the final netlist with and without fill cells, and SDC per mode in `build/flow/handoff` |
| `make handoff-readback`, `make handoff-readback-fault` | reads the hand-off views back: the netlists link against the kit, LEF and GDS agree on the top cell's size and pins, each Liberty view is of its own corner, each mode's SDC reads on the final netlist; and the same on a copy whose abstract lost a pin, which it must fail |
| `make pad-list`, `make pad-list-fault` | writes the [pad list](doc/pads.rst) from the finished database and holds it to the floorplan's pad order; and the same against a swapped order, which it must fail |
| `make power-groups` | the power of each netlist run split by clock branch, clock role and cell, tree level and unit (after `make power NETLIST_STAGE=finish` and `make handoff`) |
| `make unit-image` | placement coloured by unit, with the nets across each macro row counted by driving unit |
| `make wire-correlation` | the global route's wire estimate against the detailed route's extracted wires, per corner, on the worst nets |
| `make check-floorplan-routed-fault` | the floorplan check on a routed copy with a signal wire on TopMetal1, which it must fail |
| `make flow-ci-faults check-floorplan-faults` | the flow and floorplan checks on damaged inputs, which they must fail |
| `make scan-shift`, `make scan-shift-fault` | shifts a pattern through the eight chains (`SCAN_STAGE=finish` for the final netlist), and through a copy with one link cut |
| `make four-state`, `make four-state-fault` | four-state Icarus run of reset and initialization (`FOUR_STATE_DESIGN=synth`, `place` or `finish` for netlists) |
| `make power`, `make netlist-bist`, `make sram-enables` | netlist runs of a flow database (`NETLIST_STAGE=finish` for the final one) |
| `make spares` | places the spare-cell clusters after the power grid (`build/flow/spares.odb`) |
| `make spare-pool`, `make spare-pool-fault` | counts the spare pool by kind, reports utilization with and without it, each standard cell's distance to its nearest cluster and the revision ties, on `CHECK_ODB`; and the same on a copy with one cluster removed, which it must fail |
| `make mask-compare MASK_BASE=A.gds MASK_NEW=B.gds`, `make mask-compare-fault MASK_BASE=A.gds` | compares two finished GDS files layer by layer and fails if a layer below Metal1 differs; and the same against a copy with one cell moved, which it must fail, and one with a Metal2 rectangle added, which it must pass |
| `make check-gating`, `make check-gating-fault` | share of registers behind clock gates, and the same on a copy with the gates bypassed |
| `make clock-skew CLOCK_STAGE=finish` | skew and insertion delay of every clock over registers and macro clock pins, one corner a session |
| `make setup-skew` | how much of each failing setup path at slow is clock skew, on the finished database and the hand-off's slow SPEF (after `make handoff`) |
| `make eco-src`, `make eco-bench`, `make eco-model-cases` | release 1.3's copy of the sources in `build/eco/src` with `eco/rtl.patch` and `eco/bench.patch` applied, its bench runs (those of `make bench` and `loss_counters`), and its cases checked against its model |
| `make eco-synth eco-metal eco-finish eco-handoff` | release 1.3 in `build/eco/flow`: synthesis of the patched RTL, the metal change on `build/flow/finish.odb`, the GDS stage and the hand-off views |
| `make signoff-eco` | sign-off of release 1.3: the base and the change built, `signoff run signoff/dursley_eco.toml`, then the own checks of `make signoff` on the 1.3 build and the mask comparison with the base |

`build/` holds every result and can be removed. Each stage reruns when the
content of its inputs changes.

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

<img src="runs/release_4_0.png" width="320" alt="finished layout of release 4.0, make signoff of a0784ce: pad ring, ten macros in four rows, routed logic in the bands and the centre channel, northeast keep-out">

The [specification](doc/specification.rst), the
[interface](doc/interface.rst) (ports, registers, SPI, events), the
[design review](doc/design_review.rst), the
[integration notes](doc/integration.rst), the [power note](doc/power.rst)
and the [pad list](doc/pads.rst) are in `doc/`.

## Status

The design is **not signed off**. The current release is 4.0, commit
a0784ce. It is revision D, a new mask set built from its sources, whose
RTL is frozen at be5b614. `BUILD` reads [7:4] `LAYER_REVISION` 3 and
[11:8] `METAL_REVISION` 0 (0x00000031; release 3.0 reads 2 and 0, release
2.0 1 and 0, releases 1.0 to 1.3 read `LAYER_REVISION` 0, and release 1.3
`METAL_REVISION` 1). Revision D mends one defect of release 3.0 in the
RTL, and nothing else in the design changed. After a frame error right
after a sweep start, the next sweep's first channels read their filter
words before the delayed writes of the short sweep had reached the
macro, so the filter went on from the words before the short sweep, and
records on sites 0 to 3 in the first admitted windows were sorted from
wrong filtered values. A read that meets a delayed write of its own
channel still waiting now takes that write's word. The
[release 4.0](runs/release_4_0.rst) record gives the cause, the mend and
its runs.

Release 4.0 has its sign-off verdict, SIGNOFF OPEN, so it is not signed
off. `make finish handoff` of be5b614 from a clean checkout into an empty
build folder on 8 flow threads (48 minutes) built the chip from synthesis
to GDS and wrote the hand-off views, and `signoff run --record` on that
build renewed `runs/signoff.csv` in a0784ce. `make signoff` of a0784ce
then ran in the same checkout and build folder: every flow stage was up
to date by the content of its inputs, since the commits after be5b614
change tests, documents, comments and the record file only, and it ran
`signoff run signoff/dursley.toml` and every own check (88 minutes). The
sign-off run read

    SIGNOFF OPEN dursley (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

with `drc` 3 of 3 (no marker in 863 rules and density), `faults` 13 of
13, `goals` 2 of 2 and `record` 23 of 23, and `make signoff` ended with
`every step passed`. `signoff run --release` on the same build read
`SIGNOFF FAIL dursley (not signed off): 30 passed; failed: routing`,
since under the release bars the `tool:` row below counts as a failure.
The figures below are from that build. No second build of a0784ce into an
empty folder was made.

Release 3.0 is commit 6c0c9fb ([release 3.0](runs/release_3_0.rst)),
revision C. Release 2.0 is commit 98073ac ([release 2.0](runs/release_2_0.rst)),
revision B. Release 1.3 is commit 721ba5d ([release 1.3](runs/release_1_3.rst)),
release 1.2's finished database changed in metal alone. Release 1.2 is
commit fa58485 ([release 1.2](runs/release_1_2.rst)), release 1.1 is
commit 7a1ab48 with its record renewed at 7577579
([release 1.1](runs/release_1_1.rst)), and release 1.0 is commit f1d2cf4
([release 1.0](runs/release_1_0.rst)). Each builds from its own commit,
whose `make signoff` made it.

The clock tree follows the clock plan in the specification's clock tree
section, as in releases 2.0 and 3.0, and release 2.0's record gives the
three builds made against that plan's aims. On release 4.0 the `clk_core`
registers spread 0.483 ns at slow (0.390 ns over 98%), against 0.525 ns
on release 3.0 and the plan's 0.5 ns, and standard-cell power at full load
is 15.512 mW (15.221 mW on release 3.0).

The bench has 21 runs. Sign-off's bench takes twelve of them and passes
17 of 17 items on the release build, with lines 98.43% and branches
96.75% of coverage, and 30 of 30 and 19 of 20 mutants (the survivor 109,
argued equivalent). The runs after the twelfth (`sorter_idle_reset`,
`loss_counters`, `stop_gaps`, `frame_runs`, `frame_runs_fast`,
`frame_restart`, `frame_restart_fast`, `frame_restart_slow`,
`frame_restart_slower`) use monitors or deposits bound inside the design
and run in `make bench` only. `stop_gaps`, `frame_runs` and
`frame_runs_fast` fail on release 2.0's RTL and pass on revision C's. The
four `frame_restart` runs (three frames in a row at 86.8, 164.9 and
173.6 ns, and a frame, a plain sample and two frames at 75.48 ns) fail on
revision C's RTL and pass on revision D's. Sign-off's `event_pause` ends
with the same frame error, three frames in a row once its burst is
sorted, so sign-off's bench also fails on revision C's RTL and catches
mutant 91 of the default draw (the load condition of `forward_active` in
`rtl/biquad.sv` stuck at 1), which sign-off's other eleven runs pass.

The spare pool holds 143 clusters of 13 cells, none in use, and every
standard cell lies within 100 um of a cluster's centre. Release 4.0's
finished database is the base of revision D's next metal change (`make
signoff-eco`, `signoff/dursley_eco.toml`), as the [integration
notes](doc/integration.rst) describe. The metal stage and its
configuration stay in `eco/`, outside `make signoff` and CI. They run at
the current commit on that base, and release 1.3's own change ran at
721ba5d on release 1.2's base.

What stays open is in `tb/pending`, the project's list of open items,
which sign-off reads:

- **Routing top layer** (`tool:`): the command counts the 32 signal ports,
  which are bond pads that the kit draws on TopMetal2, so it cannot judge
  this chip's signal routing. Tried again under `signoff` 1.6d on the
  build of release 4.0, in its full and its release run, with the same
  result
  (`32 nets above Metal5: adc_clk on TopMetal2 at 105.000 1152.000 um` and
  the rest). The floorplan check's routing-layer test stands in: every
  routed signal shape lies on Metal1 to Metal5, and the test fails on a
  copy with a signal wire on TopMetal1 (`make check-floorplan-routed-fault`).

Under the release bars nothing may be open, so the `tool:` row alone keeps
a release run from SIGNOFF PASS. It waits for a `signoff` that leaves
bond-pad ports out of the routing layer count.

| target | specification | measured (release 4.0) | status |
|---|---|---|---|
| core clock, setup | 115.2 MHz at slow with 5% OCV, both modes | WNS +0.268 ns at slow (`u_core.u_projection.slot[2]` into a clock-gate enable), +4.772 ns in shift mode | pass |
| hold | every corner, both modes | WNS +0.111 ns at fast in functional mode and +0.110 ns in shift mode, +0.236 ns at slow; +0.152 ns at least from `clk_core` into `evt_clk` at fast | pass |
| clock tree | fanout 8, clock pins within 150 ps at typical, port registers near the mean | sign-off's `clocks` check passed 16 of 16 items: 7,374 clock pins in each mode, clock slew at most 107.72 ps at typical (limit 150), port registers within 0.281 ns of their clock's mean at slow in functional mode (`spi_sclk`) and within 0.403 ns in shift mode (at fast) | pass |
| slew and capacitance | the kit's limits | no pin over at any corner in either mode | pass |
| size | about 32,000 cells (sign-off bar 48,000 synthesized) | 42,079 cells in the synthesis by sign-off's count, 35,652 without buffers and ties, at W = 1, with 1,859 spare cells placed by the flow | pass |
| throughput | at most 192 cycles per spike at W = 1 | 140.10 cycles (bench `workload`, over all 384 channels) | pass |
| centroid loop | at most 12 cycles from the first candidate read to the write-back | 11 cycles at most in `workload` (`make bench` only, see below) | pass |
| die | 53% starting utilization inside 6,959,044 um2 | 53.0%; die 2,638 x 2,638 um, core 1,896.96 x 1,897.56 um | pass |
| keep-out, pad sides, macro orientation, routing layers | as planned | the floorplan check passed on release 4.0's finished database in its `make signoff` | pass |
| scan | 8 chains balanced within 5%, shifted on the final netlist | 7,363 of 7,363 flops in eight chains of 920 and 921, stitched by clock leaf, the 143 spare flops apart; the shift simulation through all eight chains of the final netlist passes | pass |
| clock skew | about 0.5 ns at slow, over registers and macro clock pins | `clk_core` registers 3.539 to 4.021 ns at slow (0.483 ns, 0.390 ns over 98%), macro clock pins 3.564 to 3.797 ns, extracted wires | pass |
| unknown outputs after reset | none in four-state simulation | none in 70,428 core cycles after reset on the final netlist, six events as the reference model | pass |
| bench, equivalence, RTL comparison | pass | 12 of 12 runs (17 items), and the nine runs of `make bench` only; `equiv` 6 of 6 and `rtl` 6 of 6 | pass |
| gate-level runs | every run on both netlists | 24 of 24 runs on both netlists, each from four starting states | pass |
| coverage | 90% of lines and branches | 98.43% of lines, 96.75% of branches | pass |
| mutants | 85% of the main draw, 70% of control logic | 30 of 30 (100%) and 19 of 20 (95%); the survivor 109 is argued equivalent | pass |
| design review faults | each serious fault's fix, removed, fails its run | 13 of 13 caught by sign-off's faults check | pass |
| crossings, structure, placement, macros, grid, antennas | sign-off clean | crossings 8 of 8 (the narrowed `rst_n` waiver into the SPI block: 42 crossings), structure 7 of 7, placement 3 of 3, macros 19 of 19, grid 11 of 11, antenna 1 of 1; the kit's own antenna deck reported no marker on release 4.0's GDS | pass |
| routing | no overflow and no router marker, signals on Metal1 to Metal5 | 0 overflow, 0 markers, 0 of 53,012 signal nets open, 3.554 m of wire; `top_layer` is a `tool:` row (above) | open (tool) |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | 0.170% on VDD and 0.129% on VSS at full load (22.42 mW in sign-off's own simulation), so 0.21% and 0.16% at 1.25 times by scaling | pass |
| idle power | at most 15% of full load | 12.0% (final netlist, extracted wires, typical) | pass |
| quarter-load power | at most 45% of full load, both quarter runs | 32.9% (channels 0 to 95) and 40.6% (every fourth channel) | pass |
| clock gating | at least 90% of flops | 98.8% (7,272 of 7,363, finished database) | pass |
| SRAM enables | only in access cycles | no macro enabled without an access in `workload` on the final netlist | pass |
| memory BIST | all ten macros, final netlist | `BIST_FAIL` 000 with `BIST_DONE` set on the final netlist, and events after it | pass |
| LVS | no error | 26 of 26 items (the kit's macros and pads as black boxes) | pass |
| DRC | no marker, density after fill | no marker in 863 rules and density (`drc` 3 of 3, the GDS and the database alike); 1,112 markers where a bond pad meets its I/O cell, inside the kit's cells, are not counted | pass |

`WINDOW_POSITIONS` is 1: trial synthesis gave 36,579 logic cells at one
window position, 41,337 at two and 48,039 at three, and one comes nearest to
the planned 32,000.

Release 2.0 brought revision B's sources (the saturating loss counters and
`LAYER_REVISION`), the widened bench, and the clock plan above: clock-net
capacitance factors, bands, taps on the routed estimate, test clock taps,
chains stitched by leaf, the first ECO round's balance on extracted wires,
the two-sided ECO bound, hold repair at fast in both modes after each ECO
route, the gate at global route and the held outline. Release 1.3 changed
only metal, on release 1.2's database, and revision B keeps its stage
(`eco/metal.tcl`, which sources a change script of its own) and its
configuration (`signoff/dursley_eco.toml`). The changes of release 1.2 are
listed in its record: the spare pool and the revision field, clock pins
repaired on the extracted wires below 0.17 ns at slow, sg13g2_buf_8 leaf
drivers sized up to sg13g2_buf_16 in the first ECO round with every resize
ahead of the first buffer, a slew repair on setup paths, antenna gates sized up where the diodes leave them over the
limit, and the event divider's tap chosen for the fewest repeaters. The
changes of release 1.1, each from a report of the runs before it, are in
the records: the clock tree's buffers 250 um apart and sized by load, all
sizes chosen before the first change, delay cells trimmed where their
leaves came out late, macro clock pins aimed 0.15 ns ahead, the event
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

- The filter's forwarding takes the refractory count of a write entry
  that is still waiting at the reading slot's third cycle as not detected,
  because that entry belongs to the slot two back, whose judgement the gap
  has discarded. An assertion in `rtl/biquad.sv` fails a simulation in
  which such an entry meets a slot that is not a bubble. It held in every
  bench run, and no proof covers it. Sign-off's twelve runs take the
  forwarding only from the entry while it waits (sign-off's coverage lists
  the branches for an entry that has left, or leaves in the slot's third
  cycle, as unreached). `frame_restart_slow` and `frame_restart_slower`
  of `make bench` take those two branches.
- The reference model puts a port reset's gap at the start of the reset,
  the RTL at its release, and the specification does not say which.
  Records released and waiting for the array during a port reset are
  therefore not checked. The model counts a stop after a pause of 64
  cycles, the RTL after 64 cycles without a sample (a pause of about 54
  cycles beyond the sample slot), and no run uses pauses in between.
- The port FIFO monitor of `make bench` binds to `adc_rx`'s internal
  names, and is silent in test mode and for 1,000 cycles after it, because
  `drift` and `registers` make test-mode writes in which the port takes a
  sample every core cycle. The runs after the twelfth are made for
  `WINDOW_POSITIONS` 1 only. Digitizer rates slower than the rated one run
  in `frame_restart_slow` and `frame_restart_slower` (164.9 and 173.6 ns)
  and in the port's own standalone run of the release 3.0 record.

- Mutant 109 survives in the control draw and is argued equivalent in
  `signoff/dursley.toml` (a BIST start flag whose clock is stopped where
  the mutant would act). It was numbered 108 before revision D's filter
  logic entered the draw. A mutant of an earlier draw that set
  `HISTORY_VALID` a sweep early survived until the bench's `HISTORY_VALID`
  probes. The probes
  read the flag set before and clear after each gap, and set again from
  16 samples after the 16th sweep that follows it. This covers the start,
  a port reset and a map change, and in `gaps` a stop (from the restart
  on), a frame error and a sorter reset in traffic. `resets` also reads it
  around its own sorter reset. The flag is clear from the start of a stop
  by the interface specification, but the bench does not read it between a
  stop and the restart.
- The centroid loop check is bound to the arbiter, and sign-off's bench
  may not reach inside the design, so it runs in `make bench` only
  (`make test` includes it). Its figure is 11 cycles at most, and it fails
  at a limit of 3 when planted.
- `stop_gaps`, `frame_runs` and `frame_runs_fast` fail on release 2.0's
  RTL. A record that waits for its release across a stop or port reset of
  about 4,000 cycles or more is counted in `DROP_LATE` instead of
  `DROP_GAP`, and a record of the stopped sweep is released and sorted when
  the digitizer restarts at a frame. A run of 20 frames on consecutive
  samples overflows the port's fifo at 86.8 ns and at 75.48 ns, and `SWEEP`
  then lags by the frames lost. The fifo watch binds to the port's own
  signals, so it runs in `make bench` only, and it is silent in test mode
  and the 1000 cycles after it, when the port takes a sample every cycle.
- The bench is two-state (Verilator), so its check for unknown outputs after
  reset cannot fire. The four-state Icarus run covers reset, the
  initialization pass and 16 sweeps with six planted spikes, 70,428 core
  cycles after reset, and checks the six events against the reference model
  and against `DETECTIONS` and `EVENTS`. It does not reach a sorter, port or
  BIST reset, a pause on `evt_ready`, the supervisor or a full queue, so an
  unknown value raised only there would pass it. Its six expected event
  words were worked out once with the model and are written into the
  testbench, so a change of the model needs them worked out again. It ran
  on the RTL, on the synthesized and placed netlists, and on release 4.0's
  final netlist in its `make signoff`.
- The `supervisor` run forces a host write between the two writes of a
  supervisor pair. With site 382 alone enabled and `SUPERVISOR_INTERVAL`
  at 4096, host commands are timed in whole core cycles from the write
  that sets `SUPERVISOR_ENABLE`. Timed reads of unit 0 find the first
  offset that sees a visit's write (405 cycles). A write to unit 3 at that
  offset must leave the visit standing, and the same write a cycle earlier
  must discard it (`FIGURE supervisor_pair_offset`). The timing rests on
  the visit pace of the specification (a visit starts an interval after
  the previous one started, or when that one ends if it is later), and the
  run fails if visits come otherwise.
- A memory request refused while `MEM_BUSY` is set cannot be reached in
  functional mode, because SPI writes take effect at least 230 cycles apart
  and a basis access waits at most one 64-cycle pass. The `drift` run
  reaches it after its last release with two test-mode writes 52 cycles
  apart, the first placed at step 8 of the reverse pass of a record alone
  in the array. The placement rests on the design's own latencies (a
  record starts 15 cycles after its release sample's capture, and a
  test-mode write reaches the basis port 45 cycles after it begins), which
  the specification does not give. The refusal holds for a first request
  from one cycle before the pass to its step 16, which leaves 9 cycles of
  slack on the early side and 8 on the late side. A larger change in those
  latencies fails the run without a fault in the refusal.
- The port-visible part of the sorter reset at idle runs at the end of
  sign-off's `resets` run, so sign-off's coverage, mutants and gate-level
  runs see it. The watch on the 30 clock gates needs monitors bound inside
  the design, so it stays in `sorter_idle_reset` of `make bench` and in
  `make netlist-idle-reset` on the final netlist.
- Sign-off's `gaps` run takes `DROP_GAP` past 0xFFFF by counting. A sweep
  ripple makes every third channel a detection in each sweep, and a frame
  error every 11 sweeps drops 639 queued records in one update. `DROP_GAP`
  reads 65,367 before the gap that passes the top and 0xFFFF after it and
  at the end (67,670 counted). The counters that add one at a time
  (`DROP_LATE`, `DROP_FULL`, `EVENT_DROPS`) reach the top only in
  `loss_counters` of `make bench`, which starts them near it by deposit
  into the RTL's registers, so on the final netlist their saturation rests
  on `equiv`. The ripple makes `gaps` the longest run. The sign-off run of
  release 4.0's `make signoff` printed 427 s for the gate-level runs and
  3,631 s for the DRC.
- Power comes from seed 1 at the typical corner with zero-delay activity,
  so glitches are not counted. The macros' figures are estimates from their
  abstract Liberty tables.
- A stricter copy of the kit's antenna deck, in which no diffusion counts as
  protection, marked nine gates on the GDS of release 4.0, at cumulative
  ratios of 200.23 to 203.77 against 200 (up to 220 may stand by the kit's
  guidance). They were not traced to their instances. It had marked two
  at up to 201.90 on release 3.0, one at 200.82 on release 2.0, two at
  200.66 on releases 1.2 and 1.3 and three at up to 207.29 on release 1.0
  (see the [antenna record](runs/antenna_decks.rst)). The kit's unchanged
  deck and sign-off's antenna check pass on release 4.0.
- The `clk_core` register arrivals spread 0.483 ns at slow on release
  4.0's finished database (0.390 ns over 98%), inside the plan's 0.5 ns,
  but only by 0.017 ns (release 3.0: 0.525 ns, release 2.0: 0.571 ns,
  release 1.3: 1.348 ns, release 1.1: 1.013 ns). The leaves that hold the
  earliest registers also hold registers near the latest, and the first
  ECO round's balance cannot lift them without making the latest later,
  so a build whose placement moves can land over the plan again.
- The clock-net capacitance factors were fitted on a build without bands.
  Fitted again on the trial build of release 2.0's inputs, whose databases
  equal the release build's, they read trunk 0.773, upper 0.942
  and leaf 0.960, within 0.01 of those in use (CR-9), so the 0.25 ns
  between the global route's spread and the extracted one is scatter from
  register to register (-0.148 to +0.156 ns), not a bias of the factors. The four test clock tap buffers run in
  every cycle and draw 0.029 mW, and were not gated with `test_mode`
  (CR-5). Hold at fast is balanced only at slow and repaired after each
  ECO route (CR-1), the ECO bound can block a slew repair at the extreme
  registers (CR-2), and a round that breaks it stops the build without a
  fallback (CR-7).
- On release 4.0, hold at fast is met by 0.111 ns in functional mode
  (`u_core.refractory[0]` into the scan input of a BIST compare register)
  and by 0.110 ns in shift mode (`u_core.u_spi_slave.data_hold[4]` into
  the scan input of `u_core.host_read_data[5]`), and by 0.152 ns on the
  paths from `clk_core` into `evt_clk` (`core_evt_data[1]`).
- The hand-off read-back takes an output that the plain netlist leaves
  open, and a driver whose net reaches no other pin, as a driver without
  wire, as the free spare cells' outputs are (1,609 drivers on releases
  2.0, 3.0 and 4.0), and the four tie nets that release 1.3's metal change emptied
  were. An output that a faulty netlist writer dropped,
  or a stray wire on such a net, would pass there, and only sign-off's LVS
  and DRC on the GDS would see it.
- Sign-off's `frozen` counts one cell added and one removed on release
  1.3, where none was. It leaves a cell without a signal connection out of
  its count, as it does the fill, so the revision tie-high that took bit 0
  of `METAL_REVISION` reads as added and the tie-low that let it go as
  removed. Its 95 nets with changed wires are the 77 that the metal stage
  routed and 18 others whose wires its detailed route moved. Twelve of
  those touch a wire of the change. On five only the via onto a pin moved,
  among them the outputs of both clock trunk buffers. Four clock nets
  gained 0.42 to 1.26 um of wire each ([release 1.3](runs/release_1_3.rst)).
  The metal stage checks its cells but does not compare the wires of the
  nets it did not touch.
- The metal stage (`eco/metal.tcl`) has run only with release 1.3's
  change, put back as a change script outside the sources, on release
  1.3's base. There it gave the same spares, nets, router figures and
  slack as that release, and the same DEF. Revision D has no change script
  yet, so `make eco-metal` stops with an error and the stage has not run on
  the databases of revisions B, C and D. `flow/eco.tcl` and `eco/metal.tcl`
  share the antenna reading in `flow/antenna.tcl`, and `flow/eco.tcl`'s
  two rounds ran with it in release 4.0's build.
- A testbench run can print `BENCH PASS` after a `BENCH FAIL` in its log.
  Sign-off counts such a run as failed, but the log misleads.
- The event pads carry three delay cells each for hold against the
  forwarded clock, because the output pad's rising edge into the 10 pF load
  is slower than its falling edge.
- A checkout that has no locked copy beside it reads the lock check as N/A;
  the runs of this release were made from checkouts beside the locked copy.

## Use

The project needs the installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: bench, coverage and mutants under `signoff`, the bench, the four-state run, the flow through scan stitching with its checks, an early sign-off run on the placed database, the floorplan check, the clock-gating check and the spare pool check with its fault copy |
| `make signoff` | release 4.0 (revision D), the same as `make signoff-base`: the flow from synthesis to GDS and the hand-off views, `signoff run signoff/dursley.toml`, then the own checks on `build/flow/finish.odb` (scan shift, four-state, netlist BIST, power, SRAM enables, clock gating, floorplan, clock skew, spare pool, the sorter reset at idle on the final netlist and its fault copy, the hand-off read-back, the pad list) |
| `make signoff-eco` | a metal-only change on this build: the change made by the metal stage, its GDS and hand-off views, `signoff run signoff/dursley_eco.toml` with `[frozen]`, the own checks on the changed build and the mask comparison with the base and its fault copies |
| `make bench` | the bench runs on the RTL with the project's own cell models: sign-off's twelve, the sorter reset at idle with its clock-gate watch, the loss counters from near their top by deposit, and records held across digitizer stops and port resets (`stop_gaps`), runs of consecutive frames at the rated and the 15% fast digitizer rate (`frame_runs`, `frame_runs_fast`), and a frame error right after a sweep start at the rated, the 15% fast and two slow rates (`frame_restart`, `frame_restart_fast`, `frame_restart_slow`, `frame_restart_slower`), with a watch on the port's fifo, which only make bench runs |
| `make model-cases` | regenerates `tests/cases` from the reference model and fails if they differ |
| `make synth floorplan grid spares global-place place cts shift-hold global-route detailed-route eco finish` | the flow stages, each saved as `build/flow/STAGE.odb`; `eco` runs its two rounds (`eco_first.odb`, then `eco.odb`), and `finish` also writes `build/flow/dursley_chip.gds` |
| `make handoff` | GDS with seal ring and fill, LEF, Liberty and SPEF at each corner (one corner a session), the final netlist with and without fill cells, and SDC per mode in `build/flow/handoff` |
| `make handoff-readback`, `make handoff-readback-fault` | reads the hand-off views back: the netlists link against the kit, LEF and GDS agree on the top cell's size and pins, each Liberty view is of its own corner, each mode's SDC reads on the final netlist; and the same on a copy whose abstract lost a pin, which it must fail |
| `make pad-list`, `make pad-list-fault` | writes the [pad list](doc/pads.rst) from the finished database and holds it to the floorplan's pad order; and the same against a swapped order, which it must fail |
| `make power-groups` | the power of each netlist run split by clock branch, clock role and cell, tree level and unit (after `make power NETLIST_STAGE=finish` and `make handoff`) |
| `make unit-image` | placement coloured by unit, with the nets across each macro row counted by driving unit |
| `make wire-correlation` | the global route's wire estimate against the detailed route's extracted wires, per corner, on the worst nets; `CORRELATION_NETS=clock` takes every clock net by level and every `clk_core` register, raw and with the clock-net factors |
| `make clock-stages` | one table of the `clk_core` register spread at slow, clock power, slack of both modes and hold cells for each built stage from the tree stage to the finished database; builds nothing |
| `make hold-cells HOLD_STAGE=cts` | the hold repair cells of a stage's database by the pin that each ends on, scan-data or functional |
| `make check-floorplan-routed-fault` | the floorplan check on a routed copy with a signal wire on TopMetal1, which it must fail |
| `make flow-ci-faults check-floorplan-faults` | the flow and floorplan checks on damaged inputs, which they must fail |
| `make scan-shift`, `make scan-shift-fault` | shifts a pattern through the eight chains (`SCAN_STAGE=finish` for the final netlist), and through a copy with one link cut |
| `make four-state`, `make four-state-fault` | four-state Icarus run of reset, initialization and 16 sweeps with six spikes (70,428 core cycles after reset), which must show no unknown control or event output and the six events of the reference model on the bus (`FOUR_STATE_DESIGN=synth`, `place` or `finish` for netlists); and the same on three RTL copies, with `evt_valid` unreset, event words written from an unknown register, and no event started, each of which it must fail |
| `make power`, `make netlist-bist`, `make sram-enables` | netlist runs of a flow database (`NETLIST_STAGE=finish` for the final one) |
| `make netlist-idle-reset`, `make netlist-idle-reset-fault` | the sorter reset at idle on a netlist, in a bench binary of its own that watches the 30 RTL clock gates, and the same with the array gate held open, which it must fail |
| `make spares` | places the spare-cell clusters after the power grid (`build/flow/spares.odb`) |
| `make spare-pool`, `make spare-pool-fault` | counts the spare pool by kind, reports utilization with and without it, each standard cell's distance to its nearest cluster and the revision ties, on `CHECK_ODB`; and the same on a copy with one cluster removed, which it must fail |
| `make mask-compare MASK_BASE=A.gds MASK_NEW=B.gds`, `make mask-compare-fault MASK_BASE=A.gds` | compares two finished GDS files layer by layer and fails if a layer below Metal1 differs; and the same against a copy with one cell moved, which it must fail, and one with a Metal2 rectangle added, which it must pass |
| `make check-gating`, `make check-gating-fault` | share of registers behind clock gates, and the same on a copy with the gates bypassed |
| `make clock-skew CLOCK_STAGE=finish` | skew and insertion delay of every clock over registers and macro clock pins, one corner a session, on a stage's extracted wires, the global route's own estimate (`CLOCK_STAGE=global_route`) or the placement estimate |
| `make setup-skew` | how much of each failing setup path at slow is clock skew, on the finished database and the hand-off's slow SPEF (after `make handoff`) |
| `make clock-power CLOCK_STAGE=cts` | the clock network's power at typical with every gate open, on a stage's estimate or extracted wires, to compare stages and trials |
| `make clock-image IMAGE_STAGE=detailed_route` | the routed clock nets over the macros, coloured by layer |
| `make eco-src`, `make eco-bench`, `make eco-model-cases` | a copy of the sources in `build/eco/src` with the patches in `eco/` applied (none now), its bench runs, and its cases checked against its model |
| `make eco-synth eco-metal eco-finish eco-handoff` | a metal-only change in `build/eco/flow`: synthesis of the patched RTL, the change script `ECO_CHANGE` (default `eco/change.tcl`) made by the metal stage on `build/flow/finish.odb`, the GDS stage and the hand-off views. Without a change script `eco-metal` stops with an error |

`build/` holds every result and can be removed. Each stage reruns when the
content of its inputs changes.

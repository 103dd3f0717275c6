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

<img src="runs/place_trial.png" width="320" alt="trial placement: pad ring, ten macros in four rows, cells in the centre channel, northeast keep-out">

The [specification](doc/specification.rst), the
[interface](doc/interface.rst) (ports, registers, SPI, events) and the
[design review](doc/design_review.rst) are in `doc/`.

## Status

The RTL, the reference model, the self-checking testbench, the constraints
by mode and the flow through scan, placement, clock tree and global route
are in. The design is not signed off: detailed routing has not converged
yet, so there is no routed layout, GDS or hand-off view. Figures below come from
commit 8bff19b (bench, coverage and mutants, with `signoff run
signoff/dursley.toml --only lock,design,bench,coverage,mutants`), commit
8b4345c (synthesis), commit df7dfa4 (placement with scan, the same RTL)
and commit 20e4b5b (clock tree and global route).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz, slow corner with 5% OCV | placed setup WNS +0.133 ns with scan flops, ideal clocks (target -0.43 ns) | [placement with scan](runs/scan_placement.rst) |
| size | about 32,000 cells (sign-off bar 48,000) | 36,579 logic cells at W = 1 | [trial synthesis](runs/trial_synthesis.rst) |
| throughput | at most 192 cycles per spike at W = 1 | 140.03 cycles (bench `workload`) | signoff bench |
| core utilization | 53% at the start | 53.0%, core 1,896 um square, die 2,638 um | [trial placement](runs/trial_placement.rst) |
| bench | twelve runs pass | 12 of 12 | signoff bench |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 | signoff mutants |
| keep-out, pad sides, macro orientation | as planned | pass | floorplan check |
| scan | 8 chains balanced within 5% | 8 chains of 910 or 911 flops; shift simulation passes | [placement with scan](runs/scan_placement.rst) |
| coverage | 90% of lines and branches | 98.4% of lines, 96.1% of branches | signoff coverage |
| idle and quarter-load power | at most 15% and 45% of full load | 22.8% and 71.1% (estimate: clock-tree netlist, placement parasitics) | [power estimate](runs/power_estimate.rst), open |
| clock gating | at least 90% of flops gated | 95.6% (6,961 of 7,282), placed database | `make check-gating` |
| unknown outputs after reset | none in four-state simulation | none in 5,117 cycles on RTL, synthesized and placed netlists | `make four-state` |
| SRAM enables | only in access cycles | no enable without an access on any of the ten macros (workload, clock-tree netlist) | `make sram-enables` |
| memory BIST on the netlist | all ten macros pass | pass, and sorting resumes after it (clock-tree netlist) | `make netlist-bist` |
| crossings, size, structure, macros, grid | sign-off clean | pass on the placed database (41,212 synthesized cells) | signoff `--only` runs |
| clock tree | fanout 8, skew measured over registers and macro pins | clk_core skew 1.81 ns at slow (2.44 to 4.25 ns insertion); two root buffers drive 16 | [clock tree and routing](runs/clock_tree_and_routing.rst), open |
| routing | no overflow, signals on Metal1 to Metal5 | global route: 0 overflow, setup -0.443 ns after antenna repair; detailed route: 5,075 markers after three passes, not finished | [clock tree and routing](runs/clock_tree_and_routing.rst), open |
| timing, DRC, LVS, antennas, IR drop | sign-off clean | not run (no routed layout) | open |

`WINDOW_POSITIONS` is 1: trial synthesis gave 36,579 logic cells at one
window position, 41,337 at two and 48,039 at three, and one comes nearest to
the planned 32,000. Every setting is over the plan.

Open items also stand in `signoff/pending`: today the idle and
quarter-load power. Known weaknesses:

- Three mutants survive in the main draw (a filter write flag without reset,
  which the initialization pass hides, a clock mux select and a reset
  bypass that act only in test mode, a clock gate's test enable that only
  changes power), and three in control logic (two symmetric entries
  swapped, a BIST start flag whose clock is stopped where it would act, a
  host write in the few cycles between a supervisor visit's read and its
  first write, which the pins cannot time exactly).
- The bench is two-state (Verilator), so its check for unknown outputs after
  reset cannot fire. The four-state Icarus run covers reset and the
  initialization pass only, before any event is sent. Sign-off's gate-level
  runs have not been run.
- A host write between the two writes of a supervisor pair is made very
  likely by a dense sweep of write times, not forced.
- A memory request refused while `MEM_BUSY` is set cannot be reached over
  SPI, so that rule is untested.
- Port delays are written against the clocks' ideal edges (plain
  `-clock`). The full sign-off run counts port budgets from the mean clock
  arrival, with 1.7 to 3.4 ns of insertion delay, so the constraints must
  move to `at_mean_arrival` before that run can pass.
- The RTL is not frozen: the power misses may call for changes to the
  front end's gating.

## Use

The project needs the installed tools: Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is
signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: bench, coverage and mutants under `signoff`, the four-state run, the flow through scan stitching with its checks, an early sign-off run on the placed database, the floorplan check and the clock-gating check |
| `make bench` | the twelve bench runs on the RTL, with the project's own cell models |
| `make model-cases` | regenerates `tests/cases` from the reference model and fails if they differ |
| `make synth floorplan grid global-place place` | the flow stages, each saved as `build/flow/STAGE.odb` |
| `make flow-ci-faults check-floorplan-faults` | the flow and floorplan checks on damaged inputs, which they must fail |
| `make scan-shift`, `make scan-shift-fault` | shifts a pattern through the eight chains of the placed netlist, and through a copy with one link cut |
| `make four-state`, `make four-state-fault` | four-state Icarus run of reset and initialization (`FOUR_STATE_DESIGN=synth` or `place` for netlists) |
| `make check-gating`, `make check-gating-fault` | share of registers behind clock gates, and the same on a copy with the gates bypassed |

`build/` holds every result and can be removed. Each stage reruns when the
content of its inputs changes.

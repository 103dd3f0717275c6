Dursley-SPS design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the budgets. A second reading of the plan added the cases
DR-14 to DR-18. Every fault below is fixed in the Dursley-SPS specification
as it stands. The last column gives the result of the test or run named,
with the commit of the design that it was run on. Where it says that the
run fails with its fix removed, a patch under ``tests/faults`` takes the fix
out of the RTL and sign-off's faults check has seen the named run fail on
that copy. DR-3 is shown there only for the queue's capacity, since the
bench runs at one window position.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - A spike on site 10 reads the banks of sites 9 to 11 in cycles 0 to 3
       and writes back in cycle 11. A host write or a supervisor merge
       granted to site 10 in between is overwritten by a winner computed from
       the old word, and a merged unit returns with its count.
     - serious
     - No host or supervisor write to any centroid bank from a
       classification's first read to its write-back. Supervisor pairs are
       issued back to back and a classification waits for a started pair.
     - bench run ``supervisor`` (host writes and supervisor visits timed into
       classifications), assertions in the centroid arbiter
     - ``supervisor`` passes at 8bff19b; fails with its fix removed
   * - DR-2
     - With channels 0 to 95 enabled, a spike on channel 95 has window sites
       94 to 97 and candidate site 96, whose history and units are stale or
       never written.
     - serious
     - Each record looks up the enable map. A disabled site reads as zero,
       gets no residue write and offers no candidates. Release and deadline
       count enabled sites only.
     - bench runs ``quarter_contiguous`` and ``quarter_interleaved``
     - both pass at 8bff19b; fails with its fix removed
   * - DR-3
     - At three window positions 512 single records pass at most one spike
       per 67.5 cycles, against 65.
     - serious at W = 3
     - The queue packs three 9-bit channel numbers a word (768 records) and
       counts records per sweep in a 16-entry table.
     - bench run ``workload`` at the chosen W, goal
       ``spike_cycles_over_plan``
     - 140 cycles per spike against 192 at W = 1, 8bff19b; fails with its fix removed
   * - DR-4
     - The SRAM model starts unknown. The filter state feeds back, so
       ``evt_valid`` stays unknown in netlist simulation, and random centroid
       counts leave no free unit in silicon.
     - serious
     - An initialization pass writes zero to the filter, history, centroid
       and basis macros after chip reset. The digitizer port and host SRAM
       access accept nothing until it ends.
     - every bench run starts from it; gate-level runs from random starts;
       four-state simulation of the netlist
     - every run passes at 8bff19b; the four-state run passes on the RTL and
       the synthesized and placed netlists at 94f77f5; sign-off's gate-level
       runs (the twelve bench runs on the synthesized and the final netlist,
       each from three random starting states and from all ones) pass in
       make signoff of f1d2cf4; fails with its fix removed
   * - DR-5
     - A lone spike finds no complete window in the queue at its release, so
       a gate that stops the array on that condition stops it mid-flight.
     - minor
     - The array, overlap stage and classifier are gated only while no
       complete window is queued and no record is in any of them. The front
       end runs until the last sample's history write.
     - bench run ``idle``
     - ``idle`` passes at 8bff19b; fails with its fix removed
   * - DR-6
     - SPI registers released by a synchronizer on ``spi_sclk`` stay in reset
       for the first two edges, because the clock idles low.
     - serious
     - The SPI registers are cleared directly by ``rst_n`` and ``spi_cs_n``
       high and released when ``spi_cs_n`` falls, timed as recovery.
     - bench run ``resets`` (an SPI write as the first transaction after each
       reset)
     - ``resets`` passes at 8bff19b; fails with its fix removed
   * - DR-7
     - A port reset at channel 200 leaves channels 200 to 383 without a
       sample, so a pending record completes with a sample 0.5 ms old.
     - serious
     - A port reset, a frame error, a restart after a stop and an enable-map
       change drop every queued record, and nothing is admitted until 16
       full sweeps are written.
     - bench run ``gaps``
     - ``gaps`` passes at 8bff19b; fails with its fix removed
   * - DR-8
     - BIST started while the digitizer runs changes A_BIST_EN under live
       traffic, and the datapath sorts BIST patterns.
     - minor
     - BIST holds the sorter reset, refuses host SRAM access, opens its clock
       gate first and keeps every enable low for a cycle around the change
       of A_BIST_EN.
     - bench run ``bist``; final-netlist BIST run
     - ``bist`` passes at 8bff19b and on the clock-tree netlist at 5bb90ec;
       fails with its fix removed
   * - DR-9
     - The basis and queue turned 90 degrees have their Metal4 supply bars
       parallel to the Metal5 straps, so their supply pins reach no grid.
     - serious
     - No macro is rotated.
     - floorplan check of macro orientation; sign-off checks ``grid`` and
       ``macros`` of the first full layout
     - floorplan check passes (R0 and mirrored only); sign-off ``grid`` and
       ``macros`` pass on the finished layout (``make signoff`` at 4856d0b)
   * - DR-10
     - The east strip beside the macro rows leaves 43 um for the centre
       channel and too little logic beside the rotated basis and queue.
     - serious
     - The strip is dropped. Queue and basis stand unrotated as a middle row
       of band 1, pins down.
     - placement and global route of the first floorplan
     - global route with 0 overflow and detailed route with 0 router markers
       (``make signoff`` at 4856d0b)
   * - DR-11
     - A supervisor that visits a site every eight idle cycles costs 27% of
       full-load power with the digitizer stopped.
     - serious
     - At most one visit every 256 cycles (a register), none while the
       digitizer is stopped.
     - idle and quarter-load power from final-netlist simulation
     - missed on the final netlist at 4d82f6c: idle 18.0% and quarter load
       66.9% of full load, with extracted wires; the ungated clock trunk and
       the flops without a gate are most of the idle figure
   * - DR-12
     - A flop and one delay cell give 0.87 ns at a macro input that needs
       1.05 ns of hold at the slow corner.
     - minor
     - Two delay cells on each driven data and address pin.
     - hold at the slow corner in the first timed layout
     - hold misses by at most 0.264 ns at slow on 10 endpoints, the worst on
       scan paths into SCD pins (``make signoff`` at 4856d0b)
   * - DR-13
     - Falling-edge capture needs half a period of 36.3 ns, so a digitizer
       25% fast violates setup.
     - minor
     - The headroom is stated as 15%.
     - digitizer port budget in sign-off timing; the specification's range
     - the digitizer inputs meet setup with at least 8.218 ns to spare at
       slow against the 35 ns input delay (``make signoff`` at 4856d0b), so
       a digitizer 25% fast (8.68 ns less of the half period) still misses, and
       one 15% fast (5.66 ns less) passes, as the specification states
   * - DR-14
     - Site 100 reaches its trough at sweep p and site 101 at p+1 (-300 and
       -260). Each is the only flagged channel of its sweep, so one spike is
       queued twice and its residue seeds a false unit.
     - serious
     - A detection on channels c-2 to c+2 suppresses troughs there for
       REFRACTORY sweeps. The filter word is written two slots late, so the
       count is set by the channel's own judgement.
     - bench run ``overlap`` (the two-site case gives one event)
     - ``overlap`` passes at 8bff19b; fails with its fix removed
   * - DR-15
     - A host that raises ``spi_cs_n`` right after the last write edge
       clears the command before the core has captured it.
     - serious
     - A completed write is copied into holding registers cleared by
       ``rst_n`` only, with a request toggle.
     - bench run ``registers``
     - ``registers`` passes at 8bff19b; fails with its fix removed
   * - DR-16
     - Site 101, disabled and stale, is enabled just before a spike on site
       100 whose window covers it.
     - serious
     - An enable-map change takes effect at the next frame and is a history
       gap.
     - bench run ``gaps``
     - ``gaps`` passes at 8bff19b; fails with its fix removed
   * - DR-17
     - ``rst_n`` pulses during an SPI write and rises while ``spi_cs_n`` is
       low. The remaining bits are taken as a new command.
     - serious
     - ``rst_n`` sets a blocking flag that only ``spi_cs_n`` high clears.
     - bench run ``resets``
     - ``resets`` passes at 8bff19b; fails with its fix removed
   * - DR-18
     - A host write to the visited site falls between the supervisor's two
       merge writes, so unit 1 stays live while its count is in unit 0.
     - serious
     - Once the first write of a pair is granted, host access and
       classification wait for the second. The discard rule applies only
       before the first write.
     - bench run ``supervisor``; assertion in the centroid arbiter
     - ``supervisor`` passes at 8bff19b; fails with its fix removed

The review also found sound: the ten-cycle slot, the history and basis
port loads at two positions, the deadline against filter writes, the
centroid bank mapping and the 12-cycle loop, the event bus rate, the port
budgets, the SRAM read slack of about 1 ns, macro area, pad count per side
and IR drop at the estimated load.

Clock plan review
-----------------

The clock-tree plan in the specification's Clocks and resets section was
reviewed once more against the requirements and the specification alone,
after the tree was rebuilt, by taking full load, idle, test mode and scan
shift, BIST, resets, the event clock, both corners, gate enables, macro
reads and the port registers through it. The findings below are fixed in
the specification as it stands where the fix column says so. The result
column names the run and commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - CR-1
     - The plan did not say what the root gates stop. Read as written, the
       ungated branch carried every fine-grain gate, so a tree over the
       whole die would run at idle, and it said that all five branch roots
       run at idle.
     - serious
     - The specification names the branch of each unit, the count of
       fine-grain gates and ungated registers on the ungated branch, and
       that only the trunk, the ungated root and its trees run at idle.
     - idle power run on the final netlist, against 15% of full load
     - idle 13.7% of full load on the final netlist of make signoff at bc6e2c7, after the RTL gates of 3e81065 (18.0% on the final netlist of bffe0c9 before them); closed
   * - CR-2
     - The initialization pass writes the macros through the BIST ports,
       but the BIST gate was said to open in test only, so no pass would
       run after a chip reset.
     - serious
     - The chip reset requests the pass on the free clock and the BIST
       gate opens for it. The Power section now says so.
     - every bench run, which starts with the initialization pass; the
       four-state run from reset on the final netlist
     - every bench run passes and the four-state run passes on the final netlist in make signoff at bc6e2c7
   * - CR-3
     - A gate that closes while a macro's enable register still holds 1
       would leave the macro enabled in every idle cycle.
     - serious
     - The enable registers load 0 in the cycle after each access, on the
       ungated branch or behind a fine-grain gate that stays open while an
       enable is high. The specification says so.
     - own SRAM-enable check on the final netlist (``workload`` and idle)
     - no enable without an access on any macro, final netlist in make signoff at bc6e2c7
   * - CR-4
     - Shared wrappers and the logic that wakes a gated unit had no branch.
       Behind a closed gate a queued record would never be released and a
       host access at idle would get no clock.
     - serious
     - The specification gives each unit's branch. Every wake-up source,
       the host side and the macro wrappers are on the ungated branch.
     - bench runs ``idle`` (a lone spike with every gate closed),
       ``quarter_contiguous``, ``quarter_interleaved`` and ``registers``
     - the four runs pass in make signoff at bc6e2c7
   * - CR-5
     - In test mode the digitizer, SPI and event trees are fed from
       ``clk_core`` through muxes, and their arrivals were not set, so a
       chain crossing from one tree to another could miss hold. The 1.2 ns
       shift-mode allowance had no stated source.
     - serious
     - Shift-mode hold is repaired at both corners in a session of its own
       at global route. The allowance is sign-off's rule for port
       registers (3% of the 40 ns shift period), now given as such.
     - sign-off hold in shift mode at the fast and slow corners; own scan
       shift simulation on the final netlist
     - shift-mode hold passes at every corner (+0.028 ns at fast) and the scan shift passes on the final netlist in make signoff at bc6e2c7
   * - CR-6
     - The spread target was set at the slow corner with placement
       parasitics only, and "not rerouted" could not be checked.
     - moderate
     - ``make clock-skew`` reports the spread at both corners on the
       finished database with extracted wires. Clock buffers are placed
       before global routing, and the ECO reroutes a clock net only where a
       repaired cell on it moved.
     - own clock-skew script at slow and fast on the finished database;
       sign-off setup at slow and hold at fast
     - spread of register arrivals 0.856 ns at slow and 0.409 ns at fast on the finished database of bc6e2c7 (1.047 and 0.395 ns at 0576ea9, 3.43 and 1.29 ns at bffe0c9), over the plan's 0.5 ns at slow; setup and hold pass with it. Release 1.1 (make signoff of 7a1ab48): 1.013 ns at slow and 0.435 ns at fast, 0.419 ns at slow at its tree stage; still over the plan
   * - CR-7
     - Delay behind a gate makes its clock pin early, so its enable path
       loses that time, which hold repair cannot give back.
     - moderate
     - Enable paths are clock-gating setup checks, repaired by the setup
       repair with every other path. The specification says so.
     - sign-off setup at slow, which times clock-gating checks
     - the supervisor gate's enable missed by 0.655 ns at global route at b6e4c55; from 42c44cc a root gate's balance delay stands ahead of its clock pin, and setup passes at every corner in make signoff at bc6e2c7 (+0.075 ns); closed
   * - CR-8
     - Event registers are clocked behind the divider, about 1 ns after
       their ``clk_core`` sources, which races at the fast corner.
     - moderate
     - The flow puts fixed delay cells on the event registers' data and
       scan inputs and one at each event pad, from the tree stage on, and
       sign-off times the crossing at each corner alone.
     - sign-off hold in functional mode at the fast corner
     - five cells left the core reset's removal at three event registers 0.379 ns short at slow after detailed route at 271be7e; the ECO adds a delay cell at each event register pin that misses at slow (f8c0c90), and hold passes at both corners in make signoff at bc6e2c7; closed. From release 1.1 the divider takes an early tap, the event registers sit 0.35 ns ahead of their sources at slow with no delay cell, and the ECO added none in make signoff of 7a1ab48
   * - CR-9
     - A sorter reset issued at idle would not reach state behind closed
       gates.
     - moderate
     - The array and supervisor gates are held open while the sorter reset
       is asserted. The front end takes no sorter reset.
     - bench run ``resets`` (sorter reset inside a burst); ``sorter_idle_reset`` in ``make bench`` and on the final netlist (sorter reset at idle, with the 30 RTL gates watched closed)
     - ``resets`` passes in make signoff at bc6e2c7; ``sorter_idle_reset`` passes on the RTL and, in make signoff of 721ba5d (release 1.3), on the final netlist, and fails there with the array gate held open
   * - CR-10
     - Minor: the ungated root does not sit behind a gate cell as the
       others do, the trunk's edge has no corner, and the macro lead and
       the second delay cell at the macro inputs both give hold.
     - minor
     - Left as planned. The ungated branch is balanced to the others by
       delay at its tree roots, and the trunk's edge is given at the slow
       corner.
     - own clock-skew script; sign-off hold at macro inputs
     - not changed

Clock tree review for release 1.1
---------------------------------

The clock-tree section of the specification, as changed for release 1.1
(buffers 250 um apart, tree buffers sized by load, the event divider on an
early tap, delay cells trimmed after legalization, and clock-pin repair by
sizing up), was reviewed once before the tree was built into a full run.
The reader had no part in the change and was given the requirements and
the changed specification only. The findings below are listed as found.
Where the fix column names a change, it is in the specification as it
stands. The result column names the run and commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - CT-1
     - In scan shift the registers behind the root gates and the gates in
       the RTL would get no clock, since only synthesis gates were said to
       take ``scan_en`` as their test enable.
     - serious as read
     - None in the design: every gate, root and RTL gates included, is the
       same clock-gate wrapper with its test enable on ``scan_en``. The
       Test section now says so.
     - own scan shift through every chain on the final netlist
     - the scan shift passes on all eight chains of the final netlist in make signoff of 7a1ab48
   * - CT-2
     - Nothing set or bounded the lead of the macro clock pins; they share
       nets with gate clock pins and could lead by a gate and a subtree.
     - moderate
     - Each macro clock pin is a leaf of its own in the balance, aimed
       0.3 ns ahead of the target with its own delay cells. The
       specification now says so.
     - own clock-skew script, macro table at both corners; sign-off hold
       and setup at the macro pins and output registers
     - macro clock pins 3.342 to 3.828 ns at slow and 1.388 to 1.544 ns at fast on the finished database of 7a1ab48; sign-off setup (+0.296 ns) and hold (+0.058 ns) pass, no macro path among the worst
   * - CT-3
     - The event registers' hold rests on a lead set at the slow corner;
       at the fast corner with 5% OCV it may come to nothing.
     - moderate
     - Left as planned: the event registers are not padded, and hold repair
       leaves their data alone only because the two-corner session times
       the divided clock wrongly. Sign-off times each corner alone.
     - sign-off hold in functional mode at the fast and slow corners; own
       clock-skew script (``evt_clk`` row) at both corners
     - event registers at 3.422 ns at slow and 1.368 ns at fast, against core means of 3.772 and 1.502 ns; sign-off hold passes at every corner in both modes (+0.058 ns worst, on a core scan path) in make signoff of 7a1ab48; the event pads take three delay cells each
   * - CT-4
     - A fine-grain gate's enable loses the delay behind the gate, with no
       bound, which the setup repair may not recover on an enable from
       another unit.
     - moderate
     - Left as planned. Gating checks are setup checks at sign-off.
     - sign-off setup at slow, which times clock-gating checks
     - sign-off setup +0.296 ns at slow in make signoff of 7a1ab48, set by a clock-gating check (a supervisor gate)
   * - CT-5
     - With every fourth channel enabled the front-end gate never closes,
       and the plan did not say that both quarter maps are held to the
       limit.
     - moderate
     - Both maps are run and each is held to 45%; the Power section now
       says which is the harder one.
     - ``make power`` (``quarter_contiguous`` and ``quarter_interleaved``)
       on the final netlist
     - 33.7% and 40.9% of full load on the final netlist in make signoff of 7a1ab48
   * - CT-6
     - The test-mode clock muxes' ``clk_core`` source and the falling-edge
       chain heads' arrival in shift mode were not stated.
     - moderate
     - Left as built: each mux takes ``clk_core`` from a leaf of the
       ungated tree.
     - sign-off port-register skew and hold in shift mode at every corner;
       own scan shift
     - shift-mode hold +0.058 ns at fast and +0.262 ns at slow, the port and clock checks pass, and the scan shift passes, in make signoff of 7a1ab48
   * - CT-7
     - The plan did not say whether a sorter reset or BIST clears the event
       divider, which would cut an ``evt_clk`` cycle short.
     - moderate
     - None in the design: only the chip reset clears the divider. The
       specification now says so.
     - bench runs ``resets`` and ``bist``
     - ``resets`` and ``bist`` pass in sign-off's bench and on both netlists from four starting states in make signoff of 7a1ab48
   * - CT-8
     - The list of what runs at idle left out the delay cells ahead of the
       root gates, the event divider's tap, mux, pad buffer and tree, and
       the ``A_BIST_CLK`` pins.
     - minor
     - The Power section now lists them.
     - ``make power`` (``idle``) on the final netlist
     - idle 13.4% of full load on the final netlist in make signoff of 7a1ab48
   * - CT-9
     - The queue's control gate stays open at idle while records are
       queued.
     - minor
     - Left as designed; the idle run starts from the stopped digitizer
       that the testbench gives.
     - ``make power`` (``idle``) on the final netlist
     - idle 13.4% of full load on the final netlist in make signoff of 7a1ab48
   * - CT-10
     - The ECO's clock-pin repair reads slew at the slow corner (0.2 ns)
       where the limit is 150 ps at the typical corner, leaves gate and
       macro pins out, and reports the spread only before each round.
     - moderate
     - Left as planned: 0.2 ns at slow lies below 150 ps at typical on
       this kit, and sign-off judges every clock pin. The spread after the
       last round is the clock-skew report on the finished database.
     - sign-off clock-pin slew at the typical corner; own clock-skew script
       on the finished database
     - sign-off clocks 16 of 16 and electrical 19 of 19 in make signoff of 7a1ab48; the register spread is 1.013 ns at slow, over the plan (see the register spread record)
   * - CT-11
     - The sizing bins leave no margin for routed load, so a weak leaf may
       move more after routing.
     - minor
     - Left as planned, with the ECO's upsizing for a pin over 0.2 ns.
     - sign-off clock-pin slew; own clock-skew script on the finished
       database
     - sign-off clocks 16 of 16 and electrical 19 of 19 in make signoff of 7a1ab48; the register spread is 1.013 ns at slow, over the plan (see the register spread record)
   * - CT-12
     - Insertion delay and OCV on paths between branches were not
       budgeted, and "the five branches start alike" was wrong.
     - minor
     - The sentence is corrected. Paths between branches are judged by
       sign-off setup with 5% OCV.
     - sign-off setup at slow
     - sign-off setup +0.296 ns at slow in make signoff of 7a1ab48, set by a clock-gating check (a supervisor gate)
   * - CT-13
     - The trunk of four buffers did not follow the core's size.
     - minor
     - None in the flow, which sets the trunk's stages from the core; the
       specification now says so.
     - own floorplan check; sign-off clock checks
     - the floorplan check passes on the finished database in make signoff of 7a1ab48
   * - CT-14
     - Macro hold was stated at the slow corner only, and macro enables
       take shifted data during scan shift.
     - minor
     - Left as planned; macro contents are not kept through scan test.
     - sign-off hold at the macro inputs at the fast corner
     - sign-off hold at fast +0.058 ns in both modes in make signoff of 7a1ab48
   * - CT-15
     - The BIST gate might close before the macro enables settle at the end
       of a BIST run or the initialization pass.
     - minor
     - Left as designed; the enables load 0 in the cycle after each access,
       behind a gate that stays open while an enable is high.
     - bench run ``bist``; own SRAM-enable check
     - ``bist`` passes, the netlist BIST reads ``BIST_FAIL`` 000, and the SRAM-enable check passes on the final netlist in make signoff of 7a1ab48
   * - CT-16
     - The gate enable table does not list the sorter and port resets.
     - minor
     - Left as designed; the gate covers are asserted in the RTL.
     - bench run ``resets``
     - ``resets`` and ``bist`` pass in sign-off's bench and on both netlists from four starting states in make signoff of 7a1ab48
   * - CT-17
     - The crossings' ``set_max_delay`` could count clock latency.
     - minor
     - None: every crossing's constraint ignores clock latency
       (``-ignore_clock_latency``).
     - sign-off crossings and exceptions checks
     - crossings 8 of 8 and exceptions 3 of 3 in make signoff of 7a1ab48
   * - CT-18
     - The rule for a balance share was worded backwards.
     - minor
     - Reworded: no share exceeds what the latest leaf below it needs.
     - \-
     - reworded

Spare pool review for release 1.2
----------------------------------

The specification's section on spare cells and metal revisions, with the
clock-pin repair and the order of a repair round, was reviewed once before
release 1.2 was built in full. The reader had no part in the plan and was
given the requirements and the changed specification only. The findings
below are listed as found. Where the fix column names a change, it is in
the specification or the scripts as they stand. The result column names the
run and commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - SP-1
     - A 100 um reach over about 1.9 mm² of rows needs at least about 85
       clusters, about 3% of the cells, against the 1 to 2% planned; the
       plan did not choose between the reach and the share.
     - serious
     - The reach is kept and the share follows from it. Every cluster keeps
       every kind, so the pool is larger than planned; the release record
       states both shares.
     - own spare pool check (``make spare-pool``)
     - 143 clusters, 1,859 cells: 3.41% of the standard cells and 2.77% of their area on the finished database of the trial build of ac0be87, whose inputs are release 1.2's
   * - SP-2
     - The gaps beside the macros may be too narrow for a cluster, leaving
       cells in the centre channel far from any cluster, and the stage may
       stop.
     - serious
     - None in the plan: clusters stand wherever a candidate place is
       clear, and the stage stops if a row sample has none within reach.
     - ``make spares``; own spare pool check on the finished database
     - 143 clusters placed; every standard cell within 94.6 um of a cluster's centre (median 54.8 um) on the finished database of the trial build of ac0be87, whose inputs are release 1.2's
   * - SP-3
     - Straight-line distance between centres is not route length, and the
       second cell of a kind comes from a farther cluster.
     - moderate
     - Left as planned; the specification states what the check does not
       see. Release 1.3's ECO reports each cluster used and its distance.
     - release 1.3's ECO report
     - each spare stood 19.1 to 196.6 um from its point of use in make signoff of 721ba5d (release 1.3)
   * - SP-4
     - Removing the cluster nearest to the most cells might leave every cell
       within 100 um of another, so the fault copy could pass.
     - moderate
     - None needed as built: the check is seen to fail on that copy.
     - ``make spare-pool-fault``
     - fails at 146.1 um with cluster 68 removed, on the trial placement of 03c75c0
   * - SP-5
     - A spare flop taken into use has no clean way onto the clock tree,
       and the plan did not say which reset it takes.
     - serious as read
     - Left as planned: release 1.3 uses no spare flop. A later change that
       needs one must take a leaf with room and the chip reset.
     - release 1.3's ECO, which uses none
     - no spare flop in use in make signoff of 721ba5d (release 1.3); the 143 stay on no chain and no clock
   * - SP-6
     - No worked case showed that a 16-bit change fits the pool, and the
       query for the nearest spare did not say nearest to what.
     - moderate
     - Release 1.3's change covers four 16-bit counters; each spare is
       taken from the cluster nearest to the cell that it serves.
     - release 1.3's ECO report
     - the change took 33 spares from 8 clusters (30 for the logic, two buffers for fanout and one against an antenna) in make signoff of 721ba5d (release 1.3)
   * - SP-7
     - A fix rests on long nets driven by small spares.
     - moderate
     - Left as planned; setup and hold are judged after the change.
     - sign-off setup and hold of release 1.3
     - on a trial ``electrical`` first failed on the drop-gap overflow, which one spare multiplexer drove into 20 loads against the fanout limit of 8, and passed once the change split it with two spare buffers (17b8119); in make signoff of 721ba5d (release 1.3) ``slack`` passed with setup +0.229 ns and hold +0.067 ns, and ``electrical`` 19 of 19
   * - SP-8
     - A new route may need an antenna diode, which a metal-only change
       cannot add.
     - moderate
     - The specification says an antenna on a changed net is mended by its
       route.
     - sign-off antenna check of release 1.3
     - on a trial sign-off's ``antenna`` first read 306.61 against 200 on Metal4 at ``spare_42_inv1/A``, the event-drop enable's new load, and passed once the change joined a free spare buffer's input of the same cluster to that net for gate area (17b8119); the specification now says so. ``antenna`` passed in make signoff of 721ba5d (release 1.3), and the kit's deck found no marker on its GDS
   * - SP-9
     - The plan did not say whether the Activ and GatPoly fill is kept, and
       new metal fill beside a new net is not in the extraction.
     - moderate
     - The same fill script runs again on the changed layout: device fill
       follows the cell outlines, which do not change, and metal fill is
       taken tile by tile from each layer's shapes.
     - own mask comparison of release 1.3 against release 1.2
     - the mask comparison in make signoff of 721ba5d (release 1.3) found Metal1 to Metal5, Via1 to Via4 and the fill of Metal2 to Metal5 changed, and no layer below Metal1
   * - SP-10
     - A comparison that fails only below Metal1 lets a change to the grid
       or the top metals pass.
     - serious
     - The mask comparison lists every layer that differs, and sign-off's
       frozen check holds TopMetal1 and TopMetal2 with the pins and the
       outline.
     - own mask comparison; sign-off ``frozen`` on release 1.3
     - in the same comparison TopMetal1, TopMetal2 and their vias were unchanged, and sign-off's ``frozen`` passed 5 of 5 items in make signoff of 721ba5d (release 1.3)
   * - SP-11
     - Nothing named rechecks the northeast keep-out after a metal change.
     - moderate
     - The floorplan check runs on release 1.3's finished database, as on
       every release.
     - own floorplan check in make signoff of release 1.3
     - the floorplan check passed on the finished database in make signoff of 721ba5d (release 1.3), with no row, instance, wire or via below TopMetal2 in the keep-out
   * - SP-12
     - The clock text said every clock net is routed once, while the ECO
       rounds add clock-pin buffers and route clock nets again.
     - minor
     - Reworded in the specification.
     - \-
     - reworded
   * - SP-13
     - The routed SPEF read again in a round may be stale for nets that the
       round made, and a wider cell may move its neighbours.
     - moderate
     - None in the flow: new and changed nets take a placement estimate,
       and only new and resized cells move in legalization.
     - sign-off parasitics and timing
     - ``parasitics`` 3 of 3 and setup +0.229 ns at slow on the trial build of ac0be87, whose inputs are release 1.2's
   * - SP-14
     - The 0.17 ns bound at slow leaves little room under 150 ps at typical
       on a leaf whose wire sets the slew.
     - moderate, as found in trial builds
     - The last ECO round sizes no leaf driver up and buffers every
       register of a leaf that has a slow one, since nothing checks after
       it.
     - sign-off ``clocks`` at the typical corner
     - missed in two trial builds (152.8 ps, then 164.6 ps at typical on a BIST background leaf whose other registers were left on the rerouted wire); with the last round sizing no driver up and buffering every register of a slow leaf (6cf93d5), ``clocks`` passes 16 of 16 items (124.7 ps at most at typical) in the full sign-off run of the trial build of ac0be87, whose inputs are release 1.2's
   * - SP-15
     - Delay cells "at event register pins" seemed to contradict the plan
       that event data takes none.
     - minor
     - Reworded: data, reset and scan pins of event registers that miss
       hold at slow.
     - \-
     - reworded
   * - SP-16
     - The RTL change was to be written in place, where an ECO keeps the
       frozen design's sources and applies patches to a copy; the base
       rebuild was not shown to be exact.
     - serious
     - The specification now keeps the change as patches in ``eco/``
       applied to a copy, and the base is rebuilt from release 1.2's own
       sources at the same thread count.
     - sign-off ``frozen`` of release 1.3 against its rebuilt base; own mask
       comparison
     - in make signoff of 721ba5d (release 1.3) the base was built from release 1.2's sources on 8 threads and its sign-off figures equal release 1.2's; ``frozen`` passed 5 of 5 against it and the mask comparison found no layer below Metal1 changed
   * - SP-17
     - The plan did not say what ``METAL_REVISION`` reads in release 1.3.
     - moderate
     - The specification now says that release 1.3 moves bit 0 to its
       tie-high, so that the field reads 1.
     - release 1.3's bench, which expects 1; own spare pool check, which
       reports the revision that the ties set
     - sign-off's bench on the changed copy passes 12 of 12 runs reading revision 1, and the spare pool check reads revision 1 in make signoff of 721ba5d (release 1.3)
   * - SP-18
     - The revision check did not check that each tie drives exactly one
       bit, that the cells are FIRM and dont_touch, or that the opposite
       output is open.
     - moderate
     - The check now requires each pair FIRM and dont_touch, exactly one of
       the two driving a load, and no two bits on one net.
     - own spare pool check
     - the check passes on the finished database of the trial build of ac0be87, whose inputs are release 1.2's, reading revision 0
   * - SP-19
     - On release 1.3 the pool check fails by design on the spares in use.
     - moderate
     - The check takes the ECO's list of spares used (``SPARES_USED``),
       requires each of them to drive a net, and judges the rest as free
       spares.
     - own spare pool check of release 1.3
     - the check with the ECO's list passes (33 spares in use, revision 1) in make signoff of 721ba5d (release 1.3), and it failed without the list on an earlier trial
   * - SP-20
     - ``tie1`` is a tie-low cell, and the pool has no tie-high, so a
       constant 1 costs an inverter.
     - minor
     - Left as planned; the kinds ``tie0`` to ``tie2`` are the cluster's
       three tie-low cells, as the specification's table says.
     - \-
     - left as planned

Clock routing review for revision B
-----------------------------------

The clock-routing plan of the specification's clock-tree section, as
written for revision B (the tree judged on its own global route, the
layers and rule of each level, no clock net routed first, the hold-cell
budget and the ECO's bound on the latest register), was reviewed once
after its first trials at global route. The reader had no part in the
plan and was given the requirements and the changed specification only.
The findings below are listed as found. The result column names the
trial and what it showed, and the result of release 2.0's build (make
signoff of 98073ac). The trials are in the clock-routing record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - CK-1
     - The tree builder still lays clock nets across macro rows, which block
       every vertical layer. The routed balance then sees the detour and
       pads every other branch to it, which costs delay cells that run at
       idle and hold on paths between branches.
     - serious
     - Sinks are split by band ahead of the tree builder, and the tree
       stage lists every clock net routed over 1.5 times its
       half-perimeter and stops on one across a macro row.
     - tree-stage detour list; clock skew report at global route and on
       the finished database
     - closed: 0 clock nets across a macro row at the first global route
       of the trial build of 636d26e (21 over 1.5 times), against 15 on main's tree, which
       the check stopped; in make signoff of 98073ac (release 2.0) 0 of
       2,339 clock nets across a macro row, 21 over 1.5 times
   * - CK-2
     - Nothing rebalances what changes after the tree stage's route (its
       own repairs, the clock-pin repair ahead of global routing, a fresh
       global route, extraction, the ECO), and "near 0.5 ns" at global route
       is no figure.
     - serious
     - The global-route stage reports the spread on its own estimate,
       with clock-net wire factors, and stops at over 0.5 ns or any
       overflow. The first ECO round balances on the extracted wires.
     - clock skew report at the tree stage, at global route and on the
       finished database
     - trial build of 636d26e: 0.570 ns at global route (no gate yet), 0.716 ns
       extracted, 0.675 ns after the balance round; the gate is in the
       flow from b8bdec4. Release 2.0 (make signoff of 98073ac): 0.356 ns
       at global route, 0.605 ns extracted, 0.571 ns after the balance
       round; the plan's 0.5 ns is missed
   * - CK-3
     - The clock-pin repair just ahead of global routing judges slew on the
       placement estimate and moves arrivals without bound or rebalance.
     - moderate
     - Open. In trial 2 it sized up three tree buffers and added no
       buffer, as in the baseline.
     - global-route stage log; clock skew report at global route
     - trial 2: 15 pins, 3 sizes, 0 buffers; release 2.0: 5 pins over
       0.2 ns at slow, 1 size, 0 buffers
   * - CK-4
     - The event tap is chosen on the placement estimate against that
       estimate's target, while the tree is balanced on routed wires, so the
       event registers may come out later than planned against the core
       registers that feed them.
     - serious
     - The tap is chosen on the routed estimate, from the trunk where no
       net of the ungated tree is early enough, and the tree stage times
       hold from clk_core into evt_clk at fast alone.
     - clock skew report (evt_clk against clk_core registers); sign-off
       hold at fast on core to event paths
     - trial build of 636d26e: tree stage +0.180 ns at fast into evt_clk;
       release 2.0: tree stage +0.156 ns, sign-off hold at fast +0.152 ns
       at least on every path from clk_core into evt_clk
   * - CK-5
     - The balance is set at slow only, and delay cells shrink at fast where
       wire delay does not, so a padded leaf can beat a detoured one at fast
       and break hold. The 623 budget is not said to be a cap or a check.
     - serious
     - The tree stage's hold repair runs with the slow and fast corners
       loaded, on the routed estimate, and the global-route stage repairs
       hold in both modes. The budget is an aim that the trials report,
       not a limit of the repair.
     - hold cell counts per stage; sign-off hold at fast in both modes;
       clock skew report at fast
     - trial build of 636d26e: 341 hold cells at the tree stage with the chains stitched
       again by leaf (aim under 623), met; hold at fast +0.110 ns in both
       modes on the finished database (flow's figure). Release 2.0: 311
       hold cells at the tree stage, sign-off hold at fast +0.113 ns in
       both modes
   * - CK-6
     - In shift mode the digitizer, SPI and event registers take clk_core
       through their clock muxes at arrivals the plan does not give, and
       chains stitched by position mix them with core registers.
     - moderate
     - The muxes' test inputs take early taps, so that the digitizer,
       SPI and event registers reach the common target in shift mode.
       Found by sign-off's port skew in shift mode (1.316 ns against
       1.2 ns on the build of 022927b).
     - sign-off hold in shift mode; own scan shift on the final netlist
     - build of 022927b: clocks failed on shift port skew; trial build
       of 636d26e: clocks 16 of 16; release 2.0: clocks 16 of 16, shift
       port skew 0.354 ns at most, scan shift passes on the final netlist
   * - CK-7
     - The ECO's clock-pin bound of 0.17 ns at slow leaves about 12 ps
       against 150 ps at typical, and less on long routed leaves.
     - moderate
     - None in the plan. Sign-off's clock slew check at typical judges it.
     - sign-off clocks check
     - release 1.3: 124.7 ps at most; release 2.0: 103.7 ps at most,
       0 of 7,294 pins over
   * - CK-8
     - The ECO bounds only the latest register. Upsizing makes registers
       earlier without limit, partial-leaf buffers split a leaf, and the
       spread is printed only before each round.
     - moderate
     - Each ECO round but the balance keeps the earliest and the latest
       register within 0.05 ns, and reports the spread before its changes
       and after its route.
     - ECO round logs; clock skew report on the finished database
     - trial build of 636d26e: second round moved the extremes by 1 ps;
       release 2.0: the same
   * - CK-9
     - The size break points (45 and 90 fF) leave leaves near the ECO's slew
       bound, which the ECO then sizes up after the balance.
     - minor
     - Open.
     - count of clock resizes in each ECO round
     - release 2.0: 6 clock sizes in the first ECO round, 0 in the
       second; open
   * - CK-10
     - The plan does not say which registers the spread counts, and the
       event divider is early on purpose.
     - minor
     - The clock skew report counts register clock pins and leaves out
       clock gates and every register that drives a clock, the divider
       among them. The specification now says so.
     - own clock skew script
     - stated
   * - CK-11
     - No idle clock-power figure is planned, and padding the ungated
       branch to a late gated subtree adds delay cells that run at idle.
     - moderate
     - The clock power estimate is read at the tree stage and at global
       route. Idle power on the final netlist judges the result.
     - own clock power estimate; own idle and quarter power runs
     - release 2.0: estimate 6.054 mW at the tree stage, 6.269 mW at
       global route, 6.260 mW finished; idle 12.7% of full load
   * - CK-12
     - The slew repairs act on register clock pins only, not on clock gate,
       macro and pad-buffer clock inputs.
     - minor
     - None in the plan. Sign-off's clock slew check covers every clock pin.
     - sign-off clocks check
     - release 1.3: pass; release 2.0: clocks 16 of 16

Clock plan review for release 2.0
---------------------------------

The clock plan as changed for release 2.0 (clock-net wire factors, bands,
taps on the routed estimate, test clock taps, chains stitched by leaf, the
ECO balance and bound, hold after each ECO route, the held outline) was
reviewed once, before its first full build. The reader had no part in the
plan and was given the requirements and the changed specification only.
The result column names the build that covers each item, release 2.0's
among them (make signoff of 98073ac), or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - CR-1
     - Branches are balanced at slow only. Delay cells and buffer-and-wire
       branches scale differently to fast, and OCV on the unshared clock
       delay adds to that, so paths between branches can miss hold at fast.
     - serious
     - Hold repair at fast in both modes after each ECO route. A fast-corner
       spread limit and balancing for both corners were not adopted.
     - sign-off hold at fast, both modes; clock skew report at fast
     - trial build of 636d26e: +0.110 ns at fast in both modes (flow's
       figure); release 2.0: sign-off +0.113 ns at fast in both modes,
       register spread 0.188 ns at fast
   * - CR-2
     - The 0.05 ns ECO bound can block the slew repair on the latest or
       earliest leaf, and the pin then fails the 150 ps limit at typical.
     - serious
     - Open as planned. Each round lists the clock pins left slow for the
       bound.
     - ECO round logs; sign-off clocks check at typical
     - trial build of 636d26e: 0 pins left slow in either round;
       release 2.0: the same
   * - CR-3
     - The ECO balance and the bound do not say which registers they
       cover, so the early divider could be delayed.
     - serious
     - The balance uses the tree stage's leaves, which leave out the
       divider and every register that drives a clock; the specification
       now says so.
     - ECO round log; sign-off hold into evt_clk at fast
     - stated; divider not among the balanced leaves
   * - CR-4
     - A slew bound of 0.17 ns at slow does not ensure 150 ps at typical on
       wire-dominated leaves.
     - moderate
     - None in the plan. Sign-off judges every clock pin at typical.
     - sign-off clocks check
     - release 2.0: 103.7 ps at most at typical, 0 of 7,294 pins over
   * - CR-5
     - The test taps run in every cycle and count at idle, and ECO delay at
       gates could run at idle too.
     - moderate
     - Open. The three test-tap chains draw about 0.04 mW at typical on the
       estimate (trial build of 636d26e). Gating them with test_mode was
       not tried. ECO delay goes behind fine-grain gates, as at the tree
       stage, and the specification now says so.
     - idle power on the final netlist
     - release 2.0: idle 12.7% of full load; the four test-tap buffers
       draw 0.029 mW in every run (power note); not gated
   * - CR-6
     - The taps are chosen on the estimate and never checked again.
     - moderate
     - Sign-off's port skew in shift mode and hold into evt_clk at fast
       judge them on the final database.
     - sign-off clocks and slack
     - release 2.0: clocks 16 of 16 (shift port skew 0.354 ns at most);
       hold at fast +0.152 ns at least into evt_clk
   * - CR-7
     - The ECO sequence has no stated number of rounds, stop rule or
       recovery, and a round that breaks the bound stops the build.
     - moderate
     - Two rounds, as before; a broken bound stops the build with its
       reports written. No automatic recovery.
     - ECO round logs
     - open as stated
   * - CR-8
     - The hold repair has two setup guards (0.2 and 0.15 ns), no fallback
       for endpoints it cannot repair, and the shift session cannot see
       functional setup.
     - moderate
     - Open. Functional setup is kept by the functional session after the
       shift session's cells are in.
     - sign-off slack in both modes
     - trial build of 636d26e: setup +0.259 ns (func), +4.941 ns (shift); release 2.0:
       +0.363 ns (func), +4.920 ns (shift)
   * - CR-9
     - The clock-net wire factors were fitted on a tree without bands.
     - moderate
     - Fit again from a build with bands.
     - make wire-correlation CORRELATION_NETS=clock on a routed build
     - measured on the trial build of release 2.0's inputs, whose
       databases equal the release build's byte for byte: trunk
       0.773, upper 0.942, leaf 0.960 against the 0.777, 0.951 and 0.968
       in use; the scaled estimate's register error is -0.082 to +0.045 ns
       (p10 to p90) with no level bias, so the factors were left as they
       are
   * - CR-10
     - The order of the restitch against the tree stage's global route and
       later leaf splits is not stated.
     - moderate
     - The restitch runs after the tree is legalized and before the stage's
       first global route; the specification says so.
     - make hold-cells per stage; scan shift on the final netlist
     - trial build of 636d26e: 341 hold cells at the tree stage, 830 in all
       on the finished database; release 2.0: 311 and
       664, scan shift passes on the final netlist
   * - CR-11
     - Strips from south to north give first links over 1 mm from the
       heads, with one sg13g2_buf_4.
     - minor
     - Open. Links over 200 um get a buffer at the driver.
     - sign-off electrical checks
     - release 2.0: electrical 19 of 19
   * - CR-12
     - Band feeds run longer than the 250 um buffer spacing and their slew
       is checked only at register pins.
     - minor
     - None. Sign-off's clock slew check covers every clock pin.
     - sign-off clocks check
     - release 2.0: clocks 16 of 16
   * - CR-13
     - The floorplan text was not derived again for the held outline.
     - minor
     - Open.
     - floorplan check
     - open
   * - CR-14
     - Shift-mode port delays and uncertainty are not in the reviewed
       sections, and capture-mode hold is not timed.
     - minor
     - The shift mode's constraints hold them. Capture mode is not timed.
     - sign-off in shift mode
     - open as stated

Design review
=============

The plan was reviewed before design work in three readings that each had
only the requirements, the plan and the locked limits and hunted one kind
of failure, and in a fourth reading with no set focus. A second reading of the
plan added the cases S1 to S6. Every row of the first three tables held for
the plan as it then stood, and its fix is in the specification. Findings that
the review called lesser, or answered with a statement in the specification,
are listed as minor (L1 to L10). The closure table holds the cases found during
closure (C1 to C15), each from a run record or, where the row says so,
from reading the RTL. The plan of release 1.2 was reviewed in the same way,
and its findings are S0 to S4 of that release, cited elsewhere as 1.2-S0
to 1.2-S4 so that they are not taken for the second reading's S1 to S6.
The last column names the bench
run (``+test=NAME``) or the flow run that covers each row.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Neighbour-sector candidates were compared in their own chamber's
       coordinates. A seed at +4000 in sector 5 predicting +4200 never finds
       its partner near -3992 in sector 6, and a wrong sector-6 candidate
       can win.
     - serious
     - Predictions kept at 15 bits, unsaturated. Candidates of sectors k-1
       and k+1 are moved by the station's sector pitch before comparison.
     - ``sector_edges`` (every edge and the 11/0 wrap, against the model)
   * - R2
     - A pair spanning sectors 5 and 6 is found by both seeds one cycle apart,
       so every boundary-crossing muon was sent twice.
     - serious
     - Groups are held one cycle, and a next-cycle group that shares a
       segment is merged into the held one and removed (see S2).
     - ``merging``
   * - R3
     - The latency bound was stated from any segment of a track. A
       previous-crossing partner reaches the track 49 cycles after it, so a
       bench measuring from every segment fails by design.
     - serious
     - Latency counts from the seed segment to the track it leads (23 edges).
     - ``latency_crossings`` (wrap matches, figure from seeds), ``workload``
   * - R4
     - Cross-wheel cancellation compared seed positions of different stations,
       so no threshold both cancels a split muon and spares two near ones.
     - serious
     - Every track carries its MB2 position (measured or predicted), and the
       exchange compares that.
     - ``exchange`` (neighbour wheels modelled)
   * - R5
     - A straight four-station muon gave only three-station candidates.
     - medium
     - Candidates that share a segment merge transitively. On a conflict in
       one station the nearer match stands.
     - ``merging``
   * - S1
     - The MB2 position was sent in the MB2 chamber's own coordinates. With a
       pitch of 8000, a track of sector 4 said -3900 where the muon was at
       +4100, and cancellation deleted a real track about 8000 units away.
     - serious
     - MB2 match positions are moved into the seed's sector by the matcher
       (MB2's pitch), and MB2 predictions from MB3 by the spine's copy of
       MB2's pitch. Both are carried at 15 bits in the track and the
       exchange word.
     - ``merging``, ``exchange``
   * - S2
     - A muon with MB1 and MB2 in sector k and MB3 and MB4 in sector k+1 gave
       two tracks, or lost MB4, under the previous-pair drop.
     - serious
     - Cross-cycle merge into the held groups before ranking, latency 23.
     - ``merging``
   * - S3
     - An MB3-MB4 track without MB2, found only by the MB4 seed, had no MB2
       position, since MB3's prediction was discarded.
     - serious
     - Each store entry keeps its segment's inner prediction (written two
       edges after the entry), returned in the match record.
     - ``merging``
   * - S4
     - A link raising ``seg_frame`` every 8 cycles kept the frame count below
       12, so table access never got a slot and the APB hung.
     - serious
     - A wait counter in ``table_access``. After 28 cycles without a slot the
       next cycle is taken and its segments are dropped and counted.
     - ``table_stuck``, ``frame_errors``
   * - L1
     - A slot that received no segment for eight crossings would keep an
       entry whose 3-bit tag matches the current crossing again.
     - minor
     - Each slot is rewritten in its frame cycle of every crossing, with
       valid low where no segment came.
     - ``random`` and ``workload``, every output against the model
   * - L2
     - The plan did not say whether cancellation acts before or after the
       best two are chosen, nor whether a cancelled track is replaced.
     - minor
     - The best two are chosen before cancellation, and a cancelled one is
       not replaced.
     - ``exchange``
   * - L3
     - The plan did not say which angle is compared with the candidate's.
     - minor
     - The predicted angle (the seed's corrected angle plus the table's
       angle step) is compared with the candidate's angle against the
       station's angle threshold.
     - ``random`` (window and angle limits, one inside and one outside)
   * - L4
     - Choosing the window depth by cell count was challenged.
     - minor
     - None. The requirements name the window depth as the sizing parameter,
       with 1 to 3 accepted, and the function is defined at each value.
     - cell counts of the first synthesis (*Window depth from the first
       synthesis*, 2533832)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Table access waited for an idle lane. A link stuck valid or
       ``seg_frame`` stuck high starved it and ``apb_pready`` stayed low,
       and the two lane copies could be written cycles apart.
     - serious
     - Table access owns frame cycles 12 to 27 on both lanes at once, and the
       frame counter restarts only on a rising edge.
     - ``table_stuck`` (stuck link, stuck frame, ``presetn`` during a write)
   * - E2
     - Gated store and threshold registers kept power-up values through
       reset, since their gates stayed closed.
     - serious
     - The clock gate of every register with a reset opens while its domain
       is in reset.
     - ``core_reset``, ``both_resets``, gate-level runs from random and
       all-ones starts, the four-state reset run
   * - E3
     - A fully synchronous reset took effect late and needed a running clock,
       and ``trk_valid`` could be high with ``rst_n`` low.
     - serious
     - Two-stage DFFASRHQNx1 synchronizers, stated edge counts and minimum
       lengths.
     - ``core_reset``, ``apb_reset``, ``both_resets``
   * - S5
     - The synchronizer output fell asynchronously into synchronous resets and
       clock-gate enables, so registers could enter reset on different edges
       and an exchange word could leave half cleared.
     - serious
     - Two ordinary flip-flops follow each synchronizer, and every
       synchronous reset and gate enable comes from the second.
     - ``core_reset`` (edge counts), sign-off timing of the reset nets
   * - S6
     - ``presetn`` during a pending table write cleared the held address and
       data while the core side still used them.
     - serious
     - ``cfg_sequencer`` copies command, address and data into ``clk``
       registers when the request arrives and uses only the copy.
     - ``apb_reset``, ``table_stuck``
   * - L5
     - The kit's SRAM model sets its output unknown when not enabled and ORs
       each write into the word, so a four-state run on it reads unknowns,
       and wrong words after a rewrite.
     - minor
     - The four-state run uses an SRAM model whose write replaces the word,
       and the wrappers use read data only in the cycle after a read.
     - ``make four-state`` (FOUR-STATE PASS, *Both levels from a clean
       checkout: make signoff*, 12e061f)
   * - L6
     - A reset release can hide an APB setup phase, so a slave that waits
       for one loses the transfer.
     - minor
     - A transfer starts on ``apb_psel`` alone (Interface, Transfers).
     - ``apb_reset``, ``both_resets`` (an access in the first cycle after
       each reset)

Budgets and general
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The size ceiling is twice each level's estimate, so a partition three
       times the plan passes the size check.
     - serious
     - None to the ceiling, since synthesis settings move the count by half.
       The outline goals (14,950 um2 for the partition, 74,500 um2 for the
       top) and the utilization check hold the area.
     - cell counts at first synthesis (*Window depth from the first
       synthesis*, 2533832), ``make checks`` utilization, sign-off goals
   * - B2
     - Sign-off adds the SRAM figure to the SRAM Liberty's own clock power,
       about 3 mW too much per macro.
     - serious
     - A run-time SRAM Liberty without internal power for sign-off.
     - partition sign-off power, 13.52 mW in the SRAMs, 13.0 mW as specified
       and 0.52 mW of leakage (*Partition ECO and first passing sign-off*,
       cfe8500)
   * - B3
     - Port registers must sit within 44.6 ps of their level's mean arrival,
       and the plan hung the south and north banks at different trunk
       heights.
     - serious
     - A 35 ps budget, with the banks fed from matched taps of one level.
     - sign-off clocks check at every corner, partition 10.7 ps at SS
       (*Partition ECO and first passing sign-off*, cfe8500), top 17.0 ps at
       SS (*Top ECO on the extracted routed top*, 3fc67a6)
   * - G1
     - Bumps 57 um apart scale to 3.2% of drop at the top, over its 2.0%.
     - serious
     - Each rail's bumps on a 40 um grid, interleaved. The pitch stayed at
       40 um after the first power run.
     - sign-off ir check, partition 0.68% over its pins (*Partition ECO and
       first passing sign-off*, cfe8500), top 0.79% at the bump sites
       (*Top ECO on the extracted routed top*, 3fc67a6)
   * - L7
     - The plan's 26,000 cells are placed cells, which its outline of the
       partition did not allow for.
     - minor
     - The outline is sized from the netlist with scan flops and the growth
       measured on the routed partition (Specification, Sizes).
     - ``make checks`` utilization on the final layout, sign-off outline goal
   * - L8
     - Duplicate removal had no stage of its own in the schedule.
     - minor
     - A stage of its own, since replaced by the cross-cycle merge (S2).
     - latency figure of the sign-off bench, 23 cycles at both levels
   * - L9
     - The partition's height was not tied to its SRAMs.
     - minor
     - The SRAM column sets the partition's height.
     - ``make check-floorplan`` (macro places and orientation)
   * - L10
     - A partition timing view written with the inputs' driving cell counts
       that cell's delay (about 25 ps) into every arc and hides hold at the
       top.
     - minor
     - Views are written one corner per session from constraints without
       ``set_driving_cell``.
     - flat timing over both levels (``make checks``), which found the top's
       own misses and nothing inside the partitions (*Top clock tree,
       routing and final layout*, d0e79de)

Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's ECO destroyed every signal wire and routed the whole top
       again (35,156 violations at the first iteration, 50 minutes of
       detailed routing, 19.5 GB). Nets that the ECO had repaired on their
       extraction came out over the slew limit again (*Top ECO on the
       extracted routed top*, 3fc67a6).
     - medium
     - The top's ECO routes again only the nets that it changed, with
       incremental global and detailed routing, as the partition's ECO does.
       Its report counts the nets routed again and any miss that returns.
     - *Top ECO routed only where it changed* (3,194 of 33,107 nets, no
       repaired item returned) and *Top on the partition at its outline*
       (3,186 nets, none returned)
   * - C2
     - After the top's ECO, 32 pins of the input bank stayed over the 320 ps
       slew limit at SS, worst 420 ps (*Top ECO on the extracted routed top*,
       3fc67a6). The segment buses extract more capacitance than the scaled
       estimates give them.
     - serious
     - Repair at placement, at global route and in the ECO keeps 30% of the
       slew and capacitance limits in hand, on estimates scaled as
       extracted.
     - sign-off's electrical check of the top, 13 of 13 at every corner and
       mode, in *Top on the partition at its outline*
   * - C3
     - One register a bit drove both exchange outputs, whose pins lie in
       the west and east halves of the north edge, 25 um apart, through one
       inverter behind the register's QN, and ``xch_w_out[24]`` missed setup
       by 0.1 ps at placement (*Top-level placement*, 6e85850). The RTL
       sends the same register to both outputs, so there was no merge in
       synthesis to stop, as that record had said.
     - medium
     - Synthesis copies each of the 64 output registers of the east group
       for the west group and keeps both copies from ``opt_merge``, so each
       group's registers stand beside its own pins.
     - worst ``xch_w_out`` and ``xch_e_out`` paths at SS before and after,
       in *Closure of the top*
   * - C4
     - The top's last layouts were built by hand in working builds, with
       detailed routing on 4 threads in some runs and 8 in others. The
       router's result depends on its thread count, so make would not
       rebuild the layouts whose figures are recorded.
     - serious
     - The final layout of each level comes from ``make signoff`` in a clean
       checkout, with the thread counts fixed in the Makefile (4, and 8 for
       detailed routing), and the routing count held in the stamps of the
       route and ECO stages.
     - *Closing make signoff* (f2b6319): every stage of both levels by
       make, both ECO stages included, ``SIGNOFF PASS`` at both levels.
       The partition's stages up to routing were those of the same clone's
       first run of 12eb295, whose scripts f2b6319 keeps
   * - C5
     - Sign-off's mutant draw left survivors: ``track_builder.sv:541``
       (``group_valid[i]`` stuck at 1), ``correction.sv:127`` (a bit of
       ``ANG_MIN`` inverted), ``cfg_sequencer.sv:56`` (``state == IDLE``
       stuck at 1), ``table_access.sv:92`` (``command_copy`` stuck at 1) and
       ``candidate_store.sv:35`` and ``:36`` (the reset term of the store's
       gate enables) (*Both levels from a clean checkout: make signoff*,
       12e061f).
     - medium
     - Two bench cases kill two of them. ``latency_crossings`` places MB1
       seeds whose angle plus offset lies one inside, at and one beyond each
       saturation bound (``correction.sv:127``), and ``core_reset`` leaves
       sector-10 candidates of tag 0 in the store when ``rst_n`` falls
       (``candidate_store.sv:35``, slot 10). The others cannot be observed:
       ``group_present[i]`` is set only with ``group_valid[i]``
       (``track_builder.sv:541``); ``op_*`` is stable whenever the
       sequencer leaves IDLE at the specified clocks
       (``cfg_sequencer.sv:56``); every write loads both table copies in
       the same cycle (``table_access.sv:92``); slot 0 is written again
       before its first comparison after reset, and slot 11's inner
       prediction is read only by sectors that do not compare it
       (``candidate_store.sv:35`` and ``:36``).
     - ``signoff run --only bench,mutants`` at both levels: the partition
       catches 30 of 30 (was 29), the top 29 of 30 with 8 proved equivalent.
       Open: make's sign-off run of the top in *Closing make signoff*
       (f2b6319) drew a further control survivor,
       ``track_builder.sv:265`` (``u_core_reset.hold2_n`` stuck at 1, so
       ``candidate_angle[i]`` keeps or loads its value in reset). No test
       can observe it: ``candidate_angle[i]`` is read only into
       ``late_angle[i]`` (``:360``), and from there through ``group_angle``
       and ``held_angle`` to the angle field of ``track[i]`` (``:518``,
       ``:616``, ``:698``). Each stage writes its angle at the same edge as
       its valid bit, with no enable, and every valid bit is cleared in
       reset, so an angle left by a reset travels only with valid 0 and is
       overwritten at the stage's next edge out of reset. The ranker takes
       ``track[i]`` only where ``track_valid[i]`` is set
       (``track_ranker.sv:40`` to ``:54``). The bench of release 1.1 ran
       with the mutant written both ways (kept value and loaded seed
       angle), from four start states, and every run passed; a
       module-level proof did not conclude in 20 minutes. Release 1.2's
       RTL moves the draw: the top catches 29 of 30 and 18 of 20 in control
       logic, against 29 and 19 on the 1.1 layout, and the partition 30 of
       30 and 17 of 20 as before (*Release 1.2: window select*, *Read cut
       by a core reset*). Before the read data register lost its reset the
       top caught 28 of 30, and its extra survivor
       ``track_builder.sv:483`` (bit 7 of ``group_winner[i][t] &
       same[c][t]`` stuck at 0) was the term of MB4's lane-1 seed against
       itself, ``group_winner[4][3][7] & same[7][3][7]``, which is always 0:
       the two entries are MB4 lane-1 seeds of consecutive frame cycles,
       whose references differ in sector, or in tag where the count
       restarts at 0. The others (``:541``, ``:265``,
       ``table_access.sv:92`` and ``candidate_store.sv:35`` and ``:36``)
       stay unobservable, so no test can raise the top to 1.1's control
       count. ``table_access.sv:92`` also selects which lane reloads its
       held table words on a configuration read, and those words reach only
       samples whose valid bit is low until the lane's next segment reads
       the table again. The argument for ``candidate_store.sv:35`` holds at
       D = 1 only: at a greater depth the stale entry would shift into an
       older position
   * - C6
     - The scan shift could not tell two chains of equal length swapped at
       both ends, and no run showed that it would see a swap.
     - medium
     - The chain report lists each chain's flops. Each chain shifts a
       pattern of its own, opening with its port number, and the bench reads
       every listed flop in each cycle once the chain is full. A probe runs
       two bad inputs (two chains' inputs swapped in the bench, and two
       chains' flop lists swapped with the ports kept) and passes only when
       both fail on both chains.
     - ``make scan-shift-final`` (ten chains, 0 flops wrong) and
       ``make scan-shift-probe`` (both bad inputs fail), *Scan shift: chain
       membership and the probe*
   * - C7
     - The two ECO stages and the two route stages each carried their own
       copy of the same procedures, and the copies had drifted apart. The
       top's ECO stopped in its last report on a variable that its copy
       never set (*Top ECO on the extracted routed top*, 3fc67a6).
     - minor
     - Extraction in a session of its own, timing summaries, the cell and
       net snapshot, legalization of changed cells, rerouting of changed
       nets, filler and detailed routing are shared procedures of both
       levels.
     - both levels' route and ECO stages ran to their end in the closure
       rehearsal; ``duplicates --change`` since a71a335 finds one pair, the
       hand-off copy rules
   * - C8
     - The top kept +11.7 ps of setup at SS after its ECO (*Top ECO on the
       extracted routed top*, 3fc67a6). A taller track-builder region was
       compared only at global route, on estimates without coupling, where
       it lost 8.4 ps (*Top: wire estimates against extraction*, 12e061f).
     - minor
     - If the final run leaves the top less than 15 ps of setup at SS, the
       track-builder region is made taller and the two regions are compared
       routed and extracted.
     - *Top: taller track-builder region, routed*: +9.9 ps against +2.3 ps
       extracted, 12 router iterations against 9; not taken in this round
   * - C9
     - Found by reading the RTL, then run: if ``presetn`` falls during a
       table access and the APB master starts a new access at the first
       ``pclk`` edge that accepts one, the sequencer finishes the old access
       with its acknowledge dropped and waits in RELEASE for the request to
       fall, while the APB side waits for the acknowledge. At a 2 ns
       ``pclk`` the bench run ``apb_reset_table`` hangs so on 1.0 at offsets
       1 and 2 of a table read and of a table write (*Release 1.1:
       functional ECO*, daf8c06); at the specified 10 ns the old access
       ends first.
     - medium
     - Release 1.1: in RELEASE an aborted access returns to IDLE at once
       (``eco/rtl.patch``), made as a functional ECO on the routed 1.0 top.
       The specification of 1.1 states the reset lengths for any clock
       ratio (``eco/doc.patch``).
     - ``apb_reset_table`` at 2 ns and 10 ns in the 1.1 bench
       (``eco/bench.patch``): fails on 1.0 (``make bench-eco-fault``),
       passes on 1.1 (``signoff run signoff/tse_eco.toml``). The ECO stage
       on the 1.0 top rebuilt by the second release run (a6c037f), run alone
       after that run failed in it: ``SIGNOFF PASS tse_eco: 30
       passed``. The third release run (c5e501d) failed ``tse_eco`` on the
       ``nets_rerouted`` goal alone, and the changed stage (eafc688) on its
       1.0 top gave ``SIGNOFF PASS tse_eco: 31 passed`` (*Release 1.1:
       functional ECO*). The fourth release run, ``make signoff
       SIGNOFF_FLAGS=--release`` from a fresh clone of a5cc0e1, passed all
       fourteen steps with ``SIGNOFF PASS tse_eco: 31 passed`` under the
       release bars, ``apb_reset_table`` among the bench runs that passed
       (*Release 1.1: functional ECO*, fourth release run).
   * - C10
     - On the closure rehearsal sign-off read shift-mode hold from
       ``presetn`` to ``u_apb_reset/hold1_n`` at -7.3 ps at FF and -0.2 ps
       at TT, where the top's ECO had read +3.3 ps: an input's budget counts
       from the register nearest the mean clock arrival, which sign-off
       picks on its own extraction (*Top on the partition at its outline*).
     - serious
     - The ECO times shift hold at SS, TT and FF each in a session of its
       own and keeps 15 ps on paths from an input.
     - *Closing make signoff* (f2b6319): sign-off reads the path at
       +2.7 ps at FF and +12.7 ps at TT, where the ECO read +13.1 ps
   * - C11
     - At its 14,950 um2 outline the routed partition filled 54.04% of its
       core, over the 54% utilization target, since it ended with 10 um2
       more of cells than the partition that set the outline (*Partition at
       its 14,950 um2 outline*).
     - medium
     - The core is four sites wider inside the same die, with die margins
       of 18 sites east and west.
     - the partition of commit 957a545: 53.8%, ``SIGNOFF PASS``; in the
       closing run (*Closing make signoff*, f2b6319) 53.8% and
       ``SIGNOFF PASS``
   * - C12
     - The first clean ``make signoff`` of the closing flow (12eb295)
       stopped in the partition's ECO: its incremental global route, which
       in a session of its own holds only the nets that the ECO routes
       again (56 nets, 552 of 1,568,712 resources), reported one track of
       overflow on M2 and failed (GRT-0116) (*Closing make signoff*).
     - serious
     - Both ECO stages let the incremental global route go on with
       congestion and print its table; detailed routing, whose violations
       the stage reports, and sign-off's DRC judge the result.
     - the partition's ECO in *Closing make signoff* (f2b6319): 0 router
       violations, 0 antenna violations, sign-off DRC 3 of 3
   * - C13
     - Found by reasoning from the RTL while deriving the 1.1 reset lengths,
       and seen in a stand-alone simulation of the handshake units with
       random synchronizer sampling, which the repository does not keep (the
       project's bench has no such case): ``presetn`` clears the
       pclk copy of the core reset state, which reads "not in reset" for two
       ``pclk`` cycles after the APB side leaves reset. If ``rst_n`` rises
       inside that window (38 to 66 ns after ``presetn`` at the design
       clocks), a transfer that already completed with ``apb_pslverr`` is
       still carried out, and its acknowledge can complete the next
       transfer with the wrong data. Releases 1.0 and 1.1 both have it.
     - serious
     - None in the RTL of 1.1. The 1.1 specification and integration notes
       require the core side to leave reset first, or at least two ``pclk``
       cycles after the APB side. Holding the request until the
       synchronized core state is valid would remove the window.
     - open; the bench releases both resets together, which meets the rule
   * - C14
     - Seen in the same stand-alone simulation, at the design clocks: if a read's
       acknowledge has reached ``pclk`` when ``rst_n`` falls, the read
       completes without ``apb_pslverr`` and returns 0 or a mix of its data
       and 0, because ``rst_n`` clears the read data register (about one
       core reset in ten in mid-traffic). The 1.0 specification said that
       such an access always completes with ``apb_pslverr``.
     - serious
     - Release 1.2: the read data register of ``cfg_sequencer`` has no
       reset, and its clock gate opens only when an access finishes, so a
       read cut by ``rst_n`` completes with ``apb_pslverr`` or returns its
       data (Interface, Where requests meet).
     - the bench ``tse_read_cut_tb`` (``tb/read_cut/``), which cuts
       register, alignment-table and extrapolation-table reads with
       ``rst_n`` at every offset of the handshake and checks the data of
       every read that completes without ``apb_pslverr``. It runs as an
       extra bench of sign-off and in ``make read-cut``, and fails on the
       RTL of 1.1.
   * - C15
     - Seen in the same stand-alone simulation, at ``pclk`` periods of 1.19 ns and
       less (under about three ``clk`` periods): the sequencer can copy the
       held command while ``presetn`` is clearing it, and so carry out a
       mixed or cleared command. It cannot happen at the specified 10 ns,
       and no reset length avoids it.
     - minor
     - None in the RTL. The interface allows ``pclk`` periods of five
       ``clk`` periods (4.5 ns) and more. Keeping the held command through
       ``presetn`` would remove it.
     - open; the bench runs ``pclk`` at 2 ns and 10 ns, and its 2 ns runs
       lie below the allowed periods

Release 1.2
-----------

Release 1.2 gives each partition one window select in place of the four
matchers' own, derives both outlines again and adds spare cells at both
levels. One reading with the requirements, the plan of the release and the
released specification and RTL looked for faults of every kind. It found
that the central claim holds: every valid extrapolation that reaches a
partition in one cycle carries the same sector and tag, so one select can
serve all four matchers. Each extrapolation runs from the sending
partition's output register (edge 8) straight to the receiving partition's
input register (edge 9), with no spine register between, and carries its
seed's own sector and tag. A seed is accepted only in the frame cycle of
its sector, and every station counts frames through the same registers.
MB1 and MB4 receive only invalid extrapolations on the side without a
neighbour, and sectors 0 and 11 wrap through the same decode. The claim
holds under the condition S0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S0
     - A select keyed on a frame count taken again from the counter parts
       from the extrapolations in flight after an early rising
       ``seg_frame`` (a frame error). The counter restarts, while
       extrapolations of the old frame still arrive at edge 9 and are then
       compared with the wrong sectors.
     - condition
     - The key is the frame count of edge 1, carried through registers to
       the select's edge beside the seeds, never taken again from the
       counter.
     - ``frame_error_flight`` (a frame error at every offset while
       extrapolations are in flight) and the assertion in
       ``matcher.sv`` that every valid extrapolation of a cycle
       carries the select's sector, checked in every bench run at both
       levels; still to run
   * - S1
     - Spare flops with a tied clock and on no chain fail the placement
       stage's check for unclocked registers, the floorplan check's rule
       that every flop is a scan flop, and the insertion table's rule that
       every flop clock pin has a clock. The requirements ask for full
       scan.
     - serious
     - Spare flops are scan flop cells on an ungated leaf of ``clk``, with
       D, SI and SE tied, on no chain. The project's scan checks count them
       apart by their instance prefix, with the reason written, and every
       functional flop must still be on a chain.
     - CI's floorplan and scan check (``make check-floorplan``) and the
       placement stage at both levels, and the insertion table of ``make
       checks`` listing the spare flops as sinks; still to run
   * - S2
     - The spine's routing count left out the diagonal MB2 to MB3 link:
       172 nets of about 175 um each way inside the spine, about 17% over
       the 1,040 nets counted. They are the top's longest wires, with a
       256 ps budget, and run where the track builder is to be spread.
     - serious
     - The count includes the link, the clock trunk, resets and scan at
       the densest row, and tracks are kept for the link.
     - global route overflow (0 in both 1.2 top runs) and the MB2 to MB3
       link's slack at top placement (+292.6 ps from MB2 to MB3 and
       +247.4 ps back at SS, ideal clocks, second 1.2 top run,
       *Release 1.2: layouts of the area recovery*)
   * - S3
     - The count of M7 pins ignored the top's M7 straps (0.544 um pairs at
       10.8 um pitch), which block about 15% of any M7 edge.
     - minor
     - Pins are counted on free M7 tracks only, or the strap offset is
       moved clear of the pin sections.
     - the floorplan check of the top's pin layers and sides (CI's
       ``check-floorplan-early-top``), and detailed routing of both 1.2
       top runs to no violation (*Release 1.2: layouts of the area
       recovery*)
   * - S4
     - The plan moved the candidates by the pitch before edge 10, where the
       1.1 matcher registers the raw entries and moves the bounds. One
       edge-10 register set for all four matchers would drive 16 comparator
       inputs per position bit across four groups 40 to 60 um apart (about
       20 fF), a buffer stage of 20 to 30 ps at SS against the released
       partition's +14.9 ps, and synthesis cannot copy registers from placed
       timing.
     - minor
     - The bounds stay moved. The edge-10 registers are written in the RTL,
       one set per matcher or one per pair of matchers, and the set is
       chosen from the first placed partition.
     - placed timing of the partition at SS with the edge-10 to edge-11
       paths listed, which chose one set per pair (+74.4 ps, against
       +111.4 ps per matcher, *Release 1.2: window select*)

Limitations kept
----------------

A muon whose stations lie on both sides of the 11/0 edge keeps only the
track of its sector-0 stations, because the sector-0 seeds cannot wait for
sector 11 of their crossing within the latency bound. Tracks of different
crossings are not compared, so a muon whose segments straddle two crossings
can give a track in each.

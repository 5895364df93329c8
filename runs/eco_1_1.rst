Release 1.1: functional ECO for the handshake under presetn
===========================================================

Release 1.0 can hang the configuration handshake (design review, C9). When
``presetn`` falls during a table access that ``cfg_sequencer`` has copied,
the sequencer still finishes the access but drops its acknowledge
(``aborted``), and then waits in RELEASE for ``core_request`` to fall. The
APB reset has withdrawn that request, but if the APB master starts a new
core-domain access at the first ``pclk`` edge that accepts one, the new
request can reach the core side before the old access ends. The sequencer
then waits in RELEASE for a fall that never comes, and the APB side waits
for the acknowledge of its new access. Only ``rst_n`` recovers it.

The failing case
----------------

The bench run ``apb_reset_table`` (``eco/bench.patch``) places a table read
and a table write where each waits longest for its station's slot, drops
``presetn`` for exactly its minimum of 4 ``pclk`` periods at every offset
from two cycles before the access's setup to one after its end, and sets up
a table read of a configured entry as ``presetn`` rises, so that it starts
at the fifth ``pclk`` edge after the rise. Every later access is checked
against the bench's shadows, and the wait for ``apb_pready`` ends after
2000 ``pclk`` cycles. The run then does the whole ``apb_reset`` and
``both_resets`` sweeps, so the 1.1 bench keeps twelve runs. It runs at
``pclk`` 2 ns and 10 ns.

On the 1.0 RTL at 2 ns it hangs (``make bench-eco-fault``, commit daf8c06)::

    BENCH FAIL APB read of 12fc: no pready after 2001 pclk cycles (pclk edge 4322,
    psel 1 penable 1 pready 0 pslverr 0); presetn fell 1 pclk cycles after the
    setup of a table read of 2f00, after pclk edge 2318, and rose after edge 2322;
    this read, set up as it rose, was accepted from edge 2327

It hangs at offsets 1 and 2 of both the table read and the table write, and
with every start state tried. A debug copy of the bench, which reads inside
the design and is not committed, showed the states at the timeout:
``cfg_sequencer`` in RELEASE with ``aborted`` 1, ``core_request`` 1,
``core_ack`` 0 and ``apb_in_reset`` 0; ``cfg_bridge``'s request 1 and its
synchronized acknowledge 0; ``apb_slave`` waiting. The old access's slot
acknowledge came 22 to 23 ``clk`` cycles after its copy, two cycles after the
new request had arrived. At 10 ns the old access always ends first and the
run passes on 1.0.

The fix
-------

``eco/rtl.patch`` changes one condition in ``cfg_sequencer``: in RELEASE an
aborted access returns to IDLE without waiting for the request to fall.
The APB reset has already withdrawn that request, and IDLE starts a new
access only once ``apb_in_reset`` is low, by which time the old request has
been low for several ``pclk`` cycles. ``eco/doc.patch`` gives both resets a
minimum of 4 ``pclk`` periods and 4 ``clk`` periods, states that a new access
after ``presetn`` is served once a copied operation ends, and sets the order
of release (design review, C13).

On the patched copy every run of the 1.1 bench passes (11.2 s for all
twelve), and ``signoff run signoff/tse_eco.toml --only lock,design,bench``
passes. ``--only mutants,coverage`` on the same commit (daf8c06) caught 29
of 30 mutants and 19 of 20 in control logic, with 99.8% of lines and 99.0%
of branches covered. Its survivors are ``track_builder.sv:541`` and
``table_access.sv:92``, whose reasons are in the design review (C5); the
1.0 draw's ``cfg_sequencer.sv:56`` is caught by the 1.1 bench.

The change, derived
-------------------

make applies the three patches to a copy of the sources and synthesizes the
copy with the top's own script. ``flow/tse/eco_cones.tcl`` then reads each
netlist in turn and evaluates every endpoint of ``u_cfg_sequencer`` (every
input of its registers and clock gates, and every net that its logic drives
across its boundary) on 64 words of patterns. A source takes pseudo-random
words seeded by its name: a net that crosses the unit's boundary by its
name in the top module, and a register's output by the register's name.
The synthesis renumbers the logic cells of other units when one unit
changes, so their names are never used. Endpoints whose words differ are
the change, and their cones in the patched netlist are cut where a net
computes a function that a net of the 1.0 netlist already computes.

=============================== ============================================
Figure                          Value
=============================== ============================================
endpoints of the unit           423
endpoints changed               3 (``state[0]``, ``state[3]`` and ``core_ack`` D)
cells in their new cones        15
sources of the new cones        21 (6 register outputs, 2 boundary nets, 13 nets of 1.0)
=============================== ============================================

The words only choose what to change. Sign-off's equivalence check proves
the final netlist against the patched synthesis, and its RTL check against
the patched RTL.

The ECO stage, first trials
---------------------------

The stage was tried on a development build of the 1.0 layout on this
machine: the 1.0 scripts as committed, but 8 threads and 14 in detailed
routing, and with both 1.0 ECO stages left out (each routed database was
taken as its ECO's output), to have a routed top within the session. Its
top therefore keeps the shift-mode hold misses that the 1.0 top ECO mends
(-65 ps at SS on four endpoints), and its figures are not those of a
release. The stage then ran by hand with make's environment, 4 threads and
8 in detailed routing.

The first trial stopped in legalization with cells over filler
(DPL-0033). The routing ECO's regrouping, which this stage had borrowed,
pulls every movable cell outside the spine's rows into them, and with the
start database's filler in place that moved 45 filler cells of the channels
between the partitions onto the spine's edge cells. Only the new cells are
regrouped now (29fcf82).

The second trial ran the stage of 29fcf82 as it stood before that commit
added the neighbours' nets and 12 routing threads, and it ran through. Its
detailed routing stopped once on a pin
without access::

    [ERROR DRT-1231] Pin u_apb_slave/op_write_data\[31\]$_SDFF_PN0_/SE does not have access point

The flop lies at the south edge, 108 um from the nearest new cell, where the
rerouted ``core_request`` and ``core_ack`` pass. The second attempt, with
the nets of 11 cells around that pin freed, routed with 0 violations in five
iterations (453, 185, 172, 1, 0), about 25 minutes in all with 16 GB. Two
more trials, with the nets of every cell that abuts a new cell routed again
from the start (29fcf82), filler freed only 3 um and one row around the new
cells (f4e292d), 12 threads, and in the last the gaps filled with plain
filler alone, stopped at the same pin, so the retry stays the cure and the
stage keeps the routing ECO's filler. Those two trials were stopped in
their retry to save time. The second trial's report
(``build/tse_eco/reports/eco_function.txt``)::

    change in u_cfg_sequencer, from change.tcl: 3 endpoints, 15 cells in their cones
    placed, on estimates for the new nets, before repair: through the new logic:
      setup 309.7 ps at the slow corner, hold 95.0 ps slow and 35.8 ps fast
    cells added 15 (1.41 um2), of them 15 from the patched synthesis and 0 by repair
    cells removed 9
    filler and decap cells removed around the legalized cells 738, the gaps filled again
    cells of the start database moved 0, resized 0; cells legalized 15
    nets removed 9, added 15
    nets routed again 41; cells freed after the router stopped 11
    detailed route: 0 violations, 0 antenna violations

=========== ==================================== ====================================
Mode,       before (routed 1.0 top)              after (5_eco.odb)
corner
=========== ==================================== ====================================
func SS     setup +8.0 ps, hold +18.6 ps         setup +8.0 ps, hold +20.0 ps
func FF     setup +150.7 ps, hold +3.3 ps        setup +150.7 ps, hold +3.3 ps
shift SS    hold -65.3 ps (4 endpoints)          hold -65.1 ps (4 endpoints)
shift FF    hold -41.8 ps (4 endpoints)          hold -41.7 ps (4 endpoints)
=========== ==================================== ====================================

The paths through the new logic keep hundreds of ps of setup and 35 ps of
hold at FF, so no repair was needed, and the top's worst paths did not
move. The shift-mode misses are the development build's, from before the
1.0 top ECO.

Sign-off of the trial
---------------------

``signoff run signoff/tse_eco.toml`` ran on the trial's final layout in
parts (``--only``), since the development build's partition had no
sign-off run and its top keeps the shift-mode misses above:

============== ======== ====================================================
Check          Verdict  Items
============== ======== ====================================================
equiv          PASS     6 of 6 (19 s): the final netlist against the patched synthesis
rtl            PASS     6 of 6 (292 s): against the patched RTL
frozen         PASS     7 of 7: ports, pins, pin order, outline, clock tree
                        unchanged; placement with the 9 removed cells excepted
structure      PASS     7 of 7
placement      PASS     4 of 4 (check_placement clean)
routing        PASS     router violations 0
goals          PASS     the ECO's five (below); the bench and die goals need a
                        whole run
drc            PASS     3 of 3 (1,717 s, on 154 of the die's 770 windows)
lvs            PASS     7 of 7 (metal and vias traced to the cells' pins)
antenna        N/A      the kit has no antenna rules
============== ======== ====================================================

Sign-off's figures: cells_added 15, cells_removed 9, cells_moved 0,
cells_resized 0, nets_rerouted 217. The ECO's goals in
``signoff/tse_eco.toml`` come from the change: at most 18 cells added (the
15 of the three new cones and a repair buffer for each changed endpoint), at
most 9 removed (the old cones' cells, which feed nothing else), none of the
kept cells moved or resized (they are locked, and repair may touch only new
cells), and at most 300 nets routed again (the change's own 41 and the nets
of the cells that abut a new cell, which the router also rips up as it
mends; the trial's 217 include the 11 cells freed after DRT-1231). The
removed cells are named in ``[frozen] except``, as the 1.0 synthesis named
them.

Not run on the trial: the bench on the netlists (``gatesim``), crossings,
timing at sign-off, power, IR drop, and the project's own checks (the
four-state run passed on the patched RTL, ``make four-state-eco``). They belong to the release run, one
``make signoff`` from a clean checkout of the release commit.

First release run, stopped
--------------------------

``make signoff`` ran in a fresh clone of commit 4271be1 with an empty build
folder and an empty home, at the Makefile's 4 threads and 8 in detailed
routing, three steps at once. It was stopped 5 h 40 min in, with the 1.0
top's ECO stage still in detailed routing, because it could not end in the
time that was left: release 1.1 is not signed off. Its steps as far as they
went::

    signoff: libraries passed, 0 min, ended 11:04
    signoff: eco-copy passed, 0 min, ended 11:04
    signoff: four-state-eco passed, 0 min, ended 11:05
    signoff: final-station passed, 149 min, ended 13:34
    signoff: scan-shift-probe passed, 5 min, ended 13:39
    signoff: signoff-station passed, 10 min, ended 13:44

``signoff-station`` gave ``SIGNOFF PASS tse_station: 29 passed``, its record
check 17 of 17 within 2% of ``runs/signoff.csv``, and ``signoff run
signoff/tse_station.toml --release`` in the same clone, beside the top's
layout (4 cores, 25 minutes), gave ``SIGNOFF PASS tse_station: 29 passed``.

====================================== ================== ==================
Figure                                 this run (4271be1) closing run (f2b6319)
====================================== ================== ==================
partition: router iterations           8 (28,097 to 0)    8 (27,672 to 0)
partition: detailed routing            88 min, 16.9 GB    64 min, 17.2 GB
partition: ECO hold buffers            30, 0 violations   --
partition: setup SS / hold FF          +12.1 / +11.5 ps   +14.1 / +10.6 ps
top: clock tree stage                  34 min             --
top: clock tree setup SS / hold FF     +19.9 / +5.1 ps    --
top: global route, repaired, setup SS  +28.8 ps           --
top: router iterations                 9 (36,974 to 0)    9 (37,126 to 0)
top: detailed routing                  95.5 min, 19.2 GB  76 min, 28.2 GB
top: ECO, repair                       78 slew buffers,   --
                                       106 hold buffers
top: ECO's detailed routing            over 11 min in its --
                                       first iteration
                                       (21,105 markers)
====================================== ================== ==================

Detailed routing ran 1.25 to 1.4 times as long as in the closing run, at
the same thread counts, and the partition's flow alone took 149 minutes.
At these rates the run needs about eight hours: the partition 2.5 h, the
top's flow about 4 h (clock tree 34 min, routing 105 min, its ECO some
60 min), then the 1.1 ECO stage and ``tse_eco``'s sign-off, which wait for
the routed top, about 1.5 h. The ``make signoff in about six hours`` target
is therefore missed on this machine with these thread counts; the steps
that ran side by side (the partition's sign-off and scan probe beside the
top's synthesis, placement and clock tree) saved 15 minutes, but the
routed levels follow one another by dependency.

Not reached: the 1.0 top's final stage and sign-off, the 1.1 ECO stage on
the rebuilt 1.0 top, ``tse_eco``'s sign-off, the own checks, scan shift and
hand-off on the 1.1 layout, and ``signoff run --release`` for ``tse`` and
``tse_eco``.

Second release run, failed in the 1.1 ECO stage
-----------------------------------------------

``make signoff ROUTE_THREADS=14`` ran in a fresh clone of commit a6c037f
(whose flow, design and sign-off files are those of 4271be1) with an empty
build folder and an empty home: the Makefile's 4 threads, 14 in the
detailed routing of both levels (routing and ECO stages), 12 in the 1.1 ECO
stage's, three steps at once. Beside it, outside make, ``signoff run
--release`` ran on each level once its layout was final. Its steps::

    signoff: libraries passed, 0 min, ended 17:05
    signoff: eco-copy passed, 0 min, ended 17:05
    signoff: four-state-eco passed, 0 min, ended 17:05
    signoff: final-station passed, 100 min, ended 18:45
    signoff: scan-shift-probe passed, 5 min, ended 18:51
    signoff: signoff-station passed, 10 min, ended 18:56
    signoff: final-top passed, 138 min, ended 21:04
    signoff: check-bump-sources passed, 0 min, ended 21:04
    signoff: final-eco FAILED, 11 min, ended 21:16
    signoff: signoff-eco FAILED, 11 min, ended 21:27

The routing threads changed the run time and not the layout. The
partition's router reported the same violation count in each of its eight
iterations as the first release run at 8 threads (28,097 to 0), and its
final DEF and netlist are byte-identical to that run's. The top's clock
tree stage log is the same line for line apart from run times and thread
counts, and its routed database
(``5_2_route.odb``) is byte-identical to the first run's, with the same
nine iterations (36,974 to 0).

======================================== ============ ============
Figure                                   8 threads    14 threads
                                         (4271be1)    (a6c037f)
======================================== ============ ============
partition: final-station step            149 min      100 min
partition: detailed routing              88 min       59 min
partition: peak memory of the router     16.9 GB      19.2 GB
top: clock tree stage                    34 min       31 min
top: detailed routing                    95.5 min     48 min
top: peak memory of the router           19.2 GB      21.3 GB
top: 1.0 ECO's detailed routing          not ended    32.7 min, 9
                                                      iterations
                                                      (21,105 to 0)
======================================== ============ ============

The partition signed off as in the first run: ``SIGNOFF PASS tse_station:
29 passed`` (setup +12.1 ps SS, hold +11.5 ps FF, 5,597.7 um2 of cells,
26.93 mW), and ``signoff run signoff/tse_station.toml --release`` in the
same clone (4 cores, 23 minutes) gave ``SIGNOFF PASS tse_station: 29
passed``. The 1.0 top's ECO stage added 215 cells (106 hold buffers and
31 delay buffers among them), routed 3,308 nets again and ended with 0
router violations; its own figures after the ECO were setup +10.6 ps at SS
and hold +8.2 ps at FF, and the shift-mode reset synchronizers at +14.2
and +14.5 ps. ``signoff run signoff/tse.toml --release`` on that rebuilt
1.0 top (6 cores, 45 minutes, started outside make once ``final-top``
passed) gave ``SIGNOFF PASS tse: 30 passed``: setup +10.6 ps (func, SS),
hold +8.2 ps (func, FF) and +3.0 ps (shift, FF), 119.74 mW, IR drop 0.72%,
within 2% of the recorded 1.0 figures. make's own ``signoff-top`` was
stopped with the run (below), so this run has no plain sign-off of the
1.0 top.

Why the 1.1 ECO stage failed. Its detailed routing, which holds about 16 GB
at its start, ran beside make's own sign-off of the 1.0 top and beside the
``--release`` run of the 1.0 top that had been started outside make, each
holding about 7 GB in the sign-off process and more in its tools; the
machine's 47 GB ran out and the kernel killed the router
(``Out of memory: Killed process ... openroad.bin``, 15.7 GB resident).
The stage reported ``detailed routing stopped`` and failed, and
``signoff-eco`` failed for want of ``6_final.odb``. The steps
``checks-eco`` and ``scan-shift-eco``, which wait for ``final-eco`` but
ran after its failure, each started the 1.1 ECO stage again through their
own make, two copies writing the same files. Stopping the second copy also
stopped the whole run, since every step of a make run shares one process
group, and with it the 1.0 top's ``signoff-top``. The failed sign-off of
``tse_eco`` had also written four figures (bench and synthesis) to the
clone's ``runs/signoff.csv`` under ``--record``; they were discarded.

What changed after it: a step of ``make signoff`` now runs only when every
step that it waits for passed, and is otherwise counted as failed without
running (seen to fail once: with ``eco-copy``'s verdict set to failed,
``four-state-eco`` reported ``FAILED, not run (waits for eco-copy)``, and
with it set to passed it ran and passed); ``ROUTE_THREADS`` is 14 by
default; ``SIGNOFF_FLAGS=--release`` makes the run's three sign-off runs
release runs, so that no second sign-off of a level has to run beside the
flow; the ECO stage's comment in ``flow/eco.mk`` gives its memory.

The 1.1 ECO stage on the rebuilt 1.0 top
----------------------------------------

After the run had stopped, ``make final-eco ROUTE_THREADS=14`` ran as a separate make run
in the same clone and build folder, with only the ``--release`` run of the
1.0 top beside it. make kept every stage of both levels (their stamps
matched) and ran the 1.1 ECO stage on the 1.0 top that the run had built,
``build/tse/6_final.odb``: the first time that the stage ran on a 1.0 top
with both 1.0 ECO stages, as a release builds it. It is not a release run:
``final-eco`` ran outside ``make signoff``. Its report
(``build/tse_eco/reports/eco_function.txt``)::

    change in u_cfg_sequencer, from change.tcl: 3 endpoints, 15 cells in their cones
    placed, on estimates for the new nets, before repair: through the new logic:
      setup 319.6 ps at the slow corner, hold 94.7 ps slow and 35.4 ps fast
    placed, after repair: through the new logic:
      setup 296.9 ps at the slow corner, hold 121.0 ps slow and 55.1 ps fast
    cells added 15 (1.41 um2), of them 15 from the patched synthesis and 0 by repair
    cells removed 9
    filler and decap cells removed around the legalized cells 306, the gaps filled again
    cells of the start database moved 0, resized 0; cells legalized 15
    nets removed 9, added 15
    nets routed again 130, those of changed cells and of their 54 neighbours; cells freed after the router stopped 0
    detailed route: 0 violations, 0 antenna violations

The removed cells are the nine that ``[frozen] except`` names. Detailed
routing took five iterations (561, 136, 131, 1, 0) in 18.4 minutes with a
peak of 19.7 GB, and did not stop on a pin this time (no DRT-1231).

=========== ==================================== ====================================
Mode,       before (``build/tse/6_final.odb``)   after (``5_eco.odb``)
corner
=========== ==================================== ====================================
func SS     setup +10.6 ps, hold +27.4 ps        setup +10.5 ps, hold +27.4 ps
func FF     setup +150.6 ps, hold +8.2 ps        setup +150.6 ps, hold +8.2 ps
shift SS    hold +27.0 ps                        hold +27.4 ps
shift FF    hold +8.2 ps                         hold +8.2 ps
=========== ==================================== ====================================

``signoff run signoff/tse_eco.toml --record`` (8 cores, 29 minutes, alone
on the machine but for a CI run) on that layout gave ``SIGNOFF PASS
tse_eco: 30 passed; not applicable: antenna, rebuilt, faults, record``:

- frozen: ports, pins, pin order, outline and clock tree with 0 changes,
  placement with the 9 excepted removals, and no ``except`` name left
  unmatched;
- goals 8 of 8: cells_added 15 (at most 18), cells_removed 9 (at most 9),
  cells_moved 0, cells_resized 0, nets_rerouted 218 (at most 300);
- equiv and rtl against the patched synthesis and RTL, gatesim 24 of 24,
  bench, crossings, DRC (154 of 770 windows) and LVS;
- slack: setup +10.5 ps (func, SS), hold +8.2 ps (func, FF), +27.4 ps
  (func and shift, SS) and +3.1 ps (shift, FF); clock insertion 446.5 ps,
  skew 35.4 ps; IR drop 0.72%; 119.74 mW;
- mutants 29 of 30 and 19 of 20 control (survivors
  ``track_builder.sv:541`` and ``table_access.sv:92``, C5), lines 99.8%,
  branches 99.0%.

Its record check compared nothing, as a first record does; the 16
figures that it wrote are ``runs/signoff.csv``'s ``tse_eco`` rows from
this run, so that the next release run's sign-off of ``tse_eco``
compares with them. Not run on this layout: ``signoff run --release``
for ``tse_eco``, ``make handoff`` and the four-state run on the layout
(it passed on the patched RTL in the run, ``four-state-eco``). The own
checks ran on it after the sign-off, as separate make runs in the same
build:
``make checks-eco`` passed every item (flat setup +10.5 ps func SS, hold
+8.2 ps func FF and +3.1 ps shift FF; clk insertion 439.8 ps and skew
53.8 ps at SS over 30,212 sinks, pclk 461.8 ps and 23.1 ps; hold buffers
4.4% of the whole; SLVT 0%), and ``make scan-shift-eco`` shifted all ten
chains with 0 bits and 0 flops wrong. None of this is a release: ``final-eco`` ran
outside ``make signoff``, and the run's own ``signoff-top`` was stopped.

Third release run, failed in the ECO's goals
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
c5e501d with an empty build folder and an empty home, on the Makefile's
defaults (4 threads, 14 in the detailed routing of both levels, 12 in the
1.1 ECO stage's, three steps at once), with nothing beside it. Each of the
three sign-off runs was a release run. It ended after 218 minutes::

    signoff: libraries passed, 0 min, ended 22:56
    signoff: eco-copy passed, 0 min, ended 22:56
    signoff: four-state-eco passed, 0 min, ended 22:56
    signoff: final-station passed, 57 min, ended 23:53
    signoff: scan-shift-probe passed, 3 min, ended 23:57
    signoff: signoff-station passed, 6 min, ended 00:00
    signoff: final-top passed, 109 min, ended 01:43
    signoff: check-bump-sources passed, 0 min, ended 01:43
    signoff: signoff-top passed, 21 min, ended 02:04
    signoff: final-eco passed, 35 min, ended 02:18
    signoff: scan-shift-eco passed, 4 min, ended 02:23
    signoff: signoff-eco FAILED, 12 min, ended 02:31
    signoff: checks-eco passed, 13 min, ended 02:32
    signoff: handoff passed, 2 min, ended 02:34
    wall time 218 min
    13 passed, failed: signoff-eco

This run's layouts differ from the second run's. Synthesis is
byte-identical, but the partition's placed database already differs, and
its detailed routing took nine iterations (27,691 to 0) in 31 minutes, the
top's eleven (36,006 to 0) in 39 minutes. The steps ran faster than in the
second run (partition 57 against 100 minutes, top 109 against 138).

The two 1.0 levels signed off under the release bars, and their record
checks passed against the recorded 1.0 figures:

============================ ======================= =======================
Figure                       ``tse_station``         ``tse`` (1.0 top)
============================ ======================= =======================
verdict (``--release``)      SIGNOFF PASS, 29 passed SIGNOFF PASS, 30 passed
setup, func SS               +14.9 ps                +9.2 ps
hold, func FF                +10.0 ps                +8.9 ps
hold, shift FF               +10.0 ps                +8.9 ps
power (TT)                   26.92 mW                119.74 mW
IR drop                      0.39%                   0.72%
mutants, all and control     30 of 30, 17 of 20      29 of 30, 18 of 20
============================ ======================= =======================

The 1.0 top's ECO stage added 193 cells (18.37 um2), routed 2,932 nets
again and ended with 0 router violations after 26.8 minutes of detailed
routing. The 1.1 ECO stage placed its 15 cells as before (through the new
logic setup +289.2 ps at SS, hold +55.2 ps at FF), but its detailed routing
stopped twice on pins without access, both of them scan-enable pins far from
the change::

    [ERROR DRT-1231] Pin u_track_builder/candidate_mb3\[1\]\[59\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_wheel_exchange/xch_w_out\[54\]$_SDFF_PN0_/SE does not have access point

The flops stand at y = 294 um and 332 um, 150 to 190 um north of the new
cells (y = 139 um), and neither pin's net (``net1337``, ``net1356``) was
among the nets routed again. The stage freed only the first named pin's
neighbours after the first stop, so the second attempt stopped on the other
pin, and the third, with 29 cells within 2 um of the two pins freed, routed
to 0 violations in five iterations (1,101 to 0) in 11 minutes. The stage's
own report said ``nets routed again 129`` and left out the 101 nets of the
29 freed cells, 9 of them clock nets. Timing after the stage was setup
+9.2 ps at SS and hold +8.9 ps at FF in both modes.

``signoff run signoff/tse_eco.toml --release`` on that layout failed on one
goal only::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 355 (at most 300)
    SIGNOFF FAIL tse_eco (not signed off): 30 passed; failed: goals

Every other check passed: frozen items, equivalence with the patched
synthesis, gatesim, DRC and LVS, setup +9.2 ps (func, SS), hold +8.9 ps
(func and shift, FF), 119.74 mW, IR drop 0.72%, mutants 29 of 30 and 19 of
20, and the record check against the second run's ``tse_eco`` figures. The
own checks passed on the 1.1 layout (``checks-eco``: clk insertion 442.3 ps
and skew 53.7 ps at SS over 30,212 sinks, pclk 461.1 ps and 21.1 ps, hold
buffers 4.8% in the partition and 2.6% in the spine, SLVT 0%), as did the
scan shift through all ten chains, the four-state run and ``make handoff``.

The bound of 300 nets allowed for the change's own nets, their neighbours'
and one stop of the router, as in the trial (217 nets with 11 freed cells).
Two stops on this layout freed 101 nets where none of them had changed, and
the router tore up more wires around them. The goal is not widened: the
stage frees too much at a stop.

A stop frees the stopped pin's net first
----------------------------------------

``route_in_session`` (``flow/common/routing.tcl``) takes, for the 1.1 ECO
stage only, what a stop of the router frees: the wires of the stopped pin's
own net at a cell's first stop, the nets of the cells that touch it at a
second stop, and those within 2 um at a third, with every pin that one stop
names freed at once and up to six attempts. The 1.0 ECO stages call it as
before (2 um at every stop, the first named pin). The stage's report now
counts the freed nets among the nets routed again.

The changed stage ran on the third release run's 1.0 top, in the same
build, with the stage's command line from that run (make would have
rebuilt both levels for the changed ``routing.tcl``). It is a trial, not a
release run. Its first attempt stopped on the same two pins; the second,
with only ``net1337`` and ``net1356`` freed, routed to 0 violations in five
iterations (627, 146, 121, 2, 0) in 12.7 minutes::

    detailed routing attempt 1 stopped at u_track_builder/candidate_mb3\[1\]\[59\]$_SDFF_PN0_ without access (stop 1); the pin's net is routed again
    detailed routing attempt 1 stopped at u_wheel_exchange/xch_w_out\[54\]$_SDFF_PN0_ without access (stop 1); the pin's net is routed again
    nets routed again 131: 129 of changed cells and of their 56 neighbours, 2 freed after the router stopped, with 0 cells
    detailed route: 0 violations, 0 antenna violations

The stage took 21 minutes against 35, and its timing after the change was
that of the release run's layout (setup +9.2 ps at SS, hold +8.9 ps at FF in
both modes).

``signoff run signoff/tse_eco.toml`` (8 cores, 27 minutes, alone on the
machine) on that layout gave ``SIGNOFF PASS tse_eco: 31 passed; not
applicable: antenna, rebuilt, faults``: frozen items unchanged but the
nine excepted removals, goals 8 of 8 with ``nets_rerouted`` 255 (at most
300), cells added 15, removed 9, moved 0 and resized 0, setup +9.2 ps
(func, SS), hold +8.9 ps (func and shift, FF), 119.74 mW, IR drop 0.72%,
DRC on 154 of 770 windows, LVS, mutants 29 of 30 and 18 of 20 (survivors
``track_builder.sv:541``, and among the control mutants
``track_builder.sv:265`` and ``table_access.sv:92``, all three in the design
review's C5), and the record check against the recorded ``tse_eco``
figures. It was not a ``--release`` run, and ``make checks-eco``, the scan
shift and ``make handoff`` did not run on this layout, which the stage built
from the same 1.0 top as the release run's.

Still open: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout that passes every step. At this run's rates it takes about 3 h
40 min. Every stop so far was on a scan-enable pin far from the change.
Why such a pin loses its access points when the top is routed again is not
known, so another layout can stop elsewhere, and freeing only the pin's own
net has been shown on this layout alone.

Fourth release run, signed off
------------------------------

Commit a5cc0e1 emptied the pending list, since ``--release`` allows
nothing open; its flow and design files are those of eafc688. A fresh clone
of a5cc0e1 with an empty build folder and an empty ``HOME`` ran ``make
signoff SIGNOFF_FLAGS=--release`` with nothing beside it. Every step
passed in 235 minutes::

    signoff: libraries passed, 0 min, ended 03:57
    signoff: eco-copy passed, 0 min, ended 03:57
    signoff: four-state-eco passed, 0 min, ended 03:58
    signoff: final-station passed, 70 min, ended 05:08
    signoff: scan-shift-probe passed, 4 min, ended 05:12
    signoff: signoff-station passed, 8 min, ended 05:16
    signoff: final-top passed, 104 min, ended 06:52
    signoff: check-bump-sources passed, 0 min, ended 06:52
    signoff: signoff-top passed, 22 min, ended 07:14
    signoff: final-eco passed, 36 min, ended 07:29
    signoff: scan-shift-eco passed, 7 min, ended 07:36
    signoff: signoff-eco passed, 18 min, ended 07:47
    signoff: checks-eco passed, 20 min, ended 07:49
    signoff: handoff passed, 3 min, ended 07:53
    wall time 235 min
    14 passed, failed: none

The layouts are those of the third release run: the partition's detailed
routing began at the same 27,691 violations, and every sign-off figure of
the two levels equals the third run's but the simulation times. The partition took 70 minutes
here against 57, the top 104 against 109.

The 1.1 ECO stage stopped at the same two scan-enable pins as in the third
run, and routed as in the trial on that layout::

    detailed routing attempt 1 stopped at u_track_builder/candidate_mb3\[1\]\[59\]$_SDFF_PN0_ without access (stop 1); the pin's net is routed again
    detailed routing attempt 1 stopped at u_wheel_exchange/xch_w_out\[54\]$_SDFF_PN0_ without access (stop 1); the pin's net is routed again
    nets routed again 131: 129 of changed cells and of their 56 neighbours, 2 freed after the router stopped, with 0 cells

Its second attempt went from 627 violations to 0 in five iterations (627,
146, 121, 2, 0) in 17.8 minutes, and the stage took 36 minutes. Its
sign-off figures equal those of the trial on the third run's top, but for
one more control mutant caught (19 of 20 against 18).

The three sign-off runs, each with ``--release``:

============================ ================== ================== ==================
Figure                       ``tse_station``    ``tse`` (1.0 top)  ``tse_eco`` (1.1)
============================ ================== ================== ==================
verdict                      SIGNOFF PASS, 29   SIGNOFF PASS, 30   SIGNOFF PASS, 31
setup, func SS               +14.9 ps           +9.2 ps            +9.2 ps
hold, func FF                +10.0 ps           +8.9 ps            +8.9 ps
hold, shift FF               +10.0 ps           +8.9 ps            +8.9 ps
power (TT)                   26.92 mW           119.74 mW          119.74 mW
IR drop                      0.39%              0.72%              0.72%
mutants, all and control     30 of 30, 17 of 20 29 of 30, 18 of 20 29 of 30, 19 of 20
cells added, removed, moved  --                 --                 15, 9, 0 (resized 0)
``nets_rerouted``            --                 --                 255 (at most 300)
============================ ================== ================== ==================

``tse_eco`` passed every check that applies (not applicable: antenna,
rebuilt, faults), among them the frozen items (placement: the nine
excepted removals), equivalence with the patched synthesis (compared with
``scan_en`` = 0), gatesim, DRC on 154 of 770 windows, LVS as sign-off
traces it (the kit has no LVS deck), the goals (8 of 8) and the record
check against the recorded ``tse_eco`` figures. The mutants that survived
at the 1.1 top are ``track_builder.sv:541`` and, among the control mutants,
``table_access.sv:92``, both in the design review's C5.

The own checks on the 1.1 layout (``checks-eco``) passed every item, flat
over both levels: func setup +9.2 ps (SS) and hold +8.9 ps (FF), shift
hold +8.9 ps (FF), clk insertion 442.3 ps and skew 53.7 ps at SS over
30,212 sinks (283.1 ps and 35.2 ps at FF), pclk 461.1 ps and 21.1 ps at SS
over 157, hold buffers 4.4% of the whole (partition 4.8%, spine 2.6%),
SLVT 0%, partition utilization 53.8%. The scan shift passed through all
ten chains of the 1.1 netlist, the four-state run passed, and ``make
handoff`` wrote the hand-off views.

This is release 1.1's release run. How a scan-enable pin loses its access
points when the top is routed again is still not known; on this layout
freeing the pin's own net was enough, and another layout can stop
elsewhere.

The ``tse_eco`` rows of ``runs/signoff.csv`` came from the second release
run's layout. They were written again from this run's 1.1 layout by
``signoff run signoff/tse_eco.toml --record`` (sign-off does not record in
a release run) in the same clone and build folder: ``SIGNOFF PASS tse_eco:
30 passed; not applicable: antenna, rebuilt, faults, record``, with the
figures above (its mutant draw caught 29 of 30 and 18 of 20 control).
Changed rows: setup slack 10.5 to 9.2 ps, hold slack 3.1 to 8.9 ps, cell
area 4,471.98 to 4,468.71 um2, wire length 471,679 to 471,328 um, power
119.739 to 119.738 mW.

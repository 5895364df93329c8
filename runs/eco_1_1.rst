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

Release 1.2: layouts of the area recovery
=========================================

Release 1.2 lays out both levels again from RTL with one window select per
partition, outlines derived from their content, and spare cells at both
levels (specification, Window select, Sizes, Spare cells). This record
holds the first layouts made by make from commit 00a12d7, each stage run
once, with the sign-off verdicts and the figures against release 1.1's
(the fourth 1.1 release run, ``eco_1_1.rst``).

Partition
---------

``make final-station`` ran every stage in one pass (16:18 to 17:42 on this
machine, 4 threads and 14 in detailed routing). The floorplan sized the die
at 76.842 x 170.370 um from the synthesized netlist (25,631 cells, 3,654.5
um2 and 420.8 um2 of scan twins, at 14% growth and 1% spares). Detailed
routing took 50 minutes and converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 12171.   (1.1: 27691)
    ... 2483, 2112, 100, 17, 16, 16
    [INFO DRT-0199]   Number of violations = 0.
    peak = 24871.41 (MB)

The ECO stage added 7 hold buffers (0.51 um2) and routed 14 nets again;
fast-corner hold rose from +9.7 to +11.8 ps. ``signoff run
signoff/tse_station.toml --record`` then gave::

    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (30 of 30, 17 of 20 control)
    SIGNOFF PASS tse_station: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

======================== ================ ================
Figure (sign-off)        1.1 (a5cc0e1)    1.2 (00a12d7)
======================== ================ ================
cells at synthesis       32,926           25,759
cell area (um2)          5,598.5          4,612.4
core area (um2)          14,433.4         12,598.6
die (um2)                14,950           13,092 (goal 13,092)
setup, SS (ps)           +14.9            +29.2
hold, FF (ps)            +10.0            +11.8
power, TT (mW)           26.93            25.67
wire length (um)         286,102          185,251
timed endpoints          26,818           24,698
======================== ================ ================

Setup gained 14 ps. The worst path of 1.1 ran from a matcher's match
register to its ``mat_out0`` pin (+15.2 ps); the worst of 1.2 runs from a
predictor's output register to ``ext_inner_out1`` (+29.4 ps at the final
stage's own timing), with the matchers' port paths no longer the worst. The
wire length fell by 35% with the smaller outline. Power falls by less than the cell count, since the SRAMs (13.52
mW of the 1.1 partition at their specified figures) and the clock tree are
unchanged. The 1.1 figures of setup and hold in the table are the release
run's (+14.9 and +10.0 ps); the record of 1.0 held +14.1 and +10.6.

Top
---

``make final-top`` on that partition started at 18:10. Its floorplan is
that of commit e44e00e less one fix: the pin ``xch_e_in[63]`` stood 8 nm
inside the 0.5 um clearance from the partition edge, which CI's floorplan
check of the top found (``FAIL pin_sides: 1 pins off the spine's south and
north edges``), and e44e00e keeps every pin inside its section. The run was
not restarted for it, so its figures are those of a floorplan that moves
one pin by one track.

=============================== ================== ==================
Figure                          1.1 (a5cc0e1)      1.2 (first run)
=============================== ================== ==================
spine cells at synthesis        26,593             26,657
spine width                     40 um              36.450 um
die                             215.500 x 345.666  190.134 x 345.666
                                um, 74,491 um2     um, 65,723 um2
spine cells placed              28,272, 4,213.9    28,990, 4,321.1
                                um2, 32.3% of rows um2, 36.6% of rows
setup at placement, ideal       -5.7 ps            +4.0 ps
setup after the tree (SS)       +19.9 ps           -0.7 ps (1 endpoint)
hold after the tree (FF)        +5.1 ps            +5.0 ps
global route overflow           0                  0
setup at global route (SS)      -6.2 ps (20)       -10.4 ps (4)
setup after its repair (SS)     +29.1 ps           +17.5 ps
detailed routing                11 iterations      8 iterations to 0,
                                to 0               57 min, 21.3 GB peak
setup, extracted, before ECO    met                -15.2 ps
=============================== ================== ==================

The spine holds 718 more placed cells than in 1.1, 392 of them the 28
spare clusters. Placement gained 10 ps, since the track builder now
spreads over the spine's height and its wires shorten, but the clock tree
took it back. The worst path after the tree runs inside the track builder,
from ``group_present[0][3]`` to ``track[247]``::

    426.59  clock network delay (propagated)   launch
    ...
   1226.43  data arrival time
    371.72  clock network delay (propagated)   capture
     -0.74  slack (VIOLATED)

The launch register (y = 107.5 um) hangs on ``clktree_tracks_south_tap``
and the capture register (y = 271.9 um) on ``clktree_tracks_north_tap``,
traced from their clock pins in the database. These are the two taps of
the tracks region
(1,767 and 2,194 register sinks), which the tree balances only in their
mean (3.1 and -9.2 ps from the target), and the two registers arrive 55 ps
apart. In 1.1 the whole region, 170 um tall, hung on one tap.

A trial clock tree on the same placement (``build/cts_trial``, a copy of
``flow/tse/cts.tcl`` that gives a region crossing the centre one tap at its
own centre) did not mend it: setup at SS was -2.8 ps on one endpoint, from
``u_track_builder/group_id[0][0]`` (440.2 ps of clock) to
``merged[0][23]`` (378.4 ps), 62 ps apart under one tap. The spread comes
from one register tree over the 268 um region rather than from the split
into two taps, and the committed script keeps the two taps. What reduces it
(registers of the worst paths on one leaf level, useful skew by delay
buffers on the early leaves, or a region less tall) is still to be tried at
the clock tree stage.

Detailed routing of the top converged to no violation::

    [INFO DRT-0199]   Number of violations = 30109.   (1.1: 36006)
    ... 12149, 10823, 1055, 287, 110, 5
    [INFO DRT-0199]   Number of violations = 0.

so the spine's busiest line, with M5 and M7 at 76.2% of their free tracks
at global route, routed. On the extracted routed top the ECO stage's first
reading at SS was -15.2 ps, from ``u_cfg_sequencer/copy_station[1]`` to
``core_read_data[12]`` with clocks of 432.0 and 375.0 ps: the sequencer
shares the tracks region and its clock spread. The 1.1 top met setup at the
same point. The ECO stage, the final stage and the top's sign-off were not
run: the session ended in the ECO stage. The own checks, the scan shift,
the four-state run and the hand-off of 1.2 were not run either.

Second top run
--------------

Both levels were built again from commit d68b3fb (the partition's sources
are those of 00a12d7, the spine carries the read data register without
reset, ``runs/read_cut.rst``), on the floorplan of e44e00e. The partition
came out as before, figure for figure: +29.4 ps setup at SS and +11.8 ps
hold at FF after its ECO stage, and ``signoff run
signoff/tse_station.toml`` gave ``SIGNOFF PASS tse_station: 29 passed``
with 25,759 cells, 4,612.4 um2 and 25.67 mW.

On the new top placement (+1.3 ps at SS, ideal clocks) two clock trees were
built side by side: the committed ``flow/tse/cts.tcl`` and a copy that cuts
every region taller than 80 um into bands of equal height, each with a tap
at its middle (four bands of 66.9 um for the tracks region). The banded
tree was worse, and the committed one was kept::

    tree                  setup SS   failing   hold FF   tracks taps, min / mean / max (ps)
    committed, two taps   +3.0 ps    0         +5.0 ps   393.2 / 399.9 / 409.8, 394.4 / 402.9 / 414.9
    four bands            -2.7 ps    3         +5.0 ps   380.6 / 413.8 / 419.0 (band 0) ... 395.2 / 408.4 / 414.9

On this placement the two taps of the tracks region spread over 17 and
20 ps, not the 55 to 62 ps of the first run's placement. The worst path
after either tree is an exchange input port into ``u_wheel_exchange``
(``xch_e_in[62]`` to ``neighbour_sector[1][7]``, +3.0 ps; with bands
``xch_w_in[37]`` to ``neighbour_qcode[1][1]``, -2.7 ps). The port budget
counts from the spine registers' mean arrival (431.1 ps, with bands
437.8 ps), while the capturing registers stand at 390.9 and 391.6 ps: the
bands raised the mean by 6.8 ps and the port paths lost it. The first
run's spread therefore came with its placement of the track builder's
registers and not with the tree's structure.

With the committed tree the second top run went on::

    global route (SS): setup -14.9 ps (8 endpoints), hold at FF -1.3 ps (1)
    after repair:      setup +9.0 ps, hold +12.8 ps at SS and +5.0 ps at FF
    detailed routing:  30037, 11285, 11145, 1011, 160, 13, 8, 3, 3, 0 violations

Global routing had no overflow, and detailed routing converged to no
violation in ten iterations. On the extracted routed layout the ECO
stage's first reading at SS was -14.7 ps (70 endpoints within its repair
margin), from ``u_track_builder/nearer[2][0]`` to ``track[55]``::

    435.18  clock network delay (propagated)   launch
   1228.68  data arrival time
    358.15  clock network delay (propagated)   capture
    -15.76  slack (VIOLATED)

The two registers' clocks are 77 ps apart once the tree is extracted,
where the tracks taps spread over 17 and 20 ps on the estimates after the
tree, and the first run read the same pattern (432.0 against 375.0 ps).
Both top runs lose their setup to the register trees of the tracks
region. That loss was first read as lying between the tree's estimate
and its routed and extracted wires; the reading below, on the routed
database, puts most of it in the tree as built.

The ECO stage then stopped inside ``repair_timing`` on the routed
database::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 141 GRT-0703

It had not reached this point in the first run, and the 1.1 top passed
it. The first removal of a buffer merges the routes of its two nets,
and the incremental global route of a routed database holds none at the
buffer's pins. With ``-skip_buffer_removal`` on that call (``make eco-top``
on the same routed database, flow of the commit that follows c6770b9), the
stage ran through::

    before: slow: setup wns -15.8 ps, 40 endpoints under 5 ps
            fast: hold wns -18.0 ps, 23 endpoints under 5 ps
    after:  slow: setup wns -19.3 ps, 61 endpoints under 5 ps; hold +24.0 ps
            fast: hold wns 9.3 ps
    cells added 309 (31.38 um2); shift-mode hold 12 endpoints before, 0 after
    nets routed again 4285 of 33756
    detailed route: 0 violations, 0 antenna violations

Setup is worse after it: the repaired nets are estimated from placement
until routed, and the clock spread stays. The worst path, read on the
routed database before the ECO once with the tree's own estimate (every
clock wire on M5) and once extracted::

    merged[0][6] -> track[55]   launch clock   capture clock   slack
    estimate                    431.9 ps       368.9 ps        +20.4 ps
    extracted                   435.2 ps       358.2 ps        -15.8 ps

That reading was taken as 63 ps of spread on the tree itself, and it is
not: both clocks in a setup report carry the 5% derate of the
constraints, late on the launch and early on the capture. Read on the same
database and estimate midway between early and late, the two clock pins
arrive at 403.6 ps (``merged[0][6]``) and 396.5 ps (``track[55]``), 7 ps
apart, and the region's 3,961 registers spread over 393 to 415 ps, as the
tree stage's branch table gave. The derate then moves each clock by about
28 ps, and reconvergence pessimism gives back 19.1 ps for the trunk that
the two share up to ``clktree_centre``; the two taps of the tracks region
share nothing below it, so a path between them pays the derate on about
270 ps of tree on each side. The tree as built is balanced; what a tree
could still win lies in more shared tree for the tracks region's paths or
less insertion below the centre, and neither was tried. Extraction adds
14 ps of clock and 22 ps of data on this path.

The final stage, the top's sign-off, flat timing, the scan shift of
the top and the hand-off were not run on either 1.2 top. The four-state
run (``make four-state``) and the partition's scan-shift probe (``make
scan-shift-probe``) passed on d68b3fb.

ECO rounds on the second top
----------------------------

The ECO stage repairs the nets that it changes on their placement
estimates and reads the rest extracted. On the second top its first round
(flow of 069a63e) repaired the endpoints under its margin, and once the
changed nets were routed and extracted setup read -19.3 ps: of the path
``track[41]`` to ``group_mb2_moved[1][2]``, +5.3 ps before the round, the
driver ``_29900_`` (AOI21x1) put its three near loads behind a new
buffer and kept its far one, 43 um away, on a net that routed back at
17.4 fF against 13.7 fF, slew 217 ps (-19.3 ps). The flow now runs the
same stage once more on the first round's routed and extracted result
(``flow/tse.mk``, ``5_3_eco2.odb``, reports in ``reports/eco2``), and the
final stage reads it.
The second round, ``make build/tse/5_3_eco2.odb`` at the Makefile's 4 and
14 threads, twice with the same figures::

    before: slow: setup wns -19.3 ps, tns -321.7 ps, 61 endpoints under 5 ps
    after:  slow: setup wns -9.6 ps, tns -10.8 ps, 11 endpoints under 5 ps; hold +24.4 ps
            fast: hold wns +10.0 ps
    cells added 25 (3.44 um2); shift-mode hold 0 endpoints before and after
    nets routed again 974 of 33781; detailed route: 0 violations, 0 antenna violations

Ten of the eleven endpoints left under 5 ps were under it before the round
as well, all in the track builder (``track[55]``, ``track[199]`` and their
neighbours).

A third round on the second one's result (the same rule, with
``5_3_eco2.odb`` as its input, ``make build/tse/5_3_eco3.odb`` in the flow
of e8dfb5d) did not converge::

    before: slow: setup wns -9.6 ps, tns -10.8 ps, 11 endpoints under 5 ps
    after:  slow: setup wns -16.9 ps, tns -20.7 ps, 4 endpoints under 5 ps
            fast: hold wns +9.9 ps
    cells added 7 (0.57 um2); nets routed again 373; detailed route: 0 violations

Fewer endpoints are under 5 ps, but ``track[199]``, ``track[198]`` and
``track[103]`` came back worse once their new wires were extracted, as in
the first round. The flow keeps two rounds, and the final stage reads the
second. Repair on estimates of the nets that it changes does not close the
last 10 ps on this layout.

Final stage and sign-off of the second top
------------------------------------------

On the second round's result (flow of 0990744), ``make final-top``,
``make signoff-top``, ``make checks``, ``make scan-shift-final`` and
``make handoff``. This is the layout that carries the read-cut mend. The
final stage's own timing: setup -9.6 ps at SS (2 endpoints failing), hold
+10.0 ps at FF. Sign-off::

    SIGNOFF FAIL tse (not signed off): 28 passed; failed: slack, record;
      not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -9.6 ps, merged[0][11] to track[199]; 2 of 11386 endpoints
    fail hold/shift/TT: -9.9 ps, op_write_data[25] to cfg_wdata[25]; 15 endpoints
    fail hold/shift/FF: -29.2 ps, the same path; 67 endpoints, -1.102 ns in all
    record: 11 of 18 within tolerance of the 1.1 figures (runs/signoff.csv)
    figures: power 115.22 mW, wire 546,750 um, cell area 4,608.2 um2

Every other check passed, DRC, LVS (traced), crossings, equivalence, the
bench on the netlist and the mutants among them. The record check compares
with the recorded 1.1 figures, and this run was not recorded. The project's
own checks (``make checks``) fail on flat timing with the same two misses:
setup -15.4 ps at the slow corner (65 endpoints, flat over both levels) and
shift-mode hold -29.2 ps at the fast corner (67 endpoints); clock insertion
440.6 ps and skew 58.8 ps (clk) and 415.4 and 19.4 ps (pclk) at SS pass.
``make scan-shift-final`` passed: every one of the 10 chains shifted with
0 wrong bits. ``make handoff`` wrote the views.

The shift-mode hold misses are new: the ECO stage's own shift-mode check
read no endpoint under 5 ps before or after either round, where sign-off
reads 67 at FF, all on crossings from ``u_apb_slave/op_write_data`` into
``u_cfg_sequencer/cfg_wdata``. Sign-off's worst path at FF launches at
214.0 ps of ``pclk`` through the command gate's branch and captures at
283.3 ps of ``clk`` behind the copy gate, so the two branches stand 69 ps
apart at FF against 55 ps of data. The stage's check read the kit's clock
gate, whose CLK to GCLK arc carries a condition that passes no rising edge
once ``scan_en`` holds the gate open, so in the shift mode every register
behind a gate was untimed there: an OpenROAD session on ``6_final.odb``
and ``6_final.spef`` with the FF views and the shift-mode constraints
found no path from ``op_write_data[25]`` to ``cfg_wdata[25]``, and the
same session with the gate read through ``scripts/clock_gate_liberty.tcl``
(as the project's flat checks read it) found it at -29.20 ps, sign-off's
figure.

The partition's scan shift was run on its placed database (2 chains of
2,886 flops) only through ``make check-floorplan``'s chain trace, not in
simulation.

The ECO rounds with the gated registers timed, and useful skew
---------------------------------------------------------------

Two changes to the top's ECO, on the same routed top (``5_2_route.odb`` of
d68b3fb):

- The ECO stage's shift-mode check reads the clock gates through
  ``scripts/clock_gate_liberty.tcl`` (52e1ad0).
- Useful skew: an endpoint under the setup margin on the extracted timing
  takes BUFx2 in front of its register's clock pin, as many as its own
  launched paths (setup margin kept at SS) and its data pin's hold (repair
  margin kept at SS and FF) allow, before timing repair (52e1ad0). A last
  round, ``flow/tse/eco_skew.tcl`` (``5_4_skew.odb``, reports in
  ``reports/skew``, 3dd8a65), repairs no data path: where an endpoint's
  register has too little room on the paths that it launches, the register
  at the end of the worst of them takes a buffer first, and so on for up
  to four of them. One BUFx2 read 18.9 ps at SS on an early clock.

``make build/tse/5_4_skew.odb`` ran the two rounds of the ECO stage and
the skew round (14 routing threads)::

    round 1, on 5_2_route.odb:  before setup -15.8 ps (40 endpoints under 5 ps), hold FF -18.0 ps
                                after  setup  -9.9 ps (12 under 5 ps), hold FF +9.0 ps
        shift-mode hold under the margin: 140 endpoints before, 5 after; 296 delay buffers
        useful skew: 35 registers, 40 buffers; 568 cells added (50.10 um2)
        nets routed again 5,146; detailed route: 0 violations (56 min)
    round 2, on 5_3_eco.odb:    after  setup  -7.0 ps (5 under 5 ps), hold FF +10.0 ps
        shift-mode hold: 5 endpoints before, 0 after; 5 delay buffers
        useful skew: 9 registers, 10 buffers; 48 cells added (4.52 um2)
        nets routed again 1,017 (the first routing attempt stopped at a pin
        without access, DRT-1231, and the second routed clean); 0 violations
    skew round, on 5_3_eco2.odb: after setup +2.6 ps (1 under 5 ps), hold SS +26.2 ps, FF +10.0 ps
        useful skew: 10 registers, 10 buffers, 7 of them on the registers that
        the three blocked endpoints launch into; 4 scan-input hold buffers
        nets routed again 178; detailed route: 0 violations, 0 antenna violations

The first round reads -15.8 ps before it, as its report of the earlier
run on the same routed database did.

On the second round's result, with the final stage of 52e1ad0, sign-off
(``make signoff-top``, not recorded) gave ``SIGNOFF FAIL tse: 28 passed;
failed: slack, record``: setup -7.0 ps at SS, ``group_present[0][7]`` to
``track[199]``, 1 of 11,386 endpoints; shift-mode hold +5.4 ps at FF, and
every other check passed. The record check failed against the recorded
1.1 figures (cell area 4,627 against 4,471.7 um2, die 65,723 against
74,491 um2, power 115.3 against 119.77 mW, wire 546,718 against 471,350
um), which the area recovery moves on purpose.

``track[199]`` could not take clock delay of its own in round 2: the paths
that it launched, into ``u_wheel_exchange/own_track[0][49]`` and its
neighbours, had 28.7 ps to spare at SS. In the skew round
``own_track[0][49]`` and ``own_track[0][59]`` (711 ps to spare on what
they launch) took a buffer each, and ``track[199]`` then took its own;
its launched paths now keep 10.0 ps.

Final stage and sign-off of the skewed top
------------------------------------------

On the skew round's result (flow of 3dd8a65), ``make final-top`` (setup
+2.6 ps at SS, hold +10.0 ps at FF, no endpoint failing), then ``make
signoff-top SIGNOFF_FLAGS=--record``, ``make checks``, ``make
scan-shift-final`` and ``make handoff``. Sign-off::

    SIGNOFF PASS tse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS  +2.6 ps, group_tag[0][2] to merged[0][6]
    hold/func/FF   +10.0 ps, held_mb3[1][19] to held_mb3[0][30]/SI
    hold/shift/FF  +5.5 ps, op_write_data[21] to cfg_wdata[21]
    hold/shift/TT  +15.2 ps
    figures: power 115.32 mW (TT, workload), cell area 4,628.0 um2,
      wire 546,729 um, IR drop 0.80% (VSS), clock skew 49.8 ps,
      mutants 28 of 30 and 18 of 20 (control), lines 99.8%, branches 99.0%

The run recorded its figures in ``runs/signoff.csv``; with them the record
check has no older figure to compare. The mutant draw of this run has a
survivor that the earlier 1.2 draws did not list,
``rtl/track_builder.sv:483`` (bit 7 of ``group_winner[i][t] & same[c][t]``
stuck at 0, in ``next_merged``); no test for it has been written yet.

The project's own checks, ``make checks``, fail in two places:

- Flat timing over both levels: setup at the slow corner -14.9 ps, tns
  -231.5 ps, 58 endpoints failing, all on paths from the exchange inputs
  into ``u_wheel_exchange`` (43 from ``xch_e_in``, 15 from ``xch_w_in``,
  listed in an sta session of the same reading). The worst path runs from
  ``xch_e_in[57]`` to ``u_wheel_exchange/neighbour_mb2[3][13]`` through
  four hold buffers; its 580 ps input delay counts from a clock arrival
  of 451.9 ps, where sign-off's reading of the top counts from the top's
  registers (398.0 ps at SS). Setup at the fast corner (+121.2 ps), hold at
  both corners (+26.2 and +10.0 ps) and the shift mode (hold +5.5 ps at
  the fast corner) pass.
- Partition budgets: the top's side of three paths is over its 560 ps
  share: ``cancel_write_data[10]`` into ``u_mb1`` and ``u_mb2`` (596.7 and
  595.7 ps, slack 28.7 and 31.5 ps) and ``u_mb3``'s ``cfg_ack`` to
  ``core_ack`` (569.5 ps, slack 110.3 ps). Read in an OpenROAD session on
  ``6_final.odb`` at SS, neither path carries a shift-mode delay buffer:
  the first has 133 ps of wire into ``u_mb1``'s pin (59 fF behind a BUFx4,
  slack 116.5 ps there), the second crosses seven cells of the sequencer
  (slack 108.8 ps). The same session on the earlier flow's third-round
  layout (``5_3_eco3.odb`` of e8dfb5d's flow) read both paths within 2 ps
  of these figures (top side 597.3 ps on the first), so this build's ECO
  changes did not cause the miss. ``build/handoff`` held no budget table
  from the earlier ``make handoff``: that run did not pass this check
  either, which the section above does not say.

Clock insertion 442.6 ps (clk, 28,240 sinks) and 417.2 ps (pclk) at SS,
skew 58.7 and 19.8 ps, hold buffers 5.0% of cell area (partition 5.7%,
spine 2.5%), no SLVT, and utilization pass. ``make
scan-shift-final`` passed: all 10 chains shifted with 0 wrong bits.
``make handoff`` wrote the top's views (LEF, Liberty at SS, TT and FF,
netlist, GDS, SPEF, both SDCs) and the insertion table, and then stopped
at the partition budget table, whose check fails as above.

Closing make signoff
====================

``make signoff`` ran in a fresh clone of commit 12eb295 with an empty build
folder and an empty home, on a machine that had built nothing of the
design before.

First run: the partition's ECO stopped (12eb295)
-------------------------------------------------

The partition was synthesized, placed and routed by make as the second
sizing had been (commit 957a545, whose partition flow 12eb295 keeps
unchanged):

=================================== ========================
Figure                              this run
=================================== ========================
placement setup, ideal clock (SS)   +21.0 ps
clock tree setup SS / hold FF       +25.4 / +7.4 ps
global route overflow               0 (20.7% of the resources used)
global route, repaired, setup SS    +35.1 ps
router iterations, time, memory     8 (27,672 to 0), 64 min, 17.2 GB
cells, taps, SRAMs after routing    5,596 + 59 + 2,107 um2, 53.8%
=================================== ========================

The router took eight iterations where the working build of 957a545 had
taken eleven (28,102 to 0): the two builds ran the same partition scripts
at the same thread counts on different machines and did not give the same
layout. Its ECO
then stopped in the incremental global route::

    [INFO RSZ-0032] Inserted 14 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 99 GRT-0116

``make signoff`` went on to its next steps, each of which needs the
partition, so each began the partition's ECO again and stopped in the same
place; the run was stopped after three of them.

The ECO stage, run again by hand on the same routed database with the
global route's table printed, showed that in a session of its own the
incremental global route holds only the nets that the ECO routes again::

    [INFO GRT-0009] rerouting 24 nets.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              242125            87            0.04%             1 /  0 /  1
    Total          1568712           552            0.04%             1 /  0 /  1
    [INFO GRT-0014] Routed nets: 56

One track of overflow in 552 used of 1,568,712 is no congestion of the
layout: the routed wires are no demand to this global route. Commit f2b6319
lets both ECO stages go on with the congestion and print the table, and
detailed routing, whose violation count the stage reports and sign-off's
DRC judges, decides.

Closing run: make signoff of f2b6319
------------------------------------

Commit f2b6319 was pulled into the same clone and ``make signoff`` was
started again. Its stages are redone when the content of their inputs
changes, so make kept the partition's synthesis, placement, clock tree and
routing of 12eb295, whose scripts f2b6319 leaves unchanged, and ran
everything from the partition's ECO on. Every later stage of both levels,
the top's from synthesis, ran in this one ``make signoff``, with no step by
hand.

The partition's ECO::

    before, on 5_2_route.odb:
      slow: setup wns -3.5 ps, tns -3.5 ps, 3 endpoints under 5 ps; hold wns 27.2 ps, tns 0.0 ps, 0 endpoints under 10 ps
      fast: setup wns 151.3 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 4.2 ps, tns 0.0 ps, 6 endpoints under 10 ps
      slew violations 0, capacitance violations 0
    after, on 5_3_eco.odb:
      slow: setup wns 14.4 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 29.0 ps, tns 0.0 ps, 0 endpoints under 10 ps
      fast: setup wns 151.4 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 10.6 ps, tns 0.0 ps, 0 endpoints under 10 ps
      slew violations 0, capacitance violations 0
    cells added 30 (2.19 um2), of them 0 delay cells on endpoints that hold repair left; removed 0; legalized 32
    nets rerouted 67, of them 0 at the input's markers
    detailed route: 0 violations, 0 antenna violations

Its incremental global route reported the one track of overflow on M2, and
detailed routing went from 318 violations at its first iteration to 0 in
seven iterations, in 24 minutes with a peak of 18.6 GB: the router checks the whole
die, not only the 67 nets. The partition keeps the 10 ps of hold that it
holds against flat timing (+10.6 ps at FF), which the working build of
957a545 had missed by 0.6 ps.

The partition's sign-off run in ``make signoff``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       17 of 17 items passed
    figures: ... die_area_um2=14950 core_area_um2=14433 cell_area_um2=5598.5 wire_length_um=2.861e+05 power_mw=26.931 period_ns=0.891 setup_slack_ns=0.014143 hold_slack_ns=0.010582 ...
    SIGNOFF PASS tse_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, from synthesis on the partition's views:

====================================== =======================
Figure                                 this run
====================================== =======================
die                                    215.500 x 345.666 um (74,491 um2)
placement setup (SS)                   -5.7 ps, one endpoint
spine cells after placement            4,214 um2
clock tree setup SS / hold FF          +19.8 / +5.1 ps
global route, repaired, setup SS       +28.5 ps, no overflow
router iterations, time, memory        9 (37,126 to 0), 76 min, 28.2 GB
spine cells after routing              4,452 um2 (34.8% of the rows)
ECO's extraction, setup SS / hold FF   +8.0 / +3.3 ps
====================================== =======================

The top's placement is the rehearsal's to the picosecond, and its router
took nine iterations where the rehearsal took twelve. The ECO::

    before, on 5_2_route.odb:
      slow: setup wns 8.0 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 18.6 ps, tns 0.0 ps, 0 endpoints under 5 ps
      fast: setup wns 150.8 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 3.3 ps, tns 0.0 ps, 7 endpoints under 5 ps
      slew violations 0, capacitance violations 0
    after, on 5_3_eco.odb:
      slow: setup wns 10.0 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 27.5 ps, tns 0.0 ps, 0 endpoints under 5 ps
      fast: setup wns 150.9 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 9.7 ps, tns 0.0 ps, 0 endpoints under 5 ps
      slew violations 0, capacitance violations 0
    cells added 203 (19.79 um2), removed 0, legalized 218
    shift-mode hold under 5 ps, or 15 ps from an input: 9 endpoints before, 2 after; 36 delay buffers
      u_apb_reset/u_stage2/SETN -65.3 ps before
      u_apb_reset/u_stage1/RESETN -64.2 ps before
      u_core_reset/u_stage2/SETN -48.2 ps before
      u_core_reset/u_stage1/RESETN -47.3 ps before
      u_apb_reset/hold1_n$_DFF_P_/D 5.0 ps before
      u_track_builder/g_track[4].track_next[12]$_SDFF_PN0_/SI 4.0 ps before
      u_track_builder/group_id[0][26]$_SDFF_PN0_/SI 4.9 ps before
      u_wheel_exchange/neighbour_mb2[2][3]$_SDFF_PN0_/D 12.3 ps before
      u_wheel_exchange/neighbour_mb2[2][2]$_SDFF_PN0_/D 13.7 ps before
      u_core_reset/hold1_n$_DFF_P_/D 12.1 ps after
      u_apb_reset/hold1_n$_DFF_P_/D 13.1 ps after
    nets routed again 3144 of 33143: 0 at the input's markers, the rest of changed cells and their 1262 neighbours; cells freed after the router stopped 0
    items under the limits or margins: 7 before, 0 after, 0 of them also before
    detailed route: 0 violations, 0 antenna violations

Its incremental global route had no overflow (355 nets, 0.46% of the
resources). Detailed routing converged in nine iterations (21,110 to 0) in
37 minutes with a peak of 18.1 GB, and no repaired item returned. The ECO's
own shift-mode sessions (SS, TT and FF each alone) listed the two reset
synchronizers' asynchronous pins from their ports 47 to 65 ps short; the
delay buffers in front of them cleared all four, and the two ``hold1_n``
registers ended at +12.1 and +13.1 ps, under the 15 ps that the stage keeps
on paths from an input but over the 5 ps of the others. After the final
stage the flow's own extraction reads setup +10.0 ps at SS and hold +9.7 ps
at FF.

The top's sign-off run in ``make signoff``::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 154 of the die's 770 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 28 (all): rtl/track_builder.sv:541: 'if (group_valid[i]' stuck at 1 in 'if (group_valid[i]', in the logic of u_track_builder.next_recorded
          note: survivor 91 (control): rtl/cfg_sequencer.sv:56: 'state == IDLE' stuck at 1, in the logic of u_cfg_sequencer.start
          note: survivor 97 (control): rtl/track_builder.sv:265: u_core_reset.hold2_n stuck at 1 in 'candidate_angle[i] <= '0', in the logic of u_track_builder.candidate_angle
          note: survivor 102 (control): rtl/table_access.sv:92: u_mb4.u_table_access.command_copy stuck at 1
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    figures: ... die_area_um2=74491 core_area_um2=73998 cell_area_um2=4471.7 wire_length_um=4.7135e+05 power_mw=119.77 period_ns=0.891 setup_slack_ns=0.010046 hold_slack_ns=0.002672 ...
    SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its tightest items are setup +10.0 ps at SS in the functional mode, hold
+9.7 ps at FF in the functional mode, and shift-mode hold +2.7 ps at FF on
``presetn`` to ``u_apb_reset/hold1_n``, the path that failed on the
rehearsal, which the ECO had read at +13.1 ps.

The record
----------

``record`` compared both levels with the rows of ``runs/signoff.csv`` (the
partition's from the working build of 957a545, the top's from the
rehearsal, whose hold was -7.3 ps) and passed within its 2%. Both levels
were then run again in full on the same layouts with ``--record``, so that
``runs/signoff.csv`` holds this run's figures: the partition in the clone
once its sign-off step had passed, the top beside make's run in a second
checkout of f2b6319 that shares the clone's build folder::

    SIGNOFF PASS tse_station: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks
------------------------

=================================== ======================================
Own check                           Result
=================================== ======================================
flat setup / hold, func             +10.0 ps SS / +9.7 ps FF
flat hold, shift                    +27.5 ps SS, +2.7 ps FF
insertion, skew (clk)               440.0 ps, 52.6 ps at SS over 30,212
                                    sinks; 279.9 ps, 33.4 ps at FF
insertion, skew (pclk, SS)          462.0 ps, 23.4 ps over 157 sinks
partition utilization               53.8% (planned 54%)
hold buffers, SLVT                  4.4% of cell area (partition 4.8%,
                                    spine 2.6%), 0%
largest clock-pin slew, SS          90.0 ps at the top, 62.2 ps in the
                                    partition (reported, not judged)
partition budgets                   14 of 14 pass, tightest MB3 to MB2
                                    with 92.8 ps of slack
bump feed points                    match the power grid
scan shift, ten chains              10 passed, 0 bits and 0 flops wrong
scan shift probe                    both bad inputs fail on both chains
                                    (``0 passed, 2 failed`` each)
four-state reset run                FOUR-STATE PASS
=================================== ======================================

``make handoff`` built every view of both levels, the insertion-delay
table and the budget table. ``make signoff`` ended::

    11 passed, failed: none

The mutant draw differs between sign-off runs of the same layout: make's
run of the top left four survivors, ``rtl/track_builder.sv:541``,
``rtl/cfg_sequencer.sv:56``, ``rtl/table_access.sv:92`` and, new,
``rtl/track_builder.sv:265`` (``u_core_reset.hold2_n`` stuck at 1 in the
reset of ``candidate_angle``); the release run left the first three. The
partition's runs left ``rtl/candidate_store.sv:35`` and ``:36`` and
``rtl/table_access.sv:92``. Each level's mutant check passed in every run.
No better test for them was written in this round.

Release 1.0
-----------

Commit db1d20a added this record's first part, the recorded figures, the
pictures and the emptied pending list to f2b6319. In a second checkout of
db1d20a whose build folder is the closing run's, both release runs were
started together while make's own checks ran::

    signoff run signoff/tse_station.toml --release
    SIGNOFF PASS tse_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/tse.toml --release
    SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` was not run again in that checkout, so the release's
verdicts rest on the layouts of the closing run.

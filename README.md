# tse: track-segment extrapolator for one barrel wheel

`tse` takes the track segments of the four muon stations of one barrel
wheel, corrects them with an alignment table, extrapolates each one to its
neighbouring stations, matches the extrapolations against the segments
found there, and builds, ranks and sends up to two 48-bit tracks per core
cycle. Duplicates near the wheel boundaries are cancelled with the two
neighbouring wheels over a 64-bit exchange in each direction. It is built in
ASAP7 at 1.122 GHz (891 ps) as four instances of one hardened station
partition, `tse_station` (`u_mb1` to `u_mb4`), and a flat spine at the top.

![routed partition of release 1.2](runs/station_final.png)

The picture is the routed partition of release 1.2 (`runs/area_1_2.rst`):
the SRAM column (dark grey) on the west edge, the four matchers (blue,
orange, green and red) beside the ports on the east edge, the shared window
select (purple) beside the candidate store (grey), the two lane pipelines
(brown and pink) and the table access (olive). The colours follow the
units' cell counts, as `scripts/layout_picture.py` prints them. The routed
top of release 1.1 is `runs/top_final.png`.

**Status: release 1.1 is signed off; release 1.2 is in progress and not
signed off.** Release 1.2 recovers area at both levels: one window select
per partition in place of the four matchers' own, outlines derived from
their content, a spine whose width is set by what it holds, and spare cells
at both levels. It also keeps the read data of a read cut by `rst_n`
(`runs/read_cut.rst`). Its partition is laid out and signed off (`SIGNOFF
PASS tse_station: 29 passed`, on the layout built from commit d68b3fb,
whose partition sources are those of 00a12d7). The top has been laid out
twice on that partition (`runs/area_1_2.rst`). The second layout, of
commit d68b3fb, carries the read-cut mend. After two rounds of the ECO
stage and a last round of useful skew (flow of 3dd8a65, picture
`runs/top_1_2_final.png`) the top's sign-off gives `SIGNOFF PASS tse: 29
passed`, recorded: setup +2.6 ps at SS, hold +10.0 ps at FF, shift-mode
hold +5.5 ps at FF. The project's own checks on that layout do not all
pass: flat timing over both levels reads -14.9 ps of setup at the slow
corner (58 endpoints), and the partition budget check finds the top's
side of three partition paths over its share (see Open items). The
release run of 1.2 is still to come, and `tb/pending` lists what is open.

## Targets

The 1.1 column is the fourth 1.1 release run (a5cc0e1,
`runs/eco_1_1.rst`); the 1.2 column is the 1.2 partition layout, signed
off on the build from d68b3fb as on the first from 00a12d7 with the same
figures (`runs/area_1_2.rst`, `runs/window_select.rst`). Sign-off's figures, and
the project's checks where the sign-off command does not measure a target.
The slow corner is SS (0.63 V, 100 C) with maximum RC, the fast one FF with
minimum RC, both with 5% derates and the specification's uncertainty.

| Target | Bound | 1.1 | 1.2 |
|---|---|---|---|
| Setup and hold closed in every mode, flat, extracted | no violation | top setup +9.2 ps (SS), hold +8.9 ps (FF, func and shift); partition +14.9 ps and +10.0 ps; flat, every mode and corner passes | partition setup +29.2 ps (SS), hold +11.8 ps (FF); top sign-off setup +2.6 ps (SS), hold +10.0 ps (FF func) and +5.5 ps (FF shift); flat over both levels not met: setup -14.9 ps at the slow corner, 58 endpoints (make checks, flow of 3dd8a65) |
| Clock insertion delay, pin to any flop or SRAM | 600 ps | 442.3 ps at SS over 30,212 clk sinks; pclk 461.1 ps | 442.6 ps at SS over 28,240 clk sinks; pclk 417.2 ps (make checks, flow of 3dd8a65) |
| Skew over every flop and SRAM clock pin | 100 ps | clk 53.7 ps at SS; pclk 21.1 ps | clk 58.7 ps at SS; pclk 19.8 ps (the same) |
| Hold buffers | under 10% of cell area | 4.4% (partition 4.8%, spine 2.6%) | 5.0% (partition 5.7%, spine 2.5%) (the same) |
| SLVT share | at most 25% of cells | 0% | 0% at the partition (LVT 33.4%, RVT 66.6% placed) |
| Static IR drop per rail | 3% (1.0% partition, 2.0% top) | top 0.72% | partition within its 1.0% (sign-off ir passed); top 0.80% (VSS; sign-off, flow of 3dd8a65) |
| Latency, segment to its track | 24 cycles | 23 | 23 (sign-off bench, partition run) |
| Throughput | 2 segments per station cycle | 2.000 | 2.000 (sign-off bench, partition run) |
| Partition outline (goal) | 13,092 um2 (locked ceiling 14,950) | 14,950 um2 | 13,092 um2 (76.842 x 170.370 um) |
| Top outline (goal) | 65,723 um2 (locked ceiling 74,500) | 74,491 um2 | 65,723 um2 (190.134 x 345.666 um), floorplan |
| Partition utilization | 54% | 53.8% | 53.8% (4,612 um2 of cells, 55 of taps, 2,107 of SRAM over 12,599 um2) |
| Partition cells at synthesis (goal) | 25,869 | 32,926 | 25,759 |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 19 of 20, partition 30 of 30 and 17 of 20 | top 28 of 30 and 18 of 20 on the draw of the top sign-off of 3dd8a65 (listed miss), partition 30 of 30 and 17 of 20 |
| Coverage | 90% lines and branches | top 99.8% and 99.0%, partition 99.4% and 99.2% | top 99.8% and 99.0%, partition 99.5% and 99.2% |

## Release 1.2 against 1.1

| Figure | 1.1 (a5cc0e1) | 1.2 | 1.2 run |
|---|---|---|---|
| Partition cells at synthesis | 32,926 | 25,759 | partition sign-off, 00a12d7 |
| Partition cells placed (taps aside) | 33,240 | 26,668 | make final-station, 00a12d7 |
| Partition cell area, routed | 5,598.5 um2 | 4,612.4 um2 | partition sign-off, 00a12d7 |
| Partition die | 14,950 um2 | 13,092 um2 | partition sign-off, 00a12d7 |
| Partition power (TT) | 26.93 mW | 25.67 mW | partition sign-off, 00a12d7 |
| Partition setup (SS) and hold (FF) | +14.9 and +10.0 ps | +29.2 and +11.8 ps | partition sign-off, 00a12d7 |
| Partition wire length | 286,102 um | 185,251 um | partition sign-off, 00a12d7 |
| Spine cells at synthesis | 26,593 | 26,701 | second top run, d68b3fb (`runs/area_1_2.rst`) |
| Spine cells placed | 28,272, 4,213.9 um2 | 28,964, 4,303.1 um2 | the same |
| Spine width and top die | 40 um, 74,491 um2 | 36.450 um, 65,723 um2 | the same |
| Top setup at placement (ideal clocks) | -5.7 ps | +1.3 ps | the same |
| Top setup after the clock tree (SS) | +19.9 ps | +3.0 ps | the same |
| Top setup after repair at global route (SS) | +29.1 ps | +9.0 ps | the same |
| Top detailed routing | 11 iterations to 0 | 10 iterations to 0, 72 min, 20.9 GB peak | the same |
| Top setup, extracted, before the ECO stage (SS) | met | -14.7 ps (first run -15.2 ps) | the same |
| Top setup after the ECO stage's rounds (SS) | met | -9.9 ps after the first, -7.0 ps after the second, +2.6 ps after the skew round | the same, flow of 3dd8a65 |
| Top worst setup and worst hold, every mode and corner (sign-off's recorded figures) | +10.0 ps, +2.7 ps | +2.6 ps (SS), +5.5 ps (FF, shift) | top sign-off, flow of 3dd8a65 |
| Top cell area, wire length | 4,471.7 um2, 471,353 um | 4,628.0 um2, 546,729 um | the same |
| Top power (TT, workload) | 119.77 mW | 115.32 mW | the same |

Figures that got worse are explained in `runs/area_1_2.rst`: the spine
holds about 700 more placed cells, 392 of them spare cells, and setup after
the clock tree is lower than in 1.1. In both top runs the extracted layout
loses setup on track-builder paths whose late launch and early capture
clocks stand 57 to 77 ps apart: a few ps of skew between the two taps of
the tracks region, and the 5% derate on the tree that they do not share.

## Open items

`tb/pending` lists the open items that sign-off reads. What is open:

- Release 1.2's top has been laid out twice on the 1.2 partition
  (`runs/area_1_2.rst`). The first run, on a floorplan that put one pin
  8 nm inside its clearance, routed to no violation in 8 iterations but
  read -15.2 ps of setup at SS on the extracted layout before its ECO
  stage. The second run, of d68b3fb, met setup after its clock tree
  (+3.0 ps) and after repair at global route (+9.0 ps), routed to no
  violation in 10 iterations, and read -14.7 ps at SS extracted, from
  `u_track_builder/nearer[2][0]` to `track[55]` with clocks of 435.2 and
  358.2 ps. Those are the late and the early clock under the 5% derate:
  read on the tree's estimate midway between the two, the worst path's
  clock pins arrive 7 ps apart, and the registers
  of the two tracks taps share no tree below `clktree_centre`, so such a
  path pays the derate on about 270 ps of tree each side, less 19.1 ps of
  reconvergence credit. Extraction adds 14 ps of clock and 22 ps of data.
  Its ECO stage stopped inside `repair_timing` with GRT-0703 (no routed
  segment at a pin) on the first buffer removal; with `-skip_buffer_removal`
  the stage runs through. The stage now runs two rounds, each giving
  useful skew (clock delay buffers) ahead of repair, and its shift-mode
  check reads the clock gates without the kit's CLK condition, which had
  left every register behind a gate untimed in that mode and hid 67
  shift-mode hold misses from it. A last round gives useful skew alone,
  in chains (`flow/tse/eco_skew.tcl`). The rounds left -9.9, -7.0 and
  +2.6 ps at SS, and the top signs off on that layout (flow of 3dd8a65).
  A clock tree that cuts the tall tracks region into four bands was tried
  on the second placement and gave -2.7 ps after the tree, so the
  committed tree stays.
- On that signed-off layout the project's own checks (`make checks`) fail
  in two places. Flat timing over both levels reads setup -14.9 ps at the
  slow corner (58 endpoints, all on paths from the exchange inputs:
  43 from `xch_e_in`, 15 from `xch_w_in`; the worst, from `xch_e_in[57]` to
  `u_wheel_exchange/neighbour_mb2[3][13]`, counts its 580 ps input budget
  from a clock arrival of 451.9 ps where sign-off's reading of the top
  counts from the top's registers, about 398 ps, and carries four hold
  buffers); the previous build of this layout read -15.4 ps there. Which
  reference the specification's port budget means for a flat reading is
  not settled. The partition budget check finds the top's side over its
  560 ps share on three paths: `cancel_write_data[10]` into `u_mb1` and
  `u_mb2` (596.7 and 595.7 ps, slack 28.7 and 31.5 ps) and `u_mb3`'s
  `cfg_ack` to `core_ack` (569.5 ps, slack 110.3 ps). Both paths read within 2 ps of
  these figures on the earlier build's third-round layout, so the ECO
  changes of this build did not cause them, and `build/handoff` held no
  budget table from the earlier `make handoff` either: that run did not
  pass this check, which its record did not say. Neither path
  carries a shift-mode delay buffer: the first has 133 ps of wire into
  `u_mb1`'s pin (59 fF behind a BUFx4), the second crosses seven cells of
  the sequencer. Hold, clock insertion,
  skew, utilization and the rest pass. `make
  handoff` wrote the top's views and the insertion table on that layout,
  and stopped at the partition budget table, which that check fails; the
  scan shift of the top (`make scan-shift-final`) passed, all 10 chains.
- The useful-skew round repeats the ECO stage's skew procedures and
  routing sequence (`flow/tse/eco.tcl` and `flow/tse/eco_skew.tcl`), since
  a change to the ECO stage rebuilds both of its rounds; the next build of
  the top is to share them.
- The release run of 1.2 (`make signoff SIGNOFF_FLAGS=--release` from a
  fresh clone, with every step passing and its wall time) is still to come. The four-state run
  and the partition's scan-shift probe passed on d68b3fb.
- At the top the mutant draw of the 1.2 RTL in the sign-off of the
  skewed layout (flow of 3dd8a65) catches 28 of 30 and 18 of 20 in control
  logic, against 29 and 19 on the 1.1 draw (the bars are 26 and 14). The
  survivors `rtl/track_builder.sv:541` and `:265` and
  `rtl/table_access.sv:92` cannot be observed at any output (design review,
  C5). The fourth, `rtl/track_builder.sv:483` (bit 7 of `group_winner[i][t]
  & same[c][t]` stuck at 0, in `next_merged`), is new in this draw; no test
  for it has been written yet, and whether it can be observed has not been
  read. The misses are listed in `tb/pending`.
  The partition catches 30 of 30 and 17 of 20, as in 1.1.
- The bench allows twelve runs and the locked 1.1 bench has twelve, so
  `frame_error_flight` runs as an extra bench, which sign-off does not run
  at a release. It runs in `make bench` and in every mutant and coverage
  run. The read-cut bench `tse_read_cut_tb` is an extra bench too, run by
  `make read-cut` in CI and in every mutant and coverage run.
- The matchers' window-key assertion can fire before the first reset from
  some random start states (seeds 2, 26 and 30 of Verilator's random
  reset, in the locked bench's `registers` run and in the read-cut
  bench): the unreset synchronizer stages can give the partition a low
  pulse of one edge, which the assertion takes for a reset. Sign-off's
  runs, `make bench` and `make read-cut` use seed 1, where it does not
  fire. The assertion is to wait for a reset of the specified four edges;
  that changes a partition source file, so it waits for the next
  partition build.
- The locked bench's 2 ns `pclk` runs lie below the `pclk` periods that
  the interface allows (five `clk` periods, 4.5 ns, and more). They pass,
  and the hazard that sets the bound (design review, C15) appears only
  under 1.19 ns.
- The spine is 36.450 um wide, set by the nets that run along it on the
  assumption that M5 and M7 together carry the share of their free tracks
  that M5 carried in 1.1 (78.6%). Its busiest line sat at 76.2% on the
  first 1.2 global route, with M5 alone at 85.8%; both top runs' detailed
  routing closed to no violation.
- The partition's floorplan takes 14% growth over the scan netlist; the
  first routed partition filled 53.8% of its core.
- The 1.1 ECO stage's router stopped on scan-enable pins without access
  far from the change (DRT-1231); why those pins lost their access points
  is not known, and the ECO scripts kept for the next change free the
  stopped pin's own net first.
- With a window depth of 1 only the current crossing takes part in
  matching. A muon that crosses the 11/0 sector edge keeps only its
  sector-0 track, and tracks of different crossings are not compared
  (doc/design_review.rst).
- Releases 1.1 and 1.2 share two weaknesses of the reset handshake, seen
  in a stand-alone simulation of the handshake units that the repository
  does not keep (design review, C13 and C15): a release of `rst_n` 38 to
  66 ns after `presetn` can carry out a transfer that already completed
  with `apb_pslverr` (the documents require the core side to leave reset
  first), and at a `pclk` under about three core periods a command can be
  copied while `presetn` clears it. A third, a read cut by `rst_n` that
  completed without `apb_pslverr` with cleared data (C14), is mended in
  1.2.
- Verilator's scan shift is two-state, so an unknown value in a chain is
  not seen.
- The same scripts routed the 1.1 partition in eleven iterations on one
  machine and in eight on another, with different layouts: a rebuild on
  another machine need not repeat the figures to the picosecond.

## Releases 1.0 and 1.1

Release 1.0 is commit db1d20a and release 1.1 is commit a5cc0e1. Each is
rebuilt from its own commit, in a fresh clone with an empty build folder:

    git checkout db1d20a && make signoff
    git checkout a5cc0e1 && make signoff SIGNOFF_FLAGS=--release

The second rebuilds the 1.0 layout and makes the 1.1 layout from it by the
functional ECO, as its release run did (`runs/eco_1_1.rst`). Release 1.2
carries 1.1's fix in `rtl/cfg_sequencer.sv`, 1.1's bench in `tb/` and
`tests/`, and 1.1's documents in `doc/`. The functional-ECO scripts of 1.1
stay for the next change (`flow/eco.mk`, `flow/tse/eco_cones.tcl`,
`flow/tse/eco_function.tcl`): patches in `eco/` are applied to a copy,
synthesized and made on the routed top. No such change is open, so `eco/`
does not exist and `make eco-copy` stops.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench, the four-state reset bench (`tb/reset_x/`), the read-cut bench (`tb/read_cut/`), the simulation models for the project's own runs, and `tb/pending`, the list of open items |
| `model/` | the bit-exact reference model and its unit checks |
| `tests/cases/` | bench vectors written by `tests/gen_cases.py` and `tests/gen_flight_cases.py` (generated; regenerate, don't edit) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Yosys and OpenROAD stage scripts, one per stage, driven by the Makefile; `flow/common/` holds what both levels share (routing procedures, scan stitching, spare cells) |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks (floorplan, spare cells, scan shift, flat timing, clock insertion, partition budgets, layout figures, bump feed points, estimate correlation), the spare-cell lists and the layout pictures |
| `doc/` | the specification (`spec.rst`), `interface.rst`, `design_review.rst`, `integration.rst` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Tools needed on the path: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module (for the layout
pictures), Python 3, and the sign-off command `signoff`, which judges
everything this project builds; only its `SIGNOFF PASS` is a sign-off.
`FLOW_HOME` must point at an OpenROAD-flow-scripts tree with the asap7
platform, whose cell libraries and SRAM views are read in place.

The test command is

    make ci

It runs `signoff run signoff/tse.toml --only lock,design,bench,mutants,coverage`,
the read-cut bench (`make read-cut`), the partition's design check, the partition flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on both
levels (the top on the placed partition's views, in a folder of its own),
the floorplan, scan and spare-cell check of the placed partition, and the
same check of the top placed on the placed partition's views (outline,
pins on M5 and M7 clear of the straps, partitions, spare cells), and ends
with a line `N passed, N failed`.

The bench allows twelve runs, and release 1.1's locked bench has twelve.
The case `frame_error_flight` (frame errors at every offset while
extrapolations are in flight) therefore runs as an extra bench in both
sign-off configurations, which sign-off counts for coverage and mutants
but not at a release run, and in `make bench` beside the twelve. The
bench `tb/read_cut/tse_read_cut_tb.sv` cuts register and table reads with
`rst_n` at every offset of the handshake and checks the data of every read
that completes without `apb_pslverr`; it is an extra bench of the top's
sign-off configuration and runs alone in `make read-cut`.

`make signoff` rebuilds both levels from synthesis to GDS, both ECO stages
included, with 4 threads and 14 in detailed routing, runs `signoff run` on
`tse_station` and on `tse`, and the project's own checks, the scan shift,
the four-state run and `make handoff`. Steps that do not wait for one
another run side by side, at most three at once, and the top's sign-off
waits for the partition's verdict. A step runs only when the steps that it
waits for passed, and counts as failed otherwise. Every step's log and
verdict lands in `build/logs/signoff/`, and the run ends with its wall time
and the steps that failed. A release run is `make signoff
SIGNOFF_FLAGS=--release`. It is not part of CI.

The own checks are:

| target | what it measures |
|---|---|
| `make checks` | flat setup and hold over both levels in each mode at SS and FF; flat clock insertion and skew over every flop and SRAM clock pin (spare flops included), and the hand-off table of insertion delay at every partition clock pin, SRAM clock pin and port register; partition utilization, hold-buffer share of cell area, SLVT share of cells, and clock-pin slew at each level, mode and corner (no SDC sets a clock-path slew limit, so that slew is measured and reported only) |
| `make check-floorplan`, `make check-floorplan-top` | the placed level against the specification's floorplan: outline, SRAM column, keep-outs, pins and their layers, routing layers, scan flops and chains (spare flops counted apart by their `spare_` prefix, every functional flop on a chain), and the spare cells (classes, share, grid, fixed, tied, clocked from `clk`, off the chains) |
| `make partition-budgets` | the worst path through each placement's ports at SS, split between the partitions and the top, against 304 ps inside a partition, 256 ps of top wire between two and 560 ps outside one |
| `make scan-shift-final` | a shift through all ten scan chains of the routed top in Verilator, with the partition netlist in each instance: each chain's own pattern at its `scan_out`, and every flop of the chain report read in every cycle once the chain is full |
| `make scan-shift-probe` | the same shift on the partition with two chains' inputs swapped, and with two chains' flop lists swapped; passes only when both fail on both chains |
| `make four-state` | a four-state Icarus run from unknown registers and SRAMs, in which no control output may be unknown after reset |
| `make check-bump-sources` | that `signoff/tse.bumps.toml` (generated by `make bump-sources`) matches the top's power grid |
| `make estimate-correlation` | the top's global-route wire estimates against its extraction, by unit, unscaled and at the flow's scale (reported, not judged) |

`make handoff` collects the hand-off views into `build/handoff/`: for the
partition its LEF, Liberty at SS, TT and FF (each written in a session with
that corner alone, from constraints without `set_driving_cell`), GDS,
netlist, SPEF, the constraints of each mode, which are its port budgets,
and the list of its spare cells with their locations; for the top its
assembled GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF (the kit has
one set of extraction rules, so one SPEF serves every corner), the
constraints of each mode and the list of its spare cells; and the
insertion-delay and budget tables, with a manifest of every file and the
commit.

Other targets: `make bench` (the twelve bench runs and `frame_error_flight`
in Verilator), `make model` (the model's unit checks), `make station-sizes`
(the partition synthesized at D = 1, 2 and 3), the stages `make
place-station`, `cts-station`, `route-station`, `eco-station`,
`final-station` and `place-top`, `cts-top`, `route-top`, `eco-top`,
`final-top`, `handoff-top`, and `make pictures`.

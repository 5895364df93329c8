# tse: track-segment extrapolator for one barrel wheel

`tse` takes the track segments of the four muon stations of one barrel
wheel, corrects them with an alignment table, extrapolates each one to its
neighbouring stations, matches the extrapolations against the segments
found there, and builds, ranks and sends up to two 48-bit tracks per core
cycle. Duplicates near the wheel boundaries are cancelled with the two
neighbouring wheels over a 64-bit exchange in each direction. It is built in
ASAP7 at 1.122 GHz (891 ps) as four instances of one hardened station
partition, `tse_station` (`u_mb1` to `u_mb4`), and a flat spine at the top.

![routed subsystem](runs/top_final.png)

The picture is the routed top with each partition's own layout drawn in its
four placements (`runs/closure_top.rst`): the partitions in mirrored
pairs either side of the 40 um spine, their SRAM columns (dark grey) on the outer edges, their
matchers in four shades of teal, lane pipelines in gold and candidate store
in plum; in the spine the track builder (blue) with the match collection
(green) beside it and the ranker (red) at its north end, the exchange
(orange) and track output (grey) at the north edge, the sequencer (brown)
across the spine between the rows, and the input bank (purple) and APB
(pink) at the south edge. The colours follow the units' cell counts, as
`scripts/layout_picture.py` prints them with each picture.

**Status: signed off.** `make signoff` gave `SIGNOFF PASS` at both levels
on the layouts of commit f2b6319 (`runs/closure_signoff.rst`):
`tse_station` 29 passed, `tse` 30 passed, all eleven steps of the run
passed (`11 passed, failed: none`), among them every own check, and
`signoff/pending` was empty. The run began in a fresh clone of 12eb295
with an empty build folder, which stopped in the partition's ECO; f2b6319
(the ECO stages' incremental global route goes on with congestion) was
pulled into that clone, and make redid every stage from the partition's
ECO on, the top's from synthesis, while it kept the partition's synthesis,
placement, clock tree and routing of 12eb295, whose scripts f2b6319 does not
change. No step ran by hand.

**Release 1.0** is commit db1d20a, whose flow and design files are those of
f2b6319 (it adds run records, documents, the recorded figures, the pictures
and the emptied pending list). In a checkout of db1d20a that shares the closing run's build folder,
`signoff run signoff/tse_station.toml --release` gave `SIGNOFF PASS
tse_station: 29 passed` and `signoff run signoff/tse.toml --release` gave
`SIGNOFF PASS tse: 30 passed` (`runs/closure_signoff.rst`). `make signoff`
was not run again in that checkout; the release's verdicts rest on the
closing run's layouts.

RTL freeze is declared at commit c2d600a. From there an RTL change needs a
reason from a report, a review or a failing test. The only one is release
1.1's, made as an ECO.

**Release 1.1** mends the configuration handshake under `presetn` (design
review, C9). If `presetn` falls during a table access and the APB master
starts a new access at the first `pclk` edge that accepts one, the 1.0
sequencer can finish the old access with its acknowledge dropped and then
wait in RELEASE for a request that never falls; only `rst_n` recovers it.
The bench run `apb_reset_table` hangs so on 1.0 at a 2 ns `pclk`. The fix
returns an aborted access from RELEASE at once (`eco/rtl.patch`), and is
made as a functional ECO on the routed 1.0 top, so the 1.0 RTL, bench,
constraints and scripts stay as they are and make still rebuilds the 1.0
layout. The 1.1 bench and specification rows are `eco/bench.patch` and
`eco/doc.patch`; make applies all three to a copy in `build/tse_eco/src/`.
The ECO stage, its figures and its sign-off are in `runs/eco_1_1.rst`.

**Release 1.1 is signed off.** Release 1.1 is commit a5cc0e1, whose flow
and design files are those of eafc688 (it empties the pending list). `make
signoff SIGNOFF_FLAGS=--release` in a fresh clone of a5cc0e1, with an empty
build folder and an empty `HOME`, passed all fourteen steps in 235 minutes
(`14 passed, failed: none`; `runs/eco_1_1.rst`, fourth release run), and
gave under the release bars `SIGNOFF PASS tse_station: 29 passed`,
`SIGNOFF PASS tse: 30 passed` for the 1.0 top rebuilt by that run, and
`SIGNOFF PASS tse_eco: 31 passed` for the 1.1 top made from it by the ECO.
No step ran by hand. Three release runs before it missed (the first stopped
for time, the second lost the ECO stage's router to a lack of memory, the
third failed the ECO goal `nets_rerouted`); the same record gives them.

Release 1.1's figures, from that run (`tse_eco`, sign-off and `make
checks-eco` on the 1.1 layout; the partition is the one of the same run):

| Figure | Release 1.1 (a5cc0e1) |
|---|---|
| Setup, func, SS | +9.2 ps (partition +14.9 ps) |
| Hold, FF, func and shift | +8.9 ps (partition +10.0 ps) |
| ECO size | 15 cells added (1.41 um2), 9 removed, 0 moved, 0 resized; 255 nets routed again (goal at most 300) |
| Clock insertion and skew, clk | 442.3 ps and 53.7 ps at SS over 30,212 sinks |
| Clock insertion and skew, pclk | 461.1 ps and 21.1 ps at SS over 157 sinks |
| Hold buffers | 4.4% of the whole (partition 4.8%, spine 2.6%) |
| Power (TT) and IR drop | 119.74 mW, 0.72% |
| Mutants caught | top 29 of 30 and 19 of 20 control, partition 30 of 30 and 17 of 20 |
| `apb_reset_table` (2 ns and 10 ns `pclk`) | fails on 1.0 (`make bench-eco-fault`), passes on 1.1 |

The same run's 1.0 top gave setup +9.2 ps and hold +8.9 ps: the ECO
changed neither at the tenth of a picosecond. The 1.0 figures below stand for release 1.0.

## Targets

These are release 1.0's. Figures are from the closing `make signoff` of f2b6319
(`runs/closure_signoff.rst`): sign-off's own figures, and the project's
checks (`make checks`) on the same layouts. The slow corner is SS (0.63 V,
100 C) with maximum RC, the fast one FF with minimum RC, both with 5%
derates and the specification's uncertainty.

| Target | Bound | Measured |
|---|---|---|
| Setup and hold closed in every mode, flat, extracted | no violation | sign-off: top setup +10.0 ps (SS), hold +9.7 ps (FF, functional) and +2.7 ps (FF, shift); partition +14.1 ps and +10.6 ps. Flat over both levels (`make checks`): func setup +10.0 ps (SS), func hold +9.7 ps (FF), shift hold +2.7 ps (FF); every mode and corner passes |
| Clock insertion delay, pin to any flop or SRAM | 600 ps | 440.0 ps at SS over 30,212 clk sinks; pclk 462.0 ps over its 157 |
| Skew over every flop and SRAM clock pin | 100 ps | clk 52.6 ps at SS and 33.4 ps at FF, flat; pclk 23.4 ps at SS |
| Hold buffers | under 10% of cell area | 4.4% of the whole (partition 4.8%, spine 2.6%) |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) |
| Static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 0.39% over its M6 pins; top 0.72% at 90 VDD and 80 VSS bump feed points |
| Latency, segment to its track | 24 cycles | 23 cycles (sign-off bench at both levels) |
| Throughput | 2 segments per station cycle | 2.000 (sign-off bench at both levels) |
| Partition outline (goal) | 14,950 um2 | 14,949.97 um2 (87.750 x 170.370 um) |
| Top outline (goal) | 74,500 um2 | 74,491 um2 (215.500 x 345.666 um) |
| Partition utilization | 54% | 53.8% (5,598 um2 of cells, 59 of taps, 2,107 of SRAM over 14,433 um2) |
| Port registers from their level's mean | 35 ps (sign-off 44.6 ps) | partition 10.3 ps, top 15.9 ps (SS) |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 17 of 20, partition 30 of 30 and 17 of 20 |
| Coverage | 90% lines and branches | top 99.8% lines and 99.0% branches, partition 99.4% and 99.2% |
| Partition size | plan 26,000 cells | 32,926 cells at synthesis (D = 1), 5,598 um2 routed |
| Spine size | plan 13,000 cells | 30,668 cells placed, 4,472 um2 routed |

Power is 26.93 mW a partition and 119.8 mW for the whole at TT, with pclk
at the specification's 10 ns; the four partitions take 107.7 mW of it, 13.52 mW
of each in its SRAMs.

## Open items

`signoff/pending` is empty. What is open:

- The 1.1 ECO stage's router stops on pins without access far from the
  change (DRT-1231), always on scan-enable pins so far, and on some
  layouts only. Why those pins lose their access points is not known.
  Freeing the stopped pin's own net cured both stops of the third and
  fourth release runs' layout, which is one layout: another layout can stop
  elsewhere.
- Sign-off's mutant draw leaves survivors at both levels, and its mutant
  checks pass (`runs/mutants.rst`, `runs/closure_signoff.rst`): at the top
  `rtl/track_builder.sv:541` and the control mutants
  `rtl/cfg_sequencer.sv:56` and `rtl/table_access.sv:92`; in the partition
  `rtl/candidate_store.sv:35` (slot 0) and `:36` (slot 11) and
  `rtl/table_access.sv:92`. The design review (C5) shows from the RTL why
  no test can observe them. The closing run's draw at the top left one
  more, `rtl/track_builder.sv:265` (`u_core_reset.hold2_n` stuck at 1 in
  the reset of `candidate_angle`); C5 shows from the RTL that no output can
  see it, and the 1.1 bench with the mutant written by hand passed every
  run.
- The top's shift-mode hold at FF is +2.7 ps on `presetn` to
  `u_apb_reset/hold1_n`, which the ECO read at +13.1 ps: sign-off counts an
  input's budget from the register nearest the mean clock arrival on its
  own extraction, about 10 ps apart from the ECO's reading, as on the
  rehearsal (design review, C10). The 15 ps that the ECO keeps on paths
  from an input covered it with 2.7 ps to spare.
- Setup at SS after the top's ECO is +10.0 ps, under the 15 ps at which the
  taller track-builder region was to be compared; that comparison, routed
  and extracted, gained 7.6 ps and is not taken in this release
  (`runs/top_region.rst`).
- The same partition scripts routed in eleven iterations on one machine
  and in eight on another, with different layouts: a rebuild on another
  machine need not repeat these figures to the picosecond.
- The partition holds 33,000 cells against the plan's 26,000 at the
  smallest window depth; each of the four matchers selects its candidates
  from the whole store, where one shared window select would serve all four.
- The spine holds 30,000 cells against the plan's 13,000, most of it the
  track builder.
- With a window depth of 1 only the current crossing takes part in matching.
  A muon that crosses the 11/0 sector edge keeps only its sector-0 track, and
  tracks of different crossings are not compared (doc/design_review.rst).
- Release 1.0 hangs the configuration handshake when `presetn` falls
  during a table access and a new access starts at once (C9); release 1.1
  mends it. Deriving 1.1's reset lengths found three weaknesses that both
  releases share, seen in a stand-alone simulation of the handshake units
  that the repository does not keep (C13 to C15): a release of `rst_n` 38
  to 66 ns after `presetn` can carry out a transfer that already completed
  with `apb_pslverr` (1.1's documents require the core side to leave reset
  first); a read cut by `rst_n` after its acknowledge reached `pclk`
  completes without `apb_pslverr` with cleared data; and at a `pclk` under
  about three core periods a command can be copied while `presetn` clears
  it.
- Verilator's scan shift is two-state, so an unknown value in a chain is
  not seen.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench, the four-state reset bench (`tb/reset_x/`) and the simulation models for the project's own runs |
| `model/` | the bit-exact reference model and its unit checks |
| `tests/cases/` | bench vectors written by `tests/gen_cases.py` (generated; regenerate, don't edit) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Yosys and OpenROAD stage scripts, one per stage, driven by the Makefile; `flow/common/routing.tcl` holds the procedures that both levels' route and ECO stages share |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, clock insertion, partition budgets, layout figures, bump feed points, estimate correlation) and the layout pictures |
| `doc/` | the specification (`spec.rst`), `interface.rst`, `design_review.rst`, `integration.rst` |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | release 1.1's patches to the RTL, the bench and tests, and the documents, which make applies to a copy |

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
`signoff run signoff/tse_eco.toml --only lock,design,bench` on the patched
copy, the new bench case on the 1.0 RTL (`make bench-eco-fault`, which
passes when the case fails there),
the partition flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on both levels (the top on the
placed partition's views, in a folder of its own) and the floorplan check,
and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from synthesis to GDS, both ECO stages
of 1.0 included, with 4 threads and 14 in detailed routing (8 and 14 gave
the same layouts, `runs/eco_1_1.rst`), then the 1.1
ECO on the routed 1.0 top (12 threads in its detailed routing). It runs `signoff run` on `tse_station`, on `tse`
(the 1.0 layout) and on `tse_eco` (the 1.1 layout), and the project's own
checks, the scan shift, the four-state run and `make handoff` on the 1.1
layout. Steps that do not wait for one another run side by side, at most
three at once (the partition's sign-off and scan probe beside the top's
layout, the 1.0 top's sign-off beside the ECO), and each top-level
sign-off waits for the partition's verdict. A step runs only when the
steps that it waits for passed, and counts as failed otherwise. Every
step's log and verdict lands in `build/logs/signoff/`, and the run ends
with its wall time and the steps that failed. A release run is `make
signoff SIGNOFF_FLAGS=--release`, which makes the three sign-off runs
release runs; no other sign-off run should share the machine with it,
since the 1.1 ECO stage's router (up to 20 GB) and the top's sign-off
(about 13 GB) already run side by side. It is not part of CI.

| layout | make targets |
|---|---|
| 1.0 | `final-station`, `final-top` (and their stages), `signoff-station`, `signoff-top`; `make TOP_LAYOUT=build/tse checks handoff scan-shift-final` reads the 1.0 top |
| 1.1 | `eco-copy` (the patched copy), `synth-eco`, `eco-function` (the ECO stage on `build/tse/6_final.odb`), `final-eco`, `signoff-eco`, `checks-eco`, `scan-shift-eco`, `four-state-eco`, `handoff` (which reads the 1.1 layout unless `TOP_LAYOUT` says otherwise), `bench-eco` and `bench-eco-fault` (the new case on the 1.0 RTL, which must fail) |

The own checks are:

| target | what it measures |
|---|---|
| `make checks` | flat setup and hold over both levels in each mode at SS and FF; flat clock insertion and skew over every flop and SRAM clock pin, and the hand-off table of insertion delay at every partition clock pin, SRAM clock pin and port register; partition utilization, hold-buffer share of cell area, SLVT share of cells, and clock-pin slew at each level, mode and corner (no SDC sets a clock-path slew limit, so that slew is measured and reported only) |
| `make partition-budgets` | the worst path through each placement's ports at SS, split between the partitions and the top, against 304 ps inside a partition, 256 ps of top wire between two and 560 ps outside one |
| `make scan-shift-final` | a shift through all ten scan chains of the routed top in Verilator, with the partition netlist in each instance: each chain's own pattern at its `scan_out`, and every flop of the chain report read in every cycle once the chain is full |
| `make scan-shift-probe` | the same shift on the partition with two chains' inputs swapped, and with two chains' flop lists swapped; passes only when both fail on both chains |
| `make four-state` | a four-state Icarus run from unknown registers and SRAMs, in which no control output may be unknown after reset |
| `make check-bump-sources` | that `signoff/tse.bumps.toml` (generated by `make bump-sources`) matches the top's power grid |
| `make estimate-correlation` | the top's global-route wire estimates against its extraction, by unit, unscaled and at the flow's scale (reported, not judged) |

`make handoff` collects the hand-off views into `build/handoff/`: for the
partition its LEF, Liberty at SS, TT and FF (each written in a session with
that corner alone, from constraints without `set_driving_cell`), GDS,
netlist, SPEF and the constraints of each mode, which are its port budgets;
for the top its assembled GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
(the kit has one set of extraction rules, so one SPEF serves every corner)
and the constraints of each mode; and the insertion-delay and budget tables,
with a manifest of every file and the commit.

Other targets: `make bench` (the twelve bench runs in Verilator),
`make model` (the model's unit checks), the stages `make place-station`,
`cts-station`, `route-station`, `eco-station`, `final-station` and
`place-top`, `cts-top`, `route-top`, `eco-top`, `final-top`, `handoff-top`, and
`make pictures`.

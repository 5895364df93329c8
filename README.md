# tse: track-segment extrapolator for one barrel wheel

`tse` takes the track segments of the four muon stations of one barrel
wheel, corrects them with an alignment table, extrapolates each one to its
neighbouring stations, matches the extrapolations against the segments
found there, and builds, ranks and sends up to two 48-bit tracks per core
cycle. Duplicates near the wheel boundaries are cancelled with the two
neighbouring wheels over a 64-bit exchange in each direction. It is built in
ASAP7 at 1.122 GHz (891 ps) as four instances of one hardened station
partition, `tse_station` (`u_mb1` to `u_mb4`), and a flat spine at the top.

![routed partition](runs/station_final.png)

The picture is the routed and signed-off partition (`runs/station_eco.rst`):
the SRAM column on the west edge, the four matchers (blue, orange, green,
red) near the spine-facing ports, the lane pipelines (purple, brown) beside
the SRAMs, the candidate store (pink) between them, filler in light grey.

**Status: not signed off.** `make signoff` from a clean checkout of commit
12e061f built both levels to GDS and ran sign-off on each
(`runs/make_signoff.rst`). The partition `tse_station` signs off
(`SIGNOFF PASS`, 28 checks). The top `tse` was routed with no router
violation and assembled with the partition's GDS; its run ended
`SIGNOFF OPEN`, 27 checks passed, with setup 34.0 ps short at SS, hold,
removal in shift and slew open. Two flow changes followed, each run in a
working build on the same partition: the top's wire estimates scaled to
its extraction (commit 857ddc5, `runs/top_estimates.rst`), which brought
setup to +4.2 ps, and an ECO stage on the extracted top (commit 3fc67a6,
`runs/top_eco.rst`). On that layout every setup, hold and removal check of
sign-off passes at SS, TT and FF in both modes (setup +11.7 ps, hold
+4.1 ps at FF), as does flat timing over both levels; 32 pins of the input
bank stay over the slew limit, and the top's figures are not recorded
(`signoff/pending`). `make signoff` has not been run on these two changes.

RTL freeze is declared at commit c2d600a. From there an RTL change needs a
reason from a report, a review or a failing test.

## Targets

Figures are from the runs in `runs/` at the commit named. The slow corner is
SS (0.63 V, 100 C) with maximum RC, the fast one FF with minimum RC, both
with 5% derates and the specification's uncertainty.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Setup and hold closed in every mode, flat, extracted | no violation | partition alone: setup +11.4 ps (SS), hold +11.2 ps (FF), both modes. Flat over both levels after the top's ECO: func setup +11.4 ps (SS), func hold +4.1 ps (FF), shift hold +3.6 ps (FF); sign-off at the top the same, removal in shift +43.9 ps (SS). In `make_signoff` (before the scaled estimates and the ECO): func setup -34.0 ps (SS, 188 endpoints), func hold -6.7 ps (FF) | `make_signoff`, `top_eco` |
| Clock insertion delay, pin to any flop or SRAM | 600 ps | 471.4 ps at SS, flat over 30,148 clk sinks | `make_signoff` (`make checks`) |
| Skew over every flop and SRAM clock pin | 100 ps | 71.4 ps at SS, 45.1 ps at FF, flat | `make_signoff` (`make checks`) |
| Hold buffers | under 10% of cell area | 4.6% of the whole (partition 4.9%, spine 2.7%) | `make_signoff` (`make checks`) |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make_signoff` (`make checks`) |
| Static IR drop per rail | 3% (1.0% partition, 2.0% top) | partition 0.68% over its M6 pins; top 0.82% (VSS) fed at 80 VSS and 108 VDD bump points | `make_signoff` |
| Latency, segment to its track | 24 cycles | 23 cycles | sign-off bench at both levels |
| Throughput | 2 segments per station cycle | 2.000 | sign-off bench at both levels |
| SRAM power as specified (2.5 and 4.0 mW) | 13.0 mW a partition | 13.52 mW (13.0 mW as specified plus 0.52 mW of leakage) | `make_signoff` |
| Port registers from their level's mean | 35 ps (sign-off 44.6 ps) | partition 10.7 ps, top 14.6 ps (SS) | `make_signoff` |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30 and 18 of 20, partition 29 of 30 and 16 of 20 | `make_signoff` (sign-off mutants at both levels) |
| Coverage | 90% lines and branches | top 99.8% lines and 99.0% branches, partition 99.4% and 99.2% | `make_signoff` (sign-off coverage at both levels) |
| Partition size | plan 26,000 cells | 32,926 cells at synthesis (D = 1), 5,605 um2 routed | `window_depth`, `make_signoff` |
| Spine size | plan 13,000 cells | 30,120 cells routed, 4,364 um2 | `make_signoff` |

The figures marked `make_signoff` come from `make signoff` in a clean
checkout of commit 12e061f; the partition's layout there is the one of
commit cfe8500, rebuilt to the same figures. Power is 26.97 mW a partition
and 119.6 mW for the whole at TT, with pclk at the specification's 10 ns.

Areas at this round: the partition's die is 89.424 x 170.370 um
(15,235 um2), its core 14,679 um2, holding 5,605 um2 of cells, 59 um2 of
taps and 2,107 um2 of SRAM (52.9%). At 54% its core would be 14,391 um2,
2.0% less, since the floorplan sized the core on 5,818 um2 of cells estimated
before placement. The top's die is 218.848 x 345.762 um (75,670 um2), its core
218.808 x 343.44 um, with 4,364 um2 of spine cells and 93 um2 of taps in a
40 um spine (34.2% of its rows), the same in `make_signoff`. A 54% outline
for the spine would make it 24 um wide, where the 40 um spine took thirteen
router iterations to route, so the top's outline goal is not set from this
round.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench, the four-state reset bench (`tb/reset_x/`) and the simulation models for the project's own runs |
| `model/` | the bit-exact reference model and its unit checks |
| `tests/cases/` | bench vectors written by `tests/gen_cases.py` (generated; regenerate, don't edit) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Yosys and OpenROAD stage scripts, one per stage, driven by the Makefile |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, clock insertion, layout figures, bump feed points, estimate correlation) and the layout picture |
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
the partition flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on both levels (the top on the
placed partition's views, in a folder of its own) and the floorplan check,
and ends with a line `N passed, N failed`.

`make signoff` rebuilds both levels from synthesis to GDS, the partition's
ECO included, runs `signoff run` on `signoff/tse_station.toml` and then on
`signoff/tse.toml`, and the project's own checks, and ends with the steps
that failed. It took 198 minutes at commit 12e061f and is not part of CI. The own checks are:

| target | what it measures |
|---|---|
| `make checks` | flat setup and hold over both levels in each mode at SS and FF; flat clock insertion and skew over every flop and SRAM clock pin, and the hand-off table of insertion delay at every partition clock pin, SRAM clock pin and port register; partition utilization, hold-buffer share of cell area, SLVT share of cells, and clock-pin slew at each level, mode and corner (no SDC sets a clock-path slew limit, so that slew is measured and reported only) |
| `make scan-shift-top` | a shift through all ten scan chains of the top in Verilator, with the partition netlist in each instance |
| `make four-state` | a four-state Icarus run from unknown registers and SRAMs, in which no control output may be unknown after reset |
| `make check-bump-sources` | that `signoff/tse.bumps.toml` (generated by `make bump-sources`) matches the top's power grid |
| `make estimate-correlation` | the top's global-route wire estimates against its extraction, by unit, unscaled and at the flow's scale (reported, not judged) |

Other targets: `make bench` (the twelve bench runs in Verilator),
`make model` (the model's unit checks), the stages `make place-station`,
`cts-station`, `route-station`, `eco-station`, `final-station` and
`place-top`, `cts-top`, `route-top`, `eco-top`, `final-top`, `handoff-top`, and
`make pictures`.

## Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure.

- The top does not sign off. After its ECO (`runs/top_eco.rst`) 32 pins of
  the input bank stay over the slew limit (worst 420 ps against 320 ps):
  repair estimated the nets that it rerouted from placement, and they came
  out over the limit again. The ECO stage stopped in its last report after
  writing its database (a variable it never set, now set); that report has
  not run since.
- `make signoff` has not been run with the scaled estimates and the ECO
  stage. Its run at 12e061f failed its `checks` step on flat timing, with
  the top's own misses of that layout (`runs/make_signoff.rst`).
- A taller track-builder region was tried only at global route, where the
  estimates leave out the coupling that it would reduce; no routed
  comparison was made.
- The top's figures are not yet recorded in `runs/signoff.csv` (sign-off's
  record check), since its layout does not sign off.
- The partition's core is 2.0% larger than a 54% outline (52.9%).
- The partition holds 33,000 cells against the plan's 26,000 at the
  smallest window depth; each of the four matchers selects its candidates
  from the whole store, where one shared window select would serve all four.
- The spine holds 30,000 cells against the plan's 13,000, most of it the track
  builder.
- Synthesis merged the two sides' exchange output registers, so one register
  drives pins in both halves of the north edge.
- With a window depth of 1 only the current crossing takes part in matching.
  A muon that crosses the 11/0 sector edge keeps only its sector-0 track, and
  tracks of different crossings are not compared (doc/design_review.rst).
- Surviving mutants in `make_signoff` (no better test written for them
  yet): at the top, `rtl/track_builder.sv:541` (`group_valid[i]` stuck at 1,
  a sector-0 record from an invalid group), and the control mutants
  `rtl/cfg_sequencer.sv:56` (`state == IDLE` stuck at 1) and
  `rtl/table_access.sv:92` (`command_copy` stuck at 1); in the partition,
  `rtl/correction.sv:127` (a bit of the `ANG_MIN` constant inverted), and
  the control mutants `rtl/candidate_store.sv:35` and `:36` (three draws of
  the store's reset) and `rtl/table_access.sv:92`.
- The scan shift cannot tell two chains of equal length swapped at both
  their scan-in and scan-out.

# tse: track-segment extrapolator for one barrel wheel

`tse` takes the track segments of the four muon stations of one barrel
wheel, corrects them with an alignment table, extrapolates each one to its
neighbouring stations, matches the extrapolations against the segments
found there, and builds, ranks and sends up to two 48-bit tracks per core
cycle. Duplicates near the wheel boundaries are cancelled with the two
neighbouring wheels over a 64-bit exchange in each direction. It is built in
ASAP7 at 1.122 GHz (891 ps) as four instances of one hardened station
partition, `tse_station` (`u_mb1` to `u_mb4`), and a flat spine at the top.

![placed partition](runs/station_place.png)

The picture is the placed partition (trial run, no clock tree or routing yet):
SRAM column on the west edge, the four matchers (blue, orange, green, red)
near the spine-facing ports, the lane pipelines (purple, brown) beside the
SRAMs.

**Status: not signed off.** The design is at its trial netlist: full RTL,
testbench, constraints, and both levels placed on their floorplans. The
partition has had a first clock tree and routing (two spacing markers left,
see `runs/station_route.rst`); the top's clock tree and routing, the hand-off
views and the whole sign-off run at each level are not done yet.

## Targets

Figures are from the runs in `runs/` at the commit named. Timing before the
clock tree uses ideal clocks and estimated wires at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Setup and hold closed in every mode, flat, extracted | no violation | open: placed only. Partition setup +34.8 ps, top -0.1 ps (1 endpoint); no fast-corner, shift-mode or flat run yet | `station_place`, `scan`, `top_place`; 6282497, 6e85850 |
| Clock insertion delay, pin to any flop or SRAM | 600 ps | partition alone 276 ps at SS (top tree not built) | `station_route`; d7dbd82 |
| Skew over every flop and SRAM clock pin | 100 ps | partition alone 34 ps at SS (top not built) | `station_route`; d7dbd82 |
| Hold buffers | under 10% of cell area | not measured | |
| SLVT share | at most 25% of cells | 0% at both levels (placement) | `scan`, `top_place`; 6282497, 6e85850 |
| Static IR drop per rail | 3% (1.0% partition, 2.0% top) | not measured | |
| Latency, segment to its track | 24 cycles | 23 cycles | `signoff run --only bench`; 28ea69b |
| Throughput | 2 segments per station cycle | 2.000 | `signoff run --only bench`; 28ea69b |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `signoff run --only mutants`; 28ea69b |
| Coverage | 90% lines and branches | 99.8% lines, 99.0% branches | `signoff run --only coverage`; e2096ff |
| Partition size | plan 26,000 cells | 33,270 placed cells at D = 1 | `window_depth`, `scan`; 6282497 |
| Spine size | plan 13,000 cells | 27,955 placed cells | `top_place`; 6e85850 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and the simulation models for the project's own runs |
| `model/` | the bit-exact reference model and its unit checks |
| `tests/cases/` | bench vectors written by `tests/gen_cases.py` (generated; regenerate, don't edit) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Yosys and OpenROAD stage scripts, one per stage, driven by the Makefile |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `scripts/` | the project's own checks (floorplan and scan targets, layout picture) |
| `doc/` | the specification (`spec.rst`), `interface.rst`, `design_review.rst` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Tools needed on the path: Yosys (with `read_slang`), OpenROAD, Verilator,
Python 3, and the sign-off command `signoff`, which judges everything this
project builds. `FLOW_HOME` must point at an OpenROAD-flow-scripts tree with
the asap7 platform, whose cell libraries and SRAM views are read in place.

The test command is

    make ci

It runs `signoff run signoff/tse.toml --only lock,design,bench,mutants`, the
partition flow through placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on both levels and the floorplan check, and
ends with a line `N passed, N failed`. Other targets: `make bench` (the twelve
bench runs in Verilator), `make model` (the model's unit checks),
`make place-station`, `make place-top`, `make early`.

## Open items

- Not signed off: no whole `signoff run` has been made at either level.
  The top's clock tree and routing, a second partition routing with gaps
  between the SRAMs (the first left two M4 spacing markers where they abut),
  an ECO for the last setup (-12.6 ps) and hold (-0.8 ps) misses, hand-off
  views from the routed partition, power, IR drop, DRC and LVS are the next
  work.
- The top's placed timing misses by 0.1 ps at `xch_w_out[24]`: synthesis
  merged the two sides' exchange output registers, so one register drives
  pins in both halves of the north edge.
- The partition holds 33,000 cells against the plan's 26,000 at the
  smallest window depth; each of the four matchers selects its candidates
  from the whole store, where one shared window select would serve all four.
- The spine holds 28,000 cells against the plan's 13,000, most of it the track
  builder.
- With a window depth of 1 only the current crossing takes part in matching.
  A muon that crosses the 11/0 sector edge keeps only its sector-0 track, and
  tracks of different crossings are not compared (doc/design_review.rst).
- Two mutants of the current draw survive in logic that no input reaches
  (a sector-0 record from an invalid group, an impossible MB4 reference), and
  two control mutants need a pclk faster than the specification's or copies
  that never differ.

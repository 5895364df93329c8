Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS,
TNS and hold are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
the specification's uncertainty; before the clock tree they use ideal clocks.
Overflow and DRC are counted once routing exists. Area is standard-cell area
without taps. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
     - Record
   * - depth sweep
     - tse_station
     - synthesis, D = 1, 2, 3
     - --
     - --
     - --
     - --
     - --
     - 32,930 / 52,681 / 73,546 cells
     - 2533832
     - window_depth.rst
   * - station D = 2
     - tse_station
     - placement
     - +29.3
     - 0
     - --
     - --
     - --
     - --
     - before 8b7267a
     - station_place.rst
   * - station D = 1
     - tse_station
     - placement
     - +33.7
     - 0
     - +5.8
     - --
     - --
     - 4,654.7
     - 2533832
     - station_place.rst
   * - station scan
     - tse_station
     - placement, chains stitched
     - +34.8
     - 0
     - +11.8
     - --
     - --
     - 5,166.6
     - 6282497
     - scan.rst
   * - top trial
     - tse
     - placement, no repair
     - -141.6
     - -7,152.5
     - +39.6
     - --
     - --
     - 3,678.4 (spine)
     - 99acbba
     - top_place.rst
   * - top repaired
     - tse
     - placement, repair
     - +22.3
     - 0
     - --
     - --
     - --
     - --
     - baa8db5
     - top_place.rst
   * - top with scan
     - tse
     - placement, chains stitched
     - -0.1
     - -0.1
     - +34.1
     - --
     - --
     - 4,133.2 (spine)
     - 6e85850
     - top_place.rst
   * - station route 1
     - tse_station
     - clock tree, routing, final (SPEF)
     - -12.6
     - -46.4
     - -0.8 (fast)
     - 0
     - 2
     - --
     - after a65367d
     - station_route.rst
   * - station route 2
     - tse_station
     - whole sign-off, setup repaired to 50 ps
     - +4.9
     - 0
     - +2.5 (FF)
     - 0
     - 2
     - 5,607
     - 69b590d
     - station_route2.rst
   * - station route 3
     - tse_station
     - whole sign-off, SRAMs one M4 pitch apart
     - +1.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 5,603
     - 38a84ec
     - station_route2.rst
   * - station ECO
     - tse_station
     - whole sign-off: SIGNOFF PASS
     - +11.4
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 5,605
     - cfe8500
     - station_eco.rst
   * - top route
     - tse
     - whole sign-off: SIGNOFF FAIL, 22 passed
     - -32.1
     - -1,932
     - -6.3 (FF)
     - 0
     - 0
     - 4,364 (spine)
     - d0e79de
     - top_route.rst
   * - top estimates
     - tse
     - estimates against extraction of the routed top
     - +19.3 est., -32.1 ext.
     - --
     - --
     - --
     - --
     - --
     - d0e79de (layout), 857ddc5 (script)
     - top_estimates.rst
   * - top tracks region 35%
     - tse
     - global route, repair; not taken
     - +12.9
     - 0
     - +20.7
     - 0
     - --
     - --
     - 12e061f, fill changed
     - top_estimates.rst
   * - make signoff, partition
     - tse_station
     - clean checkout, whole sign-off: SIGNOFF PASS, 28 passed
     - +11.4
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 5,605
     - 12e061f
     - make_signoff.rst
   * - make signoff, top
     - tse
     - clean checkout, whole sign-off: SIGNOFF OPEN, 27 passed
     - -34.0
     - -1,419
     - -6.7 (FF)
     - 0
     - 0
     - 4,364 (spine)
     - 12e061f
     - make_signoff.rst
   * - top, scaled estimates
     - tse
     - routed, whole sign-off: SIGNOFF OPEN, 27 passed
     - +4.2
     - 0
     - -0.9 (FF)
     - 0
     - 0
     - 4,377 (spine)
     - 857ddc5
     - top_estimates.rst
   * - top ECO
     - tse
     - ECO on the extracted top, whole sign-off: 27 passed, slack clean
     - +11.7
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,388 (spine)
     - 3fc67a6
     - top_eco.rst
   * - station route at 14,950 um2
     - tse_station
     - detailed route, 0 violations; stopped before writing its database
     - --
     - --
     - --
     - 0
     - 0
     - 5,603
     - ff2dde5
     - closure_partition.rst
   * - top ECO, changed nets only (first attempt)
     - tse
     - ECO detailed route stopped, DRT-1231
     - +2.3
     - 0
     - +3.3 (FF)
     - 0
     - --
     - --
     - 686cc1e
     - top_eco_incremental.rst
   * - top ECO, changed nets only
     - tse
     - ECO on the extracted top, 3,194 nets routed again
     - +9.6
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 4,469 (spine)
     - f5b6270
     - top_eco_incremental.rst
   * - station at 14,950 um2, first sizing
     - tse_station
     - clean-clone make signoff step, whole sign-off: SIGNOFF PASS, 29 passed; 54.04% utilization
     - +17.1
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 5,615
     - dfaf7e5
     - closure_partition.rst
   * - station, second sizing
     - tse_station
     - working build by make, whole sign-off: SIGNOFF PASS, 28 passed, recorded; 53.8%
     - +11.9
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 5,597
     - 957a545
     - closure_partition.rst
   * - top, taller track-builder region
     - tse
     - detailed route and extraction, no ECO
     - +9.9
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 4,486 (spine)
     - f5b6270
     - top_region.rst
   * - top on the partition at its outline
     - tse
     - ECO, final, whole sign-off: SIGNOFF FAIL, 28 passed, slack (shift hold -7.3 ps FF)
     - +5.4
     - 0
     - -7.3 (FF, shift)
     - 0
     - 0
     - 4,472 (spine)
     - dfaf7e5 to 75edbd7
     - closure_top.rst
   * - closing make signoff, first run
     - tse_station
     - route, then the ECO stopped in incremental global route (GRT-0116, one track of overflow)
     - --
     - --
     - --
     - 0
     - 0
     - 5,596
     - 12eb295
     - closure_signoff.rst
   * - closing make signoff, partition
     - tse_station
     - ECO, final, whole sign-off: SIGNOFF PASS, 29 passed; 53.8%
     - +14.1
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 5,598
     - f2b6319
     - closure_signoff.rst
   * - closing make signoff, top
     - tse
     - ECO, final, whole sign-off: SIGNOFF PASS, 30 passed
     - +10.0
     - 0
     - +2.7 (FF, shift)
     - 0
     - 0
     - 4,472 (spine)
     - f2b6319
     - closure_signoff.rst
   * - release 1.0
     - both
     - signoff run --release at both levels: SIGNOFF PASS, 29 and 30 passed
     - +14.1 / +10.0
     - 0
     - +10.6 / +2.7 (FF)
     - 0
     - 0
     - 5,598 / 4,472 (spine)
     - db1d20a
     - closure_signoff.rst
   * - 1.1 bench case on the 1.0 RTL
     - tse
     - bench: apb_reset_table at pclk 2 ns hangs (no pready after 2001 pclk cycles)
     - --
     - --
     - --
     - --
     - --
     - --
     - daf8c06
     - eco_1_1.rst
   * - 1.1 bench, mutants and coverage
     - tse_eco
     - signoff --only lock,design,bench,mutants,coverage: 12 runs pass, 29 of 30 and 19 of 20 caught
     - --
     - --
     - --
     - --
     - --
     - --
     - daf8c06
     - eco_1_1.rst
   * - 1.1 ECO stage, development trials
     - tse_eco
     - ECO on a development build of the 1.0 top (1.0 ECOs left out): 15 cells added, 9 removed, 0 moved, 41 nets routed again
     - +8.0
     - 0
     - +3.3 (FF, func)
     - 0
     - 0
     - +1.41 (added)
     - 29fcf82
     - eco_1_1.rst
   * - 1.1 release run, first (stopped)
     - both
     - make signoff from a fresh clone: partition final, SIGNOFF PASS 29 passed, --release PASS; top stopped in its 1.0 ECO's detailed routing
     - +12.1 (partition)
     - 0
     - +11.5 (FF, partition)
     - 0
     - 0
     - 5,598 (partition)
     - 4271be1
     - eco_1_1.rst
   * - 1.1 release run, second (failed)
     - both
     - make signoff ROUTE_THREADS=14 from a fresh clone: partition and 1.0 top final, SIGNOFF PASS and --release PASS for tse_station (29) and --release PASS for tse (30); the 1.1 ECO stage's router killed for want of memory
     - +10.6 (top)
     - 0
     - +3.0 (FF, shift, top)
     - 0
     - 0
     - 4,471.6 (spine)
     - a6c037f
     - eco_1_1.rst
   * - 1.1 ECO stage on the rebuilt 1.0 top
     - tse_eco
     - make final-eco alone in the second release run's build: 15 cells added, 9 removed, 0 moved, 130 nets routed again; signoff run tse_eco --record: SIGNOFF PASS, 30 passed
     - +10.5
     - 0
     - +8.2 (FF, func)
     - 0
     - 0
     - +1.41 (added)
     - a6c037f
     - eco_1_1.rst
   * - 1.1 release run, third (failed)
     - all three
     - make signoff SIGNOFF_FLAGS=--release from a fresh clone, 218 min: 13 of 14 steps passed, --release SIGNOFF PASS for tse_station (29) and tse (30); tse_eco SIGNOFF FAIL on one goal, nets_rerouted 355 (at most 300), after two router stops at far pins
     - +9.2 (top)
     - 0
     - +8.9 (FF, top)
     - 0
     - 0
     - 4,468.3 (spine)
     - c5e501d
     - eco_1_1.rst
   * - 1.1 ECO stage, stops freeing the pin's own net
     - tse_eco
     - the changed stage on the third release run's 1.0 top: 15 cells added, 9 removed, 0 moved, 131 nets routed again (2 after the router's stops); signoff run tse_eco: SIGNOFF PASS, 31 passed, nets_rerouted 255
     - +9.2
     - 0
     - +8.9 (FF, func)
     - 0
     - 0
     - +1.41 (added)
     - eafc688
     - eco_1_1.rst
   * - 1.1 release run, fourth (signed off)
     - all three
     - make signoff SIGNOFF_FLAGS=--release from a fresh clone, 235 min: 14 of 14 steps passed; --release SIGNOFF PASS for tse_station (29), tse (30) and tse_eco (31, nets_rerouted 255)
     - +9.2 (top and 1.1)
     - 0
     - +8.9 (FF, top and 1.1)
     - 0
     - 0
     - 4,468.7 (1.1 spine)
     - a5cc0e1
     - eco_1_1.rst
   * - 1.2 window select, synthesis
     - tse_station
     - synthesis, one edge-10 register set per matcher and per pair: 26,760 and 25,631 cells against 32,930
     - --
     - --
     - --
     - --
     - --
     - 3,825.9 and 3,644.2
     - 5b4810d
     - window_select.rst
   * - 1.2 window select, placed trial
     - tse_station
     - placement of both, ideal clocks: edge-10 slack +111.4 and +74.4 ps; one set per pair chosen
     - +32.8 and +31.7
     - 0
     - +11.8
     - --
     - --
     - 4,436.0 and 4,205.4
     - 5b4810d
     - window_select.rst
   * - 1.2 partition, first layout
     - tse_station
     - make final-station, then signoff run --record: SIGNOFF PASS, 28 passed; die 76.842 x 170.370 um
     - +29.2
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 4,612.4
     - 00a12d7
     - area_1_2.rst
   * - 1.2 top, first layout
     - tse
     - make final-top on the 1.2 partition, stopped in the ECO stage: clock tree -0.7 ps, detailed routing to 0 in 8 iterations, extracted -15.2 ps before the ECO (clocks 55 to 62 ps apart in the tall tracks region)
     - -15.2 (extracted)
     - --
     - +5.0 (FF, after the tree)
     - 0
     - 0
     - 4,585.9 (spine)
     - e44e00e less one pin
     - area_1_2.rst
   * - 1.2 top, clock tree trial with one tap
     - tse
     - the same placement, one tap at the tracks region's centre: -2.8 ps after the tree, 62 ps between launch and capture clocks
     - -2.8
     - -2.8
     - +5.1 (FF)
     - --
     - --
     - --
     - 8381ae6 (scratch copy of cts.tcl)
     - area_1_2.rst
   * - 1.2 partition, second build
     - tse_station
     - make final-station, then signoff run: SIGNOFF PASS, 29 passed; the first build's figures again
     - +29.4
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 4,612.4
     - d68b3fb
     - area_1_2.rst
   * - 1.2 top, clock tree with four bands
     - tse
     - second placement, the tracks region cut into four bands with a tap each: -2.7 ps after the tree (3 endpoints), against +3.0 ps with the committed tree
     - -2.7
     - -4.4
     - +5.0 (FF)
     - --
     - --
     - --
     - d68b3fb (scratch copy of cts.tcl)
     - area_1_2.rst
   * - 1.2 top, second layout
     - tse
     - make final-top: placement +1.3 ps, clock tree +3.0 ps, global route +9.0 ps after repair, detailed routing to 0 in 10 iterations, extracted -14.7 ps (clocks 77 ps apart in the tracks region), ECO stage stopped in repair_timing (GRT-0703); with -skip_buffer_removal the ECO ran through to 0 routing violations and left -19.3 ps
     - -14.7 (extracted)
     - --
     - +5.0 (FF, after the tree)
     - 0
     - 0
     - 4,303.1 (spine, placed)
     - d68b3fb
     - area_1_2.rst
   * - 1.2 top, second ECO round
     - tse
     - make build/tse/5_3_eco2.odb on the first round's routed result: 25 cells added, 974 nets routed again to 0 violations, setup from -19.3 to -9.6 ps at SS (11 endpoints under 5 ps), shift-mode hold 0 misses
     - -9.6 (extracted)
     - -10.8
     - +10.0 (FF)
     - 0
     - 0
     - --
     - d68b3fb (flow of e8dfb5d)
     - area_1_2.rst
   * - 1.2 top, third ECO round
     - tse
     - make build/tse/5_3_eco3.odb on the second round's result: 7 cells added, 373 nets routed again to 0 violations, setup from -9.6 to -16.9 ps at SS (4 endpoints under 5 ps); not kept
     - -16.9 (extracted)
     - -20.7
     - +9.9 (FF)
     - 0
     - 0
     - --
     - d68b3fb (flow of e8dfb5d)
     - area_1_2.rst
   * - 1.2 top, second layout, final and sign-off
     - tse
     - make final-top, signoff-top, checks, scan-shift-final, handoff on the second ECO round: SIGNOFF FAIL 28 passed (slack, record); setup -9.6 ps SS (2 endpoints), shift hold -29.2 ps FF (67 endpoints); flat -15.4 ps; scan shift 10 chains pass
     - -9.6
     - -10.8
     - -29.2 (FF, shift)
     - 0
     - 0
     - 4,608.2 (cells, sign-off)
     - d68b3fb (flow of 0990744)
     - area_1_2.rst
   * - 1.2 top, ECO rounds with the gated registers timed and useful skew
     - tse
     - make build/tse/5_3_eco2.odb on the second layout's route: round 1 -15.8 to -9.9 ps (140 shift-mode misses seen, 296 delay buffers; 35 registers skewed), round 2 -7.0 ps (1 endpoint failing); 0 routing violations; final and sign-off on it: SIGNOFF FAIL 28 passed (slack -7.0 ps SS; record), shift-mode hold +5.4 ps FF
     - -7.0 (extracted)
     - -7.0
     - +10.0 (FF)
     - 0
     - 0
     - 4,627.0 (cells, sign-off)
     - d68b3fb (flow of 52e1ad0)
     - area_1_2.rst
   * - 1.2 top, useful-skew round, final and sign-off
     - tse
     - make build/tse/5_4_skew.odb (10 registers skewed, 178 nets routed again to 0 violations), final-top, signoff-top --record: SIGNOFF PASS tse, 29 passed; make checks fails on flat setup (-14.9 ps slow corner, 58 endpoints on exchange inputs) and three partition budgets
     - +2.6
     - 0
     - +5.5 (FF, shift)
     - 0
     - 0
     - 4,628.0 (cells, sign-off)
     - d68b3fb (flow of 3dd8a65)
     - area_1_2.rst

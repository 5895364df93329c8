Top: wire estimates against extraction
======================================

The first routed top (``top_route``) met setup by 19.2 ps at the slow corner
on global-route estimates after repair, and missed it by 32.1 ps once
extracted, on the track builder's merge paths (``connected`` to ``merged``).
This record finds where the 51 ps went and what the flow changes for it.

Diagnosis
---------

``make estimate-correlation`` (``scripts/estimate_correlation.tcl``) reads
that routed database and its SPEF, routes it globally again (the detailed
wires stay), and compares the wire capacitance of every net of each spine
unit, and the worst setup path of ``clk``, between the kit's global-route
estimates and extraction::

    wire_cap u_track_builder  18227 nets  34460.4 fF estimated  41413.3 fF extracted  1.202
    wire_cap u_match_collect   1282 nets   3386.1 fF              3916.7 fF            1.157
    wire_cap u_track_ranker     976 nets   1460.5 fF              1590.0 fF            1.089
    wire_cap u_wheel_exchange  2389 nets   3370.3 fF              3722.7 fF            1.105
    wire_cap u_track_output     217 nets    273.0 fF               289.2 fF            1.059
    wire_cap u_seg_input        825 nets    939.8 fF              1016.1 fF            1.081
    wire_cap u_cfg_sequencer    715 nets   2265.8 fF              2287.0 fF            1.009
    setup estimated_x1.0 19.3 u_wheel_exchange/neighbour_mb2[1][1]$_SDFF_PN0_/D
    setup extracted -32.1 u_track_builder/merged[1][14]$_SDFF_PN0_/D

Extraction reads 20% more wire capacitance than the estimates in the track
builder, the densest unit of the spine, and 1 to 16% more elsewhere. The
track builder's paths are the longest in the spine (13 cells on the worst
one), so the missing capacitance adds up along them. The estimates come from
the kit's layer resistance and capacitance, which it took from other
designs; they leave out the coupling of a dense unit's wires.

Fix
---

The top's stages (placement, clock tree, routing, and the placement report)
scale every layer and wire capacitance of the kit's estimates by 1.2
(``set_top_parasitic_estimates`` in ``flow/tse/load.tcl``), the track
builder's measured ratio. The same comparison with the scaled estimates::

    wire_cap u_track_builder  41355.5 fF estimated  41413.3 fF extracted  1.001
    wire_cap u_match_collect   4063.4 fF             3916.7 fF             0.964
    wire_cap u_cfg_sequencer   2719.0 fF             2287.0 fF             0.841
    setup estimated_x1.2 -37.4 u_match_collect/mb2_record_position[42]$_SDFF_PN0_/D
    setup extracted -32.1 u_track_builder/merged[1][14]$_SDFF_PN0_/D

The worst estimated path is now 5 ps more pessimistic than the extracted
one, and the other units are estimated 4 to 16% above their extraction, so
repair before routing works on the right paths with some margin. The
partition keeps the kit's estimates: its own ECO stage closed the same kind
of loss on extracted parasitics (``station_eco``).

Tried and not taken
-------------------

A taller track-builder region (35% instead of 50% of the spine's rows at
synthesis, y 75.6 to 317.9 um instead of 148.3 to 317.9 um) was placed,
given its tree, and taken through the route stage's global routing and
repair (without detailed routing) with the unscaled estimates. Its setup
after global-route repair was 12.9 ps against 21.3 ps for the same flow at
the 50% region, with 9% more M5 and 15% more M7 wire and no overflow in
either. The estimates leave coupling out, so on them the taller region only
lengthened wires; no routed comparison of the coupling was made, and the
region stays at 50% until one is.

Routed with the scaled estimates
--------------------------------

The top flow of commit 857ddc5 (the scaled estimates; the partition's views
are those of the signed-off partition, the same files as ``make_signoff``
built) ran through placement, the tree, routing and the final stage in a
working build, with detailed routing on 4 threads (99 minutes for the route
stage). Before routing::

    clock tree, estimated: slow setup wns 20.0 ps, hold 21.4 ps; fast hold 5.1 ps
    global route, repaired: slow setup wns 17.6 ps, hold 20.9 ps; fast hold 5.0 ps

Detailed routing ended with 0 violations, the spine at 4,377.2 um2 of cells
(0.3% more than unscaled). Extracted::

    slow: setup wns 4.2 ps, tns 0.0 ps; hold wns 21.2 ps, tns 0.0 ps
    fast: setup wns 147.3 ps, tns 0.0 ps; hold wns -0.9 ps, tns -0.9 ps
    endpoints failing: setup 0, hold 1

Setup went from -34.0 ps (188 endpoints) in ``make_signoff`` to +4.2 ps,
and the estimate before routing (+17.6 ps) now lies above the extracted
figure by 13 ps, where it lay 55 ps above it unscaled. A whole
``signoff run signoff/tse.toml`` on this layout::

    OPEN  electrical   fail slew/func/SS: 44 pins over; worst u_seg_input/_0607_/Y 0.433 ns (at most 0.32)
    OPEN  slack        34 of 39 items passed
          fail hold/func/FF: -0.000944 ns, u_cfg_sequencer/mb2_pitch[5]$_SDFF_PN0_/QN to
            u_match_collect/inner_distance[34]$_SDFF_PN0_/SI
          fail removal/shift/SS: -0.07855 ns, presetn to u_apb_reset/u_stage2/SETN; 4 of 4 endpoints miss
          fail removal/shift/TT: -0.062739 ns; removal/shift/FF: -0.051619 ns
          fail hold/shift/FF: -0.003655 ns, presetn to u_apb_reset/hold1_n$_DFF_P_/D; 2 endpoints
    OPEN  record       runs/signoff.csv has no row for tse
    SIGNOFF OPEN tse (not signed off): 27 passed; open: slack, electrical, record

Setup passes at every corner in both modes. Power 119.7 mW, IR drop 0.79%,
port registers within 17.8 ps of the mean. What is left is what an ECO
stage on extracted parasitics mends: 44 slew misses in the input bank,
0.9 ps of hold, and removal at the reset synchronizers in shift.
The layout picture ``runs/top_scaled.png`` shows this layout after its ECO
(``top_eco``).

Runs: the comparison on the routed top of commit d0e79de's scripts (the
``top_route`` layout); the region trial on the flow of commit 12e061f with
the tracks unit's fill changed, and the routed run on the flow of commit
857ddc5, each in a build folder of its own. ``make signoff`` has not been run
on the scaled estimates.

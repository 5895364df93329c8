Top on the partition at its outline
===================================

The top was rebuilt from synthesis on the partition that ``make signoff``
built at its 14,950 um2 outline (*Partition at its 14,950 um2 outline*), in
the same clone, with the exchange registers copied, the slew margins before
routing and the ECO that routes only what it changed.

How the run went
----------------

``make signoff`` started in a fresh clone of commit dfaf7e5. While its
partition was routed, commits f5b6270 to 75edbd7 (the ECO's neighbour
rerouting and routing in a session of its own, and documents) were pulled
into the clone, so that the top's ECO would have them. The shared routing
procedures are part of the partition's route stamp, so when the top's step
came to the partition's views, make began to route the partition again,
with a result that would have equalled the first. That run was stopped.
The remaining steps of ``make signoff`` then ran one by one in the same
order, by make, with the partition's views, layout, netlist and SPEF read
from a copy of the files that the first step had built, so that no step
could rebuild the partition. The partition's sign-off run used those same
files. This is therefore no clean ``make signoff``, and the closing run is
still to come.

Layout
------

====================================== =======================
Figure                                 this run
====================================== =======================
die                                    215.500 x 345.666 um (74,491 um2)
placement setup (SS)                   -5.7 ps, one endpoint
spine cells after placement            4,214 um2
clock tree setup SS / hold FF          +20.1 / +5.1 ps
global route, repaired, setup SS       +29.0 ps
router iterations, time, memory        12 (37,296 to 0), 55 min, 19.4 GB
spine cells after routing              4,452 um2 (34.8% of the rows)
extracted setup SS / hold FF           +8.5 / +4.0 ps
slew and capacitance misses            0
====================================== =======================

The ECO::

    before, on 5_2_route.odb:
      slow: setup wns 8.5 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 19.7 ps, ...
      fast: setup wns 148.5 ps, ...; hold wns 4.0 ps, tns 0.0 ps, 3 endpoints under 5 ps
      slew violations 0, capacitance violations 0
    after, on 5_3_eco.odb:
      slow: setup wns 5.4 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 25.2 ps, ...
      fast: setup wns 149.3 ps, ...; hold wns 9.0 ps, tns 0.0 ps, 0 endpoints under 5 ps
      slew violations 0, capacitance violations 0
    cells added 208 (20.56 um2), removed 0, legalized 223
    shift-mode hold under 5 ps: 4 endpoints before, 1 after; 27 delay buffers
    nets routed again 3186 of 33150: 0 at the input's markers, the rest of changed cells and their 1278 neighbours; cells freed after the router stopped 0
    items under the limits or margins: 3 before, 0 after, 0 of them also before
    detailed route: 0 violations, 0 antenna violations

The router converged in ten iterations (21,774 to 0) in 31 minutes, with a
peak of 18.5 GB, and did not stop on a pin without access. No repaired item
returned. Setup at SS fell from +8.5 to +5.4 ps: the ECO repairs setup only
to 10 ps on the estimates of the nets that it changes, and the hold and
shift-mode buffers, once routed, took 3 ps from the worst merge path. The
taller track-builder region gains about 7.6 ps on such paths
(*Top: taller track-builder region, routed*).

Sign-off and the own checks
---------------------------

The top's sign-off run, with ``--record`` (the pending list's row for the
top's record was taken out in the clone for this run)::

    FAIL  slack        37 of 39 items passed
          fail hold/shift/TT: -0.000159 ns (at least 0), presetn to u_apb_reset/hold1_n$_DFF_P_/D; 1 of 11384 endpoints miss
          fail hold/shift/FF: -0.00732 ns (at least 0), presetn to u_apb_reset/hold1_n$_DFF_P_/D; 1 of 11384 endpoints miss
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tse (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run on the same files::

    SIGNOFF PASS tse_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================== ======================================
Own check                           Result
=================================== ======================================
flat setup / hold, func             +5.4 ps SS / +9.0 ps FF
flat hold, shift                    +12.9 ps SS, -7.3 ps FF (FAIL)
insertion, skew (clk, SS)           443.9 ps, 50.7 ps over 30,212 sinks
partition utilization               54.04% (FAIL, first sizing)
hold buffers, SLVT                  4.6% of cell area, 0%
partition budgets                   14 of 14 pass, tightest MB3 to MB2
                                    with 88.3 ps of slack
scan shift, ten chains              10 passed, 0 bits and 0 flops wrong
four-state reset run                FOUR-STATE PASS
bump feed points                    match the power grid
=================================== ======================================

``make handoff`` built every view, the insertion-delay table and the
budget table. The probe run (``make scan-shift-probe``) was not run in this
rehearsal.

The miss
--------

The shift-mode budget of ``presetn`` counts from the pclk register nearest
the mean of the pclk registers' arrival, and sign-off picked
``u_apb_slave/op_address[9]``, clocked 0.2404 ns after the edge at FF, where
``u_apb_reset/hold1_n`` is clocked at 0.2814 ns. Its data path from the
port is 47 ps, so the check missed by 7.3 ps. The ECO's own shift session
read the same path at +3.3 ps on the flow's extraction, with both corners in
one session and again with each corner in a session of its own, so the
difference is sign-off's choice of reference register on its own
extraction, and under its 5 ps margin the ECO left the path. The ECO now
times shift hold at SS, TT and FF each in a session of its own and keeps
15 ps on paths that start at an input. On this layout that rule lists five
endpoints, all from inputs (``u_apb_reset/hold1_n`` at +3.3 ps,
``u_core_reset/hold1_n`` at +8.0 ps, two exchange input registers and one
scan input), for six more delay buffers; it was run on the final database,
not as part of an ECO.

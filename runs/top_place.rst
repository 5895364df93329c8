Top-level placement
===================

``make place-top`` builds early views of the placed partition (abstract LEF,
one Liberty per corner, each in its own OpenROAD session from an SDC without
a driving cell), synthesizes the spine with ``tse_station`` as a black box,
places the four partitions (MB1 and MB3 at R0 on the west, MB2 and MB4 at MY
on the east), the spine's regions and pins, the power grid up to M9, and
places the spine's cells.

Floorplan
---------

::

    die 218.848 x 345.762 um, partitions 89.424 x 170.370 um, channel 5.022 um
    spine x 89.424 to 129.424 um, rows x 89.478 to 129.384 um
    u_mb1 at 0.000 0.000 R0
    u_mb2 at 129.424 0.000 MY
    u_mb3 at 0.000 175.392 R0
    u_mb4 at 129.424 175.392 MY

The spine's regions, found by instance name: input registers, APB, crossing
and reset synchronizers at y 1.1 to 11.8 um; ``cfg_sequencer`` at 140 to
145 um, centred on the partitions' configuration pins; match collection,
track builder and ranker at 161 to 314 um; exchange and track output at 325 to
345 um beside their north-edge pins.

Trial run, no timing repair
---------------------------

::

    clk setup wns -141.6 ps
    pclk setup wns 4976.4 ps
    setup wns -141.6 ps, tns -7152.5 ps
    hold wns 39.6 ps
    spine cells 27631, 3678.4 um2, 28.2% of the rows

The first run stopped at the floorplan's own constraint check, because
``rst_n`` and ``presetn`` had no input delay; they got one beside their
``set_max_delay`` bound. The worst paths:

================================================= =========== ==============================
Path                                              Slack (ps)  Cause
================================================= =========== ==============================
``cfg_sequencer/mb2_pitch`` to the MB3 estimate    -141.6      configuration register about
add and saturate in ``track_builder``                          100 um from its adders
``u_mb3/scan_out[1]`` to ``scan_out[5]``           -123.3      445 ps function-mode budget over
                                                               200 um of wire
cross-cycle merge, ``group_id`` to ``merged``      -104.8      logic depth of the merge stage
================================================= =========== ==============================

The scan ports carry data only in shift mode, so their function-mode budget
became zero, and then a nominal 100 ps when sign-off's early check failed
the zero (``[0, 0] ns as written at SS (max above 0)``); the placed result
below is the same with either. The other two paths need RTL and repair work;
the next runs record them.

Repair and a shorter merge path
-------------------------------

The place stage gained ``repair_timing -setup -setup_margin 45`` after
``repair_design``, new buffers joining the region they stand in, and
``track_builder`` two changes: its own registered ``+pitch`` and ``-pitch``
copies of MB2's pitch, so the MB3 estimate adds once with no long wire, and
the cross-cycle share comparisons made one stage earlier with the group
winners registered one-hot. Outputs stay cycle-exact (12 of 12 bench runs).

=========================================== ========= =========== ======== ========
Run (plain flops)                           WNS (ps)  TNS (ps)    failing  cells
=========================================== ========= =========== ======== ========
before                                      -141.6    -6,872.8    252      27,631
repair only, no margin, old RTL             -1.4      -2.6        3        27,632
repair and RTL changes, no margin           +1.2      0           0        27,841
repair with 45 ps margin and RTL changes    +22.3     0           0        27,844
=========================================== ========= =========== ======== ========

With the same 40 ps margin the old RTL left 1,586 internal endpoints under
100 ps of slack and the new one 502.

Scan flops at the top
---------------------

The floorplan now swaps the spine's flops for SDFH and the place stage
stitches chain 8 (``clk``, 4922 flops, 11.7 mm) and chain 9 (``pclk``, 155
flops). The first run with scan read::

    clk setup wns -54.6 ps
    setup wns -54.6 ps, tns -4664.0 ps
    setup failing endpoints 164

The repair log showed why::

    [INFO RSZ-0094] Found 7139 endpoints with setup violations.
        final | ... |  -61.076 | ... | u_wheel_exchange/neighbour_mb2\[0\]\[1\]$_SDFF_PN0_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

The test controls were free during repair (so that ``repair_design`` buffers
the scan enable), and the enable's tree to every SE pin took the repair's
effort. Holding ``scan_en`` and ``test_mode`` again before ``repair_timing``
gave::

    clk setup wns -0.1 ps
    setup wns -0.1 ps, tns -0.1 ps
    setup failing endpoints 1
    hold wns 34.1 ps
    spine cells 27955, 4133.2 um2, 31.7% of the rows
      L 10767 (38.5%)
      R 17188 (61.5%)
      SL 0 (0.0%)

The one failing endpoint is ``xch_w_out[24]``: synthesis merged the two
sides' exchange output registers, so one SDFH register drives both
``xch_w_out`` and ``xch_e_out`` pins, 25 um apart, through an inverter behind
its QN. The exchange budget leaves 284 ps after uncertainty. A register for
each side, kept apart in synthesis, is the next fix.

Not checked: clock tree, hold at the fast corner, routing, and the partition
views from a routed partition (these are from its placed database).

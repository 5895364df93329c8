Partition clock tree and first routing
======================================

A first pass took the placed partition (scan chains stitched) through the
clock tree, global and detailed routing and the final database with its
GDS and SPEF, outside make, in an experiment folder, with the stage scripts
``flow/tse_station/cts.tcl``, ``route.tcl`` and ``final.tcl``. The slow
corner is SS with maximum RC, the fast one FF with minimum RC; both were
loaded in one session for repair.

Clock tree
----------

The SRAM clock pins were taken off the net before ``clock_tree_synthesis``
and joined to the register tree afterwards, with clock wires estimated on
M5::

    clk slow: flops 6302, insertion 241.9 / 264.4 / 275.9 ps (min / mean / max)
    clk slow: SRAM clock pins 4, 249.4 to 261.6 ps
    clk slow: skew 34.0 ps over flops and SRAMs
    clk slow: 847 port registers, at most 14.7 ps from the mean
    clk fast: flops 6302, insertion 137.9 / 152.2 / 160.4 ps (min / mean / max)
    clk fast: skew 22.6 ps over flops and SRAMs
    slow: setup wns 14.9 ps, tns 0.0 ps; hold wns 20.4 ps, tns 0.0 ps
    fast: setup wns 158.9 ps, tns 0.0 ps; hold wns 7.6 ps, tns 0.0 ps

Insertion (276 ps at most) and skew (34 ps) are inside the plan's 250 ps
partition share plus margin and the 100 ps bound, and the port registers sit
within 14.7 ps of the mean against the plan's 35 ps.

Routing
-------

Global routing had no overflow (M2 27%, M3 41%, M4 13%, M5 9% of the
resource; 347,735 um). After it, repair left::

    slow: setup wns 10.5 ps, tns 0.0 ps; hold wns 22.6 ps, tns 0.0 ps
    fast: setup wns 171.0 ps, tns 0.0 ps; hold wns 10.0 ps, tns 0.0 ps

Detailed routing on 8 threads took 60 minutes and converged to two
violations, which its own check stopped on::

    violation type: Metal Spacing
        srcs: net:read_data\[32\] inst:lane_pipe\[1\].u_extrap/u_table/u_ram
        bbox = (9.4160, 127.1040) - (9.4910, 127.1520) on Layer M4
    violation type: Metal Spacing
        srcs: inst:lane_pipe\[0\].u_extrap/u_table/u_ram net:lane_pipe\[1\].u_extrap/memory_read_data\[0\]
        bbox = (17.7760, 85.1040) - (17.8000, 85.1520) on Layer M4

Both lie where two SRAMs of the column abut, at a pin in the corner of one
macro next to the other's edge, so the floorplan needs a gap between the
macros. The final database written from this routing read, extracted::

    slow: setup wns -12.6 ps, tns -46.4 ps; hold wns 15.0 ps, tns 0.0 ps
    fast: setup wns 157.2 ps, tns 0.0 ps; hold wns -0.8 ps, tns -0.8 ps
    endpoints failing: setup 7, hold 1

Open: the gap between SRAMs and a second routing, the last setup and hold
misses (an ECO on the routed database), and the partition's first whole
sign-off run. The make targets ``cts-station``, ``route-station`` and
``final-station`` run these stages; they are not part of CI.

Partition placement, depth 1
============================

``make place-station`` took ``tse_station`` through synthesis, floorplan,
power grid and timing-driven placement at the slow corner (SS, 0.63 V,
100 C) with 5% derates on cells and nets, 10% on the SRAMs, 27 ps of setup
uncertainty and ideal clocks, before scan flops were swapped in.

Floorplan
---------

The floorplan stage sized the outline from the netlist for 54% utilization on
the final layout (scan flops and 15% for tree, hold and repair counted in)::

    die 89.424 x 170.370 um, core 87.264 x 168.210 um
    cells 4599.2 um2 (6302 flops), scan 459.4 um2, final estimate 5817.5 um2
    macros 2106.7 um2, utilization now 45.7%, final estimate 54.0%
    lane_pipe\[0\].u_align/u_table/u_ram at 1.080 1.104 MY
    lane_pipe\[0\].u_extrap/u_table/u_ram at 1.080 43.104 MY
    lane_pipe\[1\].u_extrap/u_table/u_ram at 1.080 85.104 MY
    lane_pipe\[1\].u_align/u_table/u_ram at 1.080 127.104 MY

The partition is 30 um wider than the plan's 59 um because it holds 33,000
cells, not 26,000.

Result
------

::

    setup wns 33.7 ps, tns 0.0 ps, 0 failing endpoints (slow corner, ideal clock)
    hold wns 5.8 ps
    cells 33112, 4654.7 um2, taps aside
    L     9560 cells, 28.9%
    R    23552 cells, 71.1%

The worst path runs from a matcher's registered extrapolation sector through
the window select (a fanout of 12 into an AND4, then three buffers to 31
loads) into the candidate registers of edge 10. An earlier depth-2 run
placed at +17.2 ps and +29.3 ps on the same path kind.

Before this run the stage added ``repair_timing -setup -setup_margin 20``
ahead of legalization, since one output register missed its 304 ps budget by
0.4 ps after legalization without it.

Not checked: hold at the fast corner, clock tree, routing, and timing with
scan flops (the next runs).

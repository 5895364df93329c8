Release 1.2: layouts of the area recovery
=========================================

Release 1.2 lays out both levels again from RTL with one window select per
partition, outlines derived from their content, and spare cells at both
levels (specification, Window select, Sizes, Spare cells). This record
holds the first layouts made by make from commit 00a12d7, each stage run
once, with the sign-off verdicts and the figures against release 1.1's
(the fourth 1.1 release run, ``eco_1_1.rst``).

Partition
---------

``make final-station`` ran every stage in one pass (16:18 to 17:42 on this
machine, 4 threads and 14 in detailed routing). The floorplan sized the die
at 76.842 x 170.370 um from the synthesized netlist (25,631 cells, 3,654.5
um2 and 420.8 um2 of scan twins, at 14% growth and 1% spares). Detailed
routing took 50 minutes and converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 12171.   (1.1: 27691)
    ... 2483, 2112, 100, 17, 16, 16
    [INFO DRT-0199]   Number of violations = 0.
    peak = 24871.41 (MB)

The ECO stage added 7 hold buffers (0.51 um2) and routed 14 nets again;
fast-corner hold rose from +9.7 to +11.8 ps. ``signoff run
signoff/tse_station.toml --record`` then gave::

    PASS  goals        3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (30 of 30, 17 of 20 control)
    SIGNOFF PASS tse_station: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

======================== ================ ================
Figure (sign-off)        1.1 (a5cc0e1)    1.2 (00a12d7)
======================== ================ ================
cells at synthesis       32,926           25,759
cell area (um2)          5,598.5          4,612.4
core area (um2)          14,433.4         12,598.6
die (um2)                14,950           13,092 (goal 13,092)
setup, SS (ps)           +14.9            +29.2
hold, FF (ps)            +10.0            +11.8
power, TT (mW)           26.93            25.67
wire length (um)         286,102          185,251
timed endpoints          26,818           24,698
======================== ================ ================

Setup gained 14 ps. The worst path of 1.1 ran from a matcher's match
register to its ``mat_out0`` pin (+15.2 ps); the worst of 1.2 runs from a
predictor's output register to ``ext_inner_out1`` (+29.4 ps at the final
stage's own timing), with the matchers' port paths no longer the worst. The
wire length fell by 35% with the smaller outline. Power falls by less than the cell count, since the SRAMs (13.52
mW of the 1.1 partition at their specified figures) and the clock tree are
unchanged. The 1.1 figures of setup and hold in the table are the release
run's (+14.9 and +10.0 ps); the record of 1.0 held +14.1 and +10.6.


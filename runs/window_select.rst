Release 1.2: window select
==========================

Release 1.2 gives each partition one window decode and select in place of
the four matchers' own (specification, Window select). This record holds
the first synthesis of the new RTL by unit and the placed trial that chose
one set of edge-10 registers per pair of matchers (design review, 1.2-S4).

Synthesis
---------

The partition was synthesized with ``flow/tse_station/synth.tcl`` at D = 1
(LVT and RVT, ABC target 540 ps), once with one edge-10 register set per
matcher and once with one per pair (``SELECT_COPIES`` 4 and 2). The sources
are those of commit 5b4810d; the 1.1 column is the synthesis of commit
0c23135, which repeats the released count. Cells are counted with the four
SRAMs, areas without them.

==================== ============== ============== ==============
Unit                 1.1            1.2, per       1.2, per pair
                                    matcher
==================== ============== ============== ==============
matcher (each)       5,907          3,269          3,269
window_select        --             4,382          3,253
candidate_store      2,263          2,263          2,263
correction (each)    881            881            881
predictor (each)     1,099          1,099          1,099
table_access         1,182          1,182          1,182
station_input        506            506            506
extrap_lookup (each) 407            407            407
align_lookup (each)  272            272            272
partition            32,930         26,760         25,631
cell area (um2)      4,599.2        3,825.9        3,644.2
flops                6,302          6,312          5,772
==================== ============== ============== ==============

The four matchers lose 10,552 cells and the select adds 3,253 once, so the
partition falls by 7,299 cells (22.2%) and 955 um2 with one set per pair.
Each register set costs about 565 cells (270 flops and their inverters and
buffers). The copies are kept apart by a ``keep`` attribute, since
synthesis merges registers that share an input.

Placed trial
------------

Both netlists were taken through ``make place-station`` (floorplan, power
grid, spare cells, timing-driven global placement, scan stitching, repair
and legalization; ideal clocks, placement parasitics, SS), each in a build
folder of its own, and the paths from the edge-10 registers
(``u_window/candidate_*``) were listed with ``find_timing_paths`` in a
session on the placed database.

======================================= ============ ============
Figure                                  per matcher  per pair
======================================= ============ ============
die (um)                                78.354 x     75.600 x
                                        170.370      170.370
cells placed, taps aside                27,776       26,651
cell area placed (um2)                  4,436.0      4,205.4
worst setup slack, partition (ps)       +32.8        +31.7
worst edge-10 to edge-11 slack (ps)     +111.4       +74.4
tenth worst edge-10 path (ps)           +157.9       +101.0
edge-10 endpoints under 60 ps           0            0
hold (ps)                               +11.8        +11.8
======================================= ============ ============

The worst edge-10 path with one set per pair runs from a position bit
through its inverter and a placement buffer of fanout 13 into the
comparators of matcher 2::

    u_window/candidate_position[109]/QN (SDFHx1)    102.9
    u_window/_2476_/Y (INVx1)            fanout 6  207.2
    place1331/Y (BUFx2)                 fanout 13  307.6
    match_port[2].u_matcher/_2987_/Y (MAJx2)       370.1
    ...
    match_port[2].u_matcher/compared_result[87]/D  761.6
    slack (MET)                                     74.4

Bench, coverage and mutants
---------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the sources
of commit 5b4810d, at both levels:

============ ======= ============= ============= ============= ==========
Level        Bench   Lines         Branches      Mutants       Control
============ ======= ============= ============= ============= ==========
tse          pass    99.8%         99.0%         28 of 30      18 of 20
tse_station  pass    99.5%         99.2%         30 of 30      17 of 20
============ ======= ============= ============= ============= ==========

Release 1.1 caught 29 of 30 and 19 of 20 at the top on its own draw. The
new RTL moves the draw, and the top's survivors are
``track_builder.sv:483``, ``:541`` and ``:265`` and ``table_access.sv:92``
(in ``u_mb4``); the partition's are ``candidate_store.sv:35`` and ``:36``
and ``table_access.sv:92``. Each was traced in the RTL and none can be
observed at an output (design review, C5); ``:483`` was also watched in a
scratch copy of the RTL through every bench run, and its term is 1 only
before the first reset. No test can therefore raise the top to 1.1's
counts, and the miss is listed. The case ``frame_error_flight`` runs as an
extra bench, which sign-off counts for coverage and mutants but not at a
release; it catches no mutant that the locked runs miss.

The assertion was seen to fail on a scratch copy of the RTL whose key is
worked out again from the frame counter: ``frame_errors``,
``frame_error_flight`` and ``random`` stop with ``Assertion failed in
tse_tb.dut.u_mb4.match_port[0].u_matcher`` (and the like), and the case
``frame_error_flight`` also fails on its match records with the assertion
taken out.

Decision
--------

One set per pair. Its edge-10 paths keep 74 ps at SS, more than twice the
partition's worst path (31.7 ps), and it saves 1,129 cells and 182 um2
against one set per matcher. The extra buffer stage that the review
expected of one shared set appears here for a pair (the BUFx2 above) and
costs 37 ps of the edge-10 slack, which the paths can spend. The default
of ``SELECT_COPIES`` in ``rtl/tse_station.sv`` is 2. The die of this trial
(75.600 um wide) was sized at the floorplan's former 12.4% growth and
without spare cells; the floorplan now takes 14% and 1% (specification,
Sizes).

Not run: the per-matcher variant was not routed; the decision rests on
placed timing.

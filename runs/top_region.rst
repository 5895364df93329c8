Top: taller track-builder region, routed
========================================

The top with the changed-nets ECO kept +2.3 ps of setup at SS before its
ECO and +9.6 ps after it (*Top ECO routed only where it changed*), under
the 15 ps at which a taller track-builder region was to be compared through
detailed routing and extraction. Its earlier trial went only to global
route, whose estimates leave out coupling (*Top: wire estimates against
extraction*).

Both runs are working builds of the top flow of commit f5b6270 on the same
partition views (those of 12e061f), from the same netlist. The taller one
differs only in its placement script: the region of ``u_match_collect``,
``u_track_builder`` and ``u_track_ranker`` is filled to 35% of its rows
instead of 50%, so it spans y 74.6 to 316.9 um instead of 147.3 to
316.9 um, and the sequencer's region moves down to y 64.2 um. Both were
routed on 8 threads and extracted in a session of their own with the
sign-off rules.

========================================== ================= =================
Figure                                     region at 50%     region at 35%
========================================== ================= =================
placement setup, SS                        +7.3 ps           -1.5 ps
clock tree setup SS / hold FF              +19.8 / +5.1 ps   +19.8 / +5.1 ps
global route, repaired, setup SS           +18.8 ps          +20.6 ps
router iterations                          9                 12
detailed routing                           55 min            58 min
router's peak memory                       19.2 GB           22.6 GB
spine cells after routing                  4,447 um2         4,486 um2
extracted setup SS                         +2.3 ps           +9.9 ps
endpoints under 15 ps at SS                7                 1
extracted hold FF                          +3.3 ps           +2.6 ps
endpoints under 5 ps of hold at FF         2                 8
slew and capacitance misses                0                 0
========================================== ================= =================

The worst paths are the track builder's merge paths in both::

    50%:  u_track_builder/merged[0][14]$_SDFF_PN0_/D  required 1254.43  arrival 1252.13  slack 2.30
    35%:  u_track_builder/merged[0][30]$_SDFF_PN0_/D  required 1272.50  arrival 1262.61  slack 9.89

With coupling counted, the taller region gains 7.6 ps at SS. The two worst
endpoints are different registers; the taller run's is captured 18 ps
later and reached 10.5 ps later, so part of the gain comes from the clock
tree rather than the wires. It costs three more router iterations, 3.4 GB more
router memory, 39 um2 more of spine cells and six more hold endpoints under
5 ps at FF.

The region stays at 50% in this round. The ECO takes either layout past
10 ps of setup (+9.6 ps on the 50% one, with 213 cells and 3,194 nets
changed), and the taller one had no ECO, final stage or sign-off run. It is
the first change to try where the top needs setup margin that its ECO
cannot give.

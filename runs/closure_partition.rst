Partition at its 14,950 um2 outline
===================================

The locked limits now hold the partition's die to 14,950 um2, which is 54%
utilization of the signed-off partition's cells, taps and SRAMs with the
SRAM column's height and the floorplan's die margins. The floorplan had
sized its core on the cells estimated before placement with 15% of growth
(5,818 um2), where the routed partition held 5,605 um2, and its core was
2.0% larger than a 54% outline (*Both levels from a clean checkout: make
signoff*).

First sizing (commit ff2dde5)
-----------------------------

The core took 12.0% over the scan netlist, the growth measured on the
routed partition (5,664 um2 of cells and taps from 5,059 um2), for a
85.590 x 168.210 um core in a 87.750 x 170.370 um die (14,949.97 um2).

The first run, in the working build, stopped at the end of its route
stage, after detailed routing had reached 0 violations in 67 minutes::

    [ERROR STA-0341] incomplete command at end of file.

The route script had been changed while the stage ran. OpenROAD reads a
script one command at a time, so the stage read the rest of the file at the
old offset in the new text, and the database was never written. No stage
script is changed while a stage runs it.

The second run was make signoff's ``final-station`` step in a fresh clone
of commit dfaf7e5, with an empty build folder:

=================================== ======================== ========================
Figure                              signed-off, 12e061f      at the outline
=================================== ======================== ========================
die                                 89.424 x 170.370 um      87.750 x 170.370 um
core                                14,679 um2               14,397 um2
placement setup, ideal clock (SS)   --                       +41.8 ps
clock tree setup SS / hold FF       --                       +25.5 / +6.4 ps
global route, repaired, setup SS    --                       +42.1 ps
router iterations                   --                       8 (27,239 to 0), 67 min
extracted setup SS / hold FF        +1.4 / +8.1 ps           +17.0 / +6.1 ps
ECO                                 28 cells, 58 nets        36 hold buffers, 72 nets
final setup SS / hold FF            +11.4 / +11.2 ps         +16.9 / +11.6 ps
cells, taps, SRAMs                  5,605 + 59 + 2,107 um2   5,615 + 59 + 2,107 um2
utilization                         52.9%                    54.04%
=================================== ======================== ========================

The ECO's report::

    before, on 5_2_route.odb:
      slow: setup wns 17.0 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 20.8 ps, ...
      fast: setup wns 153.6 ps, ...; hold wns 6.1 ps, tns 0.0 ps, 12 endpoints under 10 ps
    after, on 5_3_eco.odb:
      slow: setup wns 17.0 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 26.3 ps, ...
      fast: setup wns 153.5 ps, ...; hold wns 11.6 ps, tns 0.0 ps, 0 endpoints under 10 ps
    cells added 36 (2.62 um2), of them 0 delay cells on endpoints that hold repair left; removed 0; legalized 36
    nets rerouted 72, of them 0 at the input's markers
    detailed route: 0 violations, 0 antenna violations

The denser core routed as cleanly as the wider one but took eight router
iterations, and it ended with 10 um2 more of cells: 54.04% of the core,
over the 54% that the project's utilization check holds. The outline goal
and the utilization target then conflict by about 6 um2 of cells with the
floorplan's margins of 20 sites.

Second sizing (commit 957a545)
------------------------------

The die stays 87.750 x 170.370 um, and its east and west margins shrink
from 20 to 18 sites, so the core is four sites wider (85.806 um). The
floorplan now takes 12.4% of growth, which with those margins fills the
outline; the measured growth was 12.2% (5,674 um2 of cells and taps). The pins stay on the die's
east edge, and the die, its pins and the top's floorplan are unchanged.

The second sizing was built by make in the working build (``make
final-station``, 96 minutes) and signed off there, with its figures
recorded (``signoff run --record``):

=================================== ======================== ========================
Figure                              first sizing (dfaf7e5)   second sizing (957a545)
=================================== ======================== ========================
core                                85.590 x 168.210 um      85.806 x 168.210 um
router iterations                   8                        11 (28,102 to 0)
extracted setup SS / hold FF        +17.0 / +6.1 ps          +13.4 / +4.1 ps
ECO                                 36 buffers, 72 nets      29 buffers, 58 nets
final setup SS / hold FF            +17.1 / +11.6 ps         +11.9 / +9.4 ps
cells                               5,615 um2                5,597 um2
utilization                         54.04%                   53.79%
IR drop                             0.39%                    0.39%
power at TT                         26.97 mW                 26.93 mW
sign-off                            SIGNOFF PASS, 29 passed  SIGNOFF PASS, 28 passed,
                                                             figures recorded
=================================== ======================== ========================

The ECO of the second sizing left one endpoint at +9.4 ps of hold at FF,
0.6 ps short of the 10 ps that the partition keeps for flat timing; its
report says so (``the ECO left hold 9.4 ps at the fast corner``). The top
has not been built on this partition yet.

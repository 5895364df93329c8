Integration notes
=================

``tse`` is one wheel's subsystem. The trigger processor carries five, one per
wheel, joined in a line by their exchange ports. The block is a hard macro
of 190.134 by 345.666 um in release 1.2 (215.500 by 345.666 um in 1.0 and
1.1) with its pins on the south and north edges only,
clocked by ``clk`` at 891 ps and configured over APB at 100 MHz. The
specification gives the floorplan, the clock tree and the power grid with
their derivations. This page gives what the chip needs to place, feed, time
and test the block.

Each measured figure names the run record in runs/ that holds it, by title,
and the commit of the files that made the run. The top does not sign off
yet, so its figures come from the latest run and will change with the final
one.

Placement and pins
------------------

The block routes its signals on M2 to M7 and carries its power mesh on M8
and M9 over the whole die. No pin lies on the west or east edge. The south
edge carries the segment inputs, APB, the resets, the test ports and both
clocks, and the north edge the tracks and the exchange. In release 1.2 the
pins stand on M5 and M7 within the 36.450 um spine, which runs from x =
76.842 to 113.292 um; the specification (Spine and top) gives the sections
and their layers. Releases 1.0 and 1.1 had every pin on M5 in a 40 um spine
from x = 87.750 to 127.750 um.

.. list-table::
   :header-rows: 1
   :widths: 8 20 62 10

   * - Edge
     - Section (x, um), 1.2
     - Ports
     - Pins
   * - south
     - 77.342 to 94.552
     - ``seg_mb1_0``, ``seg_mb1_1``, ``seg_mb3_0``, ``seg_mb3_1``, then the
       APB inputs
     - 186
   * - south
     - 95.052
     - ``clk``
     - 1
   * - south
     - 95.552 to 112.792
     - APB outputs, ``pclk``, ``presetn``, ``rst_n``, ``seg_frame``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, then
       ``seg_mb4_0``, ``seg_mb4_1``, ``seg_mb2_0``, ``seg_mb2_1``
     - 188
   * - north
     - 77.342 to 89.799
     - ``xch_w_in``, ``xch_w_out``
     - 128
   * - north
     - 90.299 to 99.836
     - ``trk_valid``, ``trk_data0``, ``trk_data1``
     - 98
   * - north
     - 100.336 to 112.792
     - ``xch_e_out``, ``xch_e_in``
     - 128

Both levels carry spare cells for metal-only changes: clusters of
inverters, NAND2, NOR2, AOI, AO22 as a 2:1 mux, a buffer and a scan flop on
an ungated leaf of ``clk``, with their inputs tied low and their outputs
open (specification, Spare cells). The hand-off lists every spare cell with
its master and location.


Power
-----

The block is fed from a flip-chip bump array on M9. Each rail's bumps stand
on a 40 um square grid, the other rail's grid shifted by 20 um in both
directions, with 16 um pads. The array is centred on the die and every pad
lies inside it. ``make bump-sources`` writes the feed points of every bump
into ``signoff/tse.bumps.toml`` from the top's power grid, and
``make check-bump-sources`` stops ``make signoff`` when the committed file
differs. For the 190.134 x 345.666 um die of release 1.2 it holds 45 VDD
and 32 VSS bumps (90 and 64 feed points); the 215.500 um die of 1.0 and 1.1
held 45 and 40.

The static drop bound of 3% per rail is shared out as 1.0% inside each
partition and 2.0% at the top. Sign-off takes each bump site as an ideal
source, so the drop in the bumps, the package and the board comes on top of
these shares.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Figure
     - Value
     - Run record, commit
   * - static drop, partition over its M6 pins
     - 0.39%
     - *Closing make signoff*, f2b6319
   * - static drop, top from the bump sites
     - 0.72%
     - *Closing make signoff*, f2b6319
   * - power at TT, workload activity
     - 119.8 mW
     - *Closing make signoff*, f2b6319
   * - power of one partition at TT, SRAMs 13.52 mW of it
     - 26.93 mW
     - *Closing make signoff*, f2b6319

The partition as a hard macro
-----------------------------

``tse_station`` is hardened once and placed four times, MB1 and MB3 at R0
and MB2 and MB4 at MY. ``make final-station`` writes its views from the
signed-off layout into ``build/tse_station/``.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - View
     - File
     - Note
   * - layout
     - ``6_final.gds``
     - the fakeram macros as empty cells
   * - netlist
     - ``6_final.v``
     - without filler and taps
   * - parasitics
     - ``6_final.spef``
     - extracted in a session of its own
   * - abstract
     - ``abstract/tse_station.lef``
     - closes M1 to M6, with the M6 straps as supply pins
   * - timing, SS, TT and FF
     - ``abstract/tse_station_SS.lib`` and the like
     - one corner per session, constraints without ``set_driving_cell``

The partition's port budgets are 560 ps of input and output delay in the
functional mode and 4.5 ns in shift, with a minimum of 0, counted from the
mean clock arrival at its registers. The specification (Port budgets of the
partition) derives them. Every input is registered at the edge and every
output comes from a register.

The timing views give the partition's clock pin an insertion of 222.7 ps at
SS and 131.8 ps at FF, read as the midpoint of the pin's earliest and latest
clock tree path (*Top clock tree, routing and final layout*, d0e79de, views
of the routed partition before its ECO). The partition's registers average
246.6 ps after its clock pin at SS (*Partition ECO and first passing
sign-off*, cfe8500). The top's tree reaches the partition clock pins earlier
than its own registers by the views' insertion.

The partition keeps 10 ps of hold margin inside, since flat timing reads its
hold 4 to 6 ps worse than its views do. At its outline the partition's
sign-off run gave +11.6 ps of hold at FF and +17.1 ps of setup at SS at the
first sizing (dfaf7e5), and +9.4 ps and +11.9 ps at the second (957a545)
in a working build, 0.6 ps short of that margin (*Partition at its 14,950
um2 outline*). The closing ``make signoff`` built the second sizing again
and gave +10.6 ps of hold at FF and +14.1 ps of setup at SS (*Closing make
signoff*, f2b6319). Flat hold at FF over both levels was +9.0 ps on the closure
rehearsal and +9.7 ps in the closing run. Hold on paths between the spine and a partition is
repaired at the top, and flat timing over both levels checks what the views
cannot show.

Partition budgets
~~~~~~~~~~~~~~~~~

``make partition-budgets`` writes this table into
``build/checks/partition_budgets.csv`` from flat timing over both levels at
SS, and ``make handoff`` copies it. For each placement and port group it
takes the worst setup path through the group's ports and splits it into the
share inside the source partition, the top's share and the share inside the
destination partition, each against its budget: 560 ps outside a partition
and 304 ps inside it, or 304 + 256 + 304 ps between two partitions. The
figures are from the closing run (*Closing make signoff*, f2b6319), where
every row passes.

.. list-table::
   :header-rows: 1
   :widths: 12 28 36 12 12

   * - Placement
     - Port group
     - Source + top + destination (ps)
     - Available (ps)
     - Slack (ps)
   * - ``u_mb1``
     - inputs from the spine
     - 333.4 + 184.0
     - 806.9
     - 289.8
   * - ``u_mb1``
     - outputs to the spine
     - 133.6 + 272.8
     - 748.6
     - 341.9
   * - ``u_mb1``
     - from the inner neighbour
     - tied low at the top, no path
     - --
     - --
   * - ``u_mb1``
     - from the outer neighbour
     - 231.2 + 10.2 + 198.6
     - 842.5
     - 402.7
   * - ``u_mb2``
     - inputs from the spine
     - 334.0 + 184.1
     - 806.9
     - 288.8
   * - ``u_mb2``
     - outputs to the spine
     - 130.9 + 317.7
     - 748.9
     - 300.1
   * - ``u_mb2``
     - from the inner neighbour
     - 217.4 + 5.3 + 165.2
     - 825.6
     - 438.0
   * - ``u_mb2``
     - from the outer neighbour
     - 263.3 + 211.1 + 232.7
     - 799.1
     - 92.8
   * - ``u_mb3``
     - inputs from the spine
     - 261.3 + 226.8
     - 838.1
     - 349.9
   * - ``u_mb3``
     - outputs to the spine
     - 143.4 + 333.7
     - 731.5
     - 254.4
   * - ``u_mb3``
     - from the inner neighbour
     - 241.0 + 178.9 + 244.0
     - 840.9
     - 177.1
   * - ``u_mb3``
     - from the outer neighbour
     - 245.1 + 9.4 + 176.7
     - 832.2
     - 400.6
   * - ``u_mb4``
     - inputs from the spine
     - 276.0 + 230.5
     - 835.8
     - 329.1
   * - ``u_mb4``
     - outputs to the spine
     - 156.0 + 263.2
     - 731.4
     - 312.2
   * - ``u_mb4``
     - from the inner neighbour
     - 223.9 + 7.8 + 170.8
     - 826.4
     - 423.6
   * - ``u_mb4``
     - from the outer neighbour
     - tied low at the top, no path
     - --
     - --

The tightest link is MB3 to MB2 between the rows (92.8 ps of slack), whose
top share is one long wire across the channel. The test ports are left
out, since they carry data only in shift.

Timing at the top's ports
-------------------------

Delays are counted from the mean clock arrival at the top's registers, and
the registers on port paths sit within 35 ps of that mean (sign-off allows
44.6 ps). The time left inside is the period less the setup uncertainty and
the outside delay.

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 14 26

   * - Ports
     - Clock
     - Outside delay, max
     - Left inside
     - Register
   * - ``seg_mb*``, ``seg_frame``
     - clk
     - 356 ps
     - 508 ps
     - spine input register, edge 0
   * - ``trk_valid``, ``trk_data0``, ``trk_data1``
     - clk
     - 445 ps
     - 419 ps
     - track output register, edge 23
   * - ``xch_w_in``, ``xch_e_in``
     - clk
     - 580 ps
     - 284 ps
     - exchange input register, edge 21
   * - ``xch_w_out``, ``xch_e_out``
     - clk
     - 580 ps
     - 284 ps
     - exchange output register, edge 20, one bank per side
   * - ``apb_*``
     - pclk
     - 4.5 ns
     - 5,473 ps
     - APB slave
   * - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``, ``test_mode``
     - clk
     - 100 ps
     - nominal
     - first or last flop of a chain
   * - ``scan_in[9]``, ``scan_out[9]``
     - pclk
     - 100 ps
     - nominal
     - first or last flop of chain 9

Every minimum delay is 0. In shift every port has 4.5 ns each way, the APB
ports, ``presetn`` and chain 9 against ``pclk`` and the rest against
``clk``. The scan ports carry no data in the functional mode, so there they
keep a nominal 100 ps. ``rst_n`` and ``presetn`` are held to one core period
to their synchronizers and have no hold check.

Each exchange output group is driven by its own register bank beside its
pins, and both carry the same word. The outside delay is 580 ps because the
neighbour wheel's processor sits across the die, which leaves 284 ps for
clock to output and the wire to the pin. Each wheel's ``xch_e_out`` goes to the eastern neighbour's
``xch_w_in`` and its ``xch_w_out`` to the western neighbour's ``xch_e_in``.
An end wheel's open exchange input is tied low, so it carries no valid
candidate. The mask fields of the inputs (bits [3:0] and [35:32]) are not
read. All wheels must receive ``seg_frame`` in the same core cycle, since
cancellation compares candidates of the same cycle.

Resets
------

Both clocks must run while either reset is asserted. The resets may be
asserted asynchronously and in either order, and each is released through a
synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Action
     - Length or timing
   * - 1
     - start ``clk`` (891 ps) and ``pclk`` (10 ns)
     - before the resets are asserted
   * - 2
     - assert ``rst_n`` and ``presetn``
     - each at least 4 ``pclk`` periods and 4 ``clk`` periods (40 ns)
   * - 3
     - release ``rst_n``
     - the first segment accepted is the one sampled at the fifth ``clk``
       edge after the rise
   * - 4
     - release ``presetn``, at the same time or later
     - the first APB transfer accepted starts at the fifth ``pclk`` edge
       after the rise
   * - 5
     - load both tables of every station and the thresholds over APB
     - 768 transfers a station
   * - 6
     - send ``seg_frame`` rising in frame cycle 0 of each 28-cycle frame
     - the same cycle in every wheel

The ``rst_n`` length lets the APB side see the core reset and drop a pending
request before the core side leaves reset. That takes up to 4 ``pclk``
edges, and the core side needs 3 ``clk`` edges to see the request low. The
core side leaves reset first, because the APB side reads the core as out of
reset for two ``pclk`` cycles after its own reset ends (Interface, Reset
lengths). From
the third ``clk`` edge after ``rst_n`` falls the segment inputs are ignored,
and ``trk_valid`` and the exchange valid bits are low. While ``rst_n`` is
low a core-domain APB access completes in its first access cycle with
``apb_pslverr``.
Tables are not reset, so software loads them after every power-up.
Thresholds return to their reset values with every ``rst_n``.

Configuration
-------------

Software writes the alignment and extrapolation tables and the thresholds
over APB (Interface, APB register map). An extrapolation word is written low
half first. A table write waits for a frame cycle without segments, at most
28 core cycles, and writes both copies of the table at once. A full load of
one station (256 alignment words and 256 extrapolation words) takes
768 transfers.

Scan and test
-------------

``test_mode`` bypasses the stages of both reset synchronizers, so the
tester's reset reaches every register directly, and ``scan_en`` opens every
clock gate and selects the scan path. Both are held low in the functional
mode. The synchronizer stages are the only registers outside the chains.
ASAP7's scan flop has only an inverted output, so a chain of odd length
inverts its data end to end.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 16 40

   * - Chain
     - Level
     - Clock
     - Flops
     - Run record, commit
   * - 0 to 7
     - ``u_mb1`` to ``u_mb4``, two each (``scan_in[2s]`` and
       ``scan_in[2s+1]`` for ``u_mb(s+1)``)
     - clk
     - 3,151 each, inverting
     - *Scan insertion in the partition*, 6282497
   * - 8
     - spine
     - clk
     - 4,922
     - *Top-level placement*, 6e85850
   * - 9
     - spine
     - pclk
     - 155, inverting
     - *Top-level placement*, 6e85850

The chains are stitched by placement, in serpentine order within one clock
domain. Chain 8 gains 64 flops over the count above, the copies that
synthesis now keeps for the west exchange group.
``make scan-shift-final`` shifts a stream of its own through each chain of
the routed top in Verilator, with the partition's netlist in each instance,
and reads every flop of the chain report in each cycle once the chain is
full, so a chain fed from another chain's input, swapped at both ends or
out of its listed order fails. ``make scan-shift-probe`` runs both kinds of
bad input on the placed partition and must see both fail. All ten chains
passed with no wrong bit and no wrong flop in the closing run
(*Closing make signoff*, f2b6319).

Hand-off views
--------------

``make handoff-top`` writes the top's LEF and one Liberty model for each
corner (SS, TT and FF, each in a session of its own without
``set_driving_cell``) into ``build/tse/handoff/``, beside copies of its GDS,
netlist, SPEF and constraints. ``make handoff`` then
gathers both levels' views into ``build/handoff/``, with a manifest of the
commit and of each file's size and checksum.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Content
   * - ``partition/``
     - ``tse_station`` LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF,
       its constraints of both modes as the port budgets, and
       ``spare_cells.csv``
   * - ``top/``
     - ``tse`` LEF, Liberty for SS, TT and FF, GDS with the partitions'
       layout, netlist, SPEF, constraints of both modes, and
       ``spare_cells.csv``
   * - top level of the folder
     - the insertion-delay table and the partition budget table, each with
       its check's summary

The kit has one set of extraction rules, so each SPEF serves every corner.
The views of releases 1.0 and 1.1 came from their signed-off layouts
(*Closing make signoff*, f2b6319, and the fourth 1.1 release run,
a5cc0e1). No hand-off of release 1.2 has been written yet.

Not checked
-----------

* The closing ``make signoff`` (*Closing make signoff*, f2b6319) kept the
  partition's synthesis, placement, clock tree and routing from the same
  clone's first run of 12eb295, whose scripts are unchanged; everything
  after them ran in it. The same partition scripts gave a different
  routing on another machine, so a rebuild elsewhere need not repeat its
  figures to the picosecond.
* ``make scan-shift-probe`` runs on the placed partition, not on the
  routed one; in the closing run both bad inputs failed on both chains.
* DRC ran on a sample of windows, 36 of 162 in the partition and 154 of
  770 at the top (*Closing make signoff*, f2b6319).
* The fakeram macros have no layout, so DRC and LVS took them as their LEF
  pins. Their timing rests on a typical-only view with twice the derate, so
  every SRAM timing figure is an estimate.
* No SDC sets a clock-path slew limit, so clock-pin slew is measured and
  reported only.
* Power and IR drop were computed at TT only, and the drop is static.
* Only scan shift was simulated. No capture or test patterns were generated.
* The neighbour wheels are a model in the testbench. The wheel-to-wheel
  link is timed only through the 580 ps budgets.
* A taller track-builder region was routed and extracted but had no ECO,
  final stage or sign-off run (*Top: taller track-builder region, routed*).
* The kit's technology LEF has no antenna rules, so the antenna check finds
  nothing by construction.

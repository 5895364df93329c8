Integration notes
=================

``tse`` is one wheel's subsystem. The trigger processor carries five, one per
wheel, joined in a line by their exchange ports. The block is a hard macro
of 215.500 by 345.666 um with its pins on the south and north edges only,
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
clocks, and the north edge the tracks and the exchange.

.. list-table::
   :header-rows: 1
   :widths: 8 20 62 10

   * - Edge
     - Section (x, um)
     - Ports
     - Pins
   * - south
     - 88.250 to 107.250
     - ``seg_mb1_0``, ``seg_mb1_1``, ``seg_mb3_0``, ``seg_mb3_1``, then the
       APB inputs
     - 186
   * - south
     - 107.750
     - ``clk``
     - 1
   * - south
     - 108.250 to 127.250
     - APB outputs, ``pclk``, ``presetn``, ``rst_n``, ``seg_frame``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, then
       ``seg_mb4_0``, ``seg_mb4_1``, ``seg_mb2_0``, ``seg_mb2_1``
     - 188
   * - north
     - 88.250 to 102.546
     - ``xch_w_in``, ``xch_w_out``
     - 128
   * - north
     - 102.546 to 112.954
     - ``trk_valid``, ``trk_data0``, ``trk_data1``
     - 98
   * - north
     - 112.954 to 127.250
     - ``xch_e_out``, ``xch_e_in``
     - 128

The pins are M5 shapes at least 0.096 um apart, each bus in bit order. The
specification (Floorplan, Spine and top) gives the full order.

Clocks
------

``clk`` enters on M5 at the centre of the south edge (x = 107.750 um). The
constraints take every input, ``clk`` included, as driven by a
BUFx4_ASAP7_75t_R and every output as loading 5 fF. Both clocks carry 27 ps
of setup and 8 ps of hold uncertainty. ``pclk`` (10 ns) enters in the east
half of the south edge and is asynchronous to ``clk``. In scan shift the
tester drives both at 10 ns in phase.

The port budgets are counted from the mean clock arrival at the block's own
registers, not from the ``clk`` pin. The chip's clock tree must therefore
reach the neighbouring logic (link receivers, sorter and neighbour wheels)
at that mean arrival, which the block's Liberty views give as the insertion
of ``clk``. The spine's registers averaged 434.7 ps at SS on the first routed
top (*Top clock tree, routing and final layout*, d0e79de).

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Figure, slow corner (SS)
     - Value
     - Run record, commit
   * - largest insertion, pin to any flop or SRAM (30,148 sinks)
     - 471.4 ps
     - *Both levels from a clean checkout: make signoff*, 12e061f
   * - skew over every flop and SRAM clock pin
     - 71.4 ps
     - *Both levels from a clean checkout: make signoff*, 12e061f
   * - port registers from the top's mean
     - 17.0 ps
     - *Top ECO on the extracted routed top*, 3fc67a6
   * - largest clock-pin slew at the top, functional mode
     - 112.3 ps
     - *Both levels from a clean checkout: make signoff*, 12e061f

Insertion delay at the hand-off points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` writes the flat table of insertion delay at every partition
clock pin, SRAM clock pin and port register, at SS and FF, into
``build/checks/insertion_delay.csv`` (columns group, pin, clock, corner and
insertion in ps). The figures below summarize the latest table.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Group
     - Pins
     - SS min, mean, max (ps)
     - Run record, commit
   * - partition clock pins
     - 4
     - 199.1, 203.8, 208.9
     - *Both levels from a clean checkout: make signoff*, 12e061f
   * - SRAM clock pins
     - 16
     - 410.3, 420.6, 430.8
     - *Both levels from a clean checkout: make signoff*, 12e061f

Power
-----

The block is fed from a flip-chip bump array on M9. Each rail's bumps stand
on a 40 um square grid, the other rail's grid shifted by 20 um in both
directions, with 16 um pads. The array is centred on the die and every pad
lies inside it. ``make bump-sources`` writes the feed points of every bump
into ``signoff/tse.bumps.toml`` from the top's power grid, and
``make check-bump-sources`` stops ``make signoff`` when the committed file
differs. For the 215.500 x 345.666 um die it holds 45 VDD and 40 VSS bumps
(90 and 80 feed points).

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
   * - static drop, partition over its M6 pins (VSS)
     - 0.68%
     - *Partition ECO and first passing sign-off*, cfe8500
   * - static drop, top from the bump sites
     - 0.79%
     - *Top ECO on the extracted routed top*, 3fc67a6
   * - power at TT, workload activity
     - 119.7 mW
     - *Top ECO on the extracted routed top*, 3fc67a6
   * - power of one partition at TT, SRAMs 13.52 mW of it
     - 26.97 mW
     - *Partition ECO and first passing sign-off*, cfe8500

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
hold 4 to 6 ps worse than its views do. Its sign-off run gave +11.2 ps of
hold at FF and +11.4 ps of setup at SS (*Both levels from a clean checkout:
make signoff*, 12e061f). Hold on paths between the spine and a partition is
repaired at the top, and flat timing over both levels checks what the views
cannot show.

Partition budgets
~~~~~~~~~~~~~~~~~

``make partition-budgets`` writes this table into
``build/checks/partition_budgets.csv`` from flat timing over both levels at
SS. For each placement and port group it takes the worst setup path through
the group's ports and splits it into the share inside the source partition,
the top's share and the share inside the destination partition, each against
its budget. The final run's figures complete the table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port group of each placement
     - Budgets, source + top + destination (ps)
   * - inputs from the spine (segments, frame, reset, configuration)
     - 560 + 304
   * - outputs to the spine (records, acknowledge, read data)
     - 304 + 560
   * - extrapolations from the inner neighbour
     - 304 + 256 + 304
   * - extrapolations from the outer neighbour
     - 304 + 256 + 304

MB1's ``ext_from_inner`` and MB4's ``ext_from_outer`` are tied low at the
top and carry no path. The test ports are left out, since they carry data
only in shift.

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
     - each at least 4 ``pclk`` periods (40 ns, 45 ``clk`` cycles)
   * - 3
     - release ``presetn``
     - the first APB transfer accepted starts at the fifth ``pclk`` edge
       after the rise
   * - 4
     - release ``rst_n``
     - the first segment accepted is the one sampled at the fifth ``clk``
       edge after the rise
   * - 5
     - load both tables of every station and the thresholds over APB
     - 768 transfers a station
   * - 6
     - send ``seg_frame`` rising in frame cycle 0 of each 28-cycle frame
     - the same cycle in every wheel

The ``rst_n`` length lets the APB side see the core reset and drop a pending
request before the core side leaves reset. That takes up to 3 ``pclk``
edges, and the core side needs 3 ``clk`` edges to see the request low. From
the third ``clk`` edge after ``rst_n`` falls the segment inputs are ignored,
and ``trk_valid`` and the exchange valid bits are low. While ``rst_n`` is
low a core-domain APB access completes at once with ``apb_pslverr``.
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
the routed top in Verilator, with the partition's netlist in each instance.
Each stream opens with its chain's number, so a chain fed from another
chain's input is seen, and ``make scan-shift-probe`` swaps the inputs of two
chains of the placed partition in the bench and must see both fail. Two
chains of equal length swapped at both their input and their output still
pass, since each port pair then has a chain of the right length. All ten
chains passed with no wrong bit (*Both levels from a clean checkout: make
signoff*, 12e061f), with the earlier shift, whose streams were drawn in turn
from one random generator.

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
       and its constraints of both modes as the port budgets
   * - ``top/``
     - ``tse`` LEF, Liberty for SS, TT and FF, GDS with the partitions'
       layout, netlist, SPEF and constraints of both modes
   * - top level of the folder
     - the insertion-delay table and the partition budget table, each with
       its check's summary

The kit has one set of extraction rules, so each SPEF serves every corner.
The top's layout does not sign off yet, so its views are preliminary.

Not checked
-----------

* ``make signoff`` has not run since commit 12e061f. The scaled wire
  estimates, the top's ECO stage, the partition outline sized from the
  measured growth, the ECO's rerouting of changed nets only, the separate
  exchange registers, the slew margins of repair and the stream of each
  chain in scan shift have not been built from a clean checkout.
* ``make partition-budgets``, ``make scan-shift-probe`` and ``make handoff``
  have not run on a final layout.
* The top's figures after 12e061f come from working builds run by hand
  (*Top: wire estimates against extraction*, 857ddc5, and *Top ECO on the
  extracted routed top*, 3fc67a6). In the latter 32 pins of the input bank
  stayed over the 320 ps slew limit, worst 420 ps at SS, and the top's
  figures are not recorded.
* The partition figures on this page come from the 89.424 um wide outline
  (52.9% utilization). The 87.750 um outline has not been built.
* DRC ran on a sample of windows, 36 of 162 in the partition
  (*Partition ECO and first passing sign-off*, cfe8500) and 154 of 770 at
  the top (*Both levels from a clean checkout: make signoff*, 12e061f).
* The fakeram macros have no layout, so DRC and LVS took them as their LEF
  pins. Their timing rests on a typical-only view with twice the derate, so
  every SRAM timing figure is an estimate.
* No SDC sets a clock-path slew limit, so clock-pin slew is measured and
  reported only.
* Power and IR drop were computed at TT only, and the drop is static.
* Only scan shift was simulated. No capture or test patterns were generated.
* The neighbour wheels are a model in the testbench. The wheel-to-wheel
  link is timed only through the 580 ps budgets.
* A taller track-builder region was compared only at global route, on
  estimates without coupling (*Top: wire estimates against extraction*,
  12e061f).
* The kit's technology LEF has no antenna rules, so the antenna check finds
  nothing by construction.

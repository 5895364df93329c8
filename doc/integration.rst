Integration notes
=================

``tse`` is one wheel's subsystem. The trigger processor carries five, one per
wheel, joined in a line by their exchange ports.

Connections
-----------

Each wheel's ``xch_e_out`` goes to the eastern neighbour's ``xch_w_in`` and
its ``xch_w_out`` to the western neighbour's ``xch_e_in``. An end wheel's open
exchange input is tied low, so it carries no valid candidate. All wheels
must receive ``seg_frame`` in the same core cycle, since cancellation
compares candidates of the same cycle.

The segment inputs come from the adjacent link receivers with 356 ps of
input delay, the tracks leave with 445 ps of output delay to the sorter beyond
the north edge, and the exchange ports have 580 ps each way. APB inputs and
outputs have 4.5 ns at 100 MHz.

Clocks and resets
-----------------

``clk`` (891 ps) enters at the centre of the south edge and ``pclk`` (10 ns)
is asynchronous to it. Both clocks must run while either reset is asserted.
``rst_n`` and ``presetn`` may be asserted asynchronously and must each stay
low for at least 4 ``pclk`` periods. The first segment accepted after
``rst_n`` rises is the one sampled at the fifth ``clk`` edge after the rise.
Tables are not reset, so software loads both tables of every station after
power-up; thresholds return to their reset values with every ``rst_n``.

Configuration
-------------

Software writes the alignment and extrapolation tables and the thresholds
over APB (doc/interface.rst gives the map). An extrapolation word is written
low half first. A write to a table waits for a frame cycle without segments,
at most 28 core cycles, so a full load of one station (256 alignment words
and 256 extrapolation words) takes about 768 transfers.

Test
----

``test_mode`` bypasses the two reset synchronizers, and ``scan_en`` opens
every clock gate and selects the scan path. There are ten chains: two in
each partition (``scan_in[2s]`` and ``scan_in[2s+1]`` for ``u_mb(s+1)``), chain
8 on ``clk`` and chain 9 on ``pclk`` in the spine. ASAP7's scan flop has only
an inverted output, so a chain of odd length inverts its data. The top's
constraints time ``scan_in[9]`` and ``scan_out[9]`` against ``pclk`` in both
modes, and every other scan port against ``clk``; the tester drives both
clocks in phase in shift.

Hand-off views
--------------

``make final-station`` writes the partition's views from its signed-off
layout into ``build/tse_station/``: the GDS, the netlist without filler and
taps, the SPEF, and in ``abstract/`` the LEF and one Liberty model for each
corner (SS, TT and FF), each written in a session with that corner alone and
from constraints without ``set_driving_cell``. The partition's port budgets
are those of its sign-off configuration (560 ps in and out of the 891 ps
period). ``make handoff-top`` writes the top's GDS, LEF, Liberty, netlist,
SPEF and SDC once the top is routed, and ``make checks`` writes the flat
table of insertion delay at every partition clock pin, SRAM clock pin and
port register (``build/checks/insertion_delay.csv``). The top's layout
does not sign off yet (the README lists its misses), so its views are
preliminary.

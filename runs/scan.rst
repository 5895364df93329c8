Scan insertion in the partition
===============================

The floorplan stage now swaps every DFFHQNx* flop for the SDFHx* scan flop of
the same drive and flavour, with SE on ``scan_en``, and the placement stage
stitches two chains by location right after global placement, serpentine
order within one clock domain, first SI on ``scan_in[i]`` and the last QN on
``scan_out[i]`` in place of the RTL's tie.

Result (``make place-station``, slow corner, ideal clock)
---------------------------------------------------------

================ ======================= ========================
Figure           before scan             with scan
================ ======================= ========================
setup WNS / TNS  +33.7 ps / 0            +34.8 ps / 0
hold WNS         +5.8 ps                 +11.8 ps
cells, area      33,112, 4,654.7 um2     33,270, 5,166.6 um2
utilization      46.5%                   50.0%
================ ======================= ========================

Chains: ``scan_in[0]`` to ``scan_out[0]`` 3151 flops (5.27 mm of wire),
``scan_in[1]`` to ``scan_out[1]`` 3151 flops (4.32 mm). Both lengths are odd,
and SDFH has only QN, so each chain inverts end to end.

Checks
------

``make check-floorplan`` traces each chain from port to port through SI and
QN and passes. On a copy of the database with one SI moved onto another
flop's QN it failed with four items (a dead end after 2943 flops, a fork after
487, 3430 of 6302 flops on a chain, unbalanced lengths). ``make scan-shift``
shifts a random pattern twice the chain length through both chains of the
placed netlist in Verilator and passes 2 of 2; on the broken copy chain 0 had
1537 of 3151 bits wrong.

Open: OpenSTA reports 1092 unconstrained endpoints in shift mode, behind
clock gates whose SE is held at 1 (a known limitation of the timer; sign-off
times them). Repair left a serial buffer string on ``scan_en`` of about
1.1 ns, harmless at the 10 ns shift clock. The top's spine chains are not yet
stitched in the committed flow.

Scan shift: chain membership and the probe
==========================================

The scan shift simulation drove each chain's ``scan_in`` and compared its
``scan_out`` a chain length later. Two chains of equal length swapped at
both ends, so that ``scan_in[0]`` reaches the flops that the chain report
gives to chain 1 and those flops end at ``scan_out[0]``, pass such a test,
since every port pair still sees a chain of the right length. So does a
chain whose flops stand in another order than the report says. A tester's
patterns rely on that report, so the check must hold the netlist to it.

Changes (commit 5697d4b):

- The stitch's chain report lists each chain's flops from ``scan_in`` to
  ``scan_out`` under the chain's row.
- Each chain shifts a pattern of its own. It opens with the chain's port
  number, each bit followed by its complement, and goes on from a seed of
  its own, so two chains never carry the same stream.
- Once a chain is full, and in every cycle of the shift-out, the bench reads
  every listed flop by hierarchical reference and compares it with the bit
  expected at its place. The flop at place k (0 next to ``scan_in``) holds
  the bit shifted in k + 1 edges earlier, inverted k times, since ASAP7's
  SDFH has only QN. A single reading would miss two swapped neighbours whose
  bits agree, about half the time.
- ``make scan-shift-probe`` runs two bad inputs on the placed partition: the
  two chains' inputs swapped in the bench, and the two chains' flop lists
  swapped in the report with the ports kept. It passes only when each run
  ends ``0 passed, 2 failed``; a run that stops without its summary line
  fails the target.

Runs on copies of the layouts of commit 12e061f (the chain reports there
carry no flop lists, so these runs used lists traced from the same
databases; they show that the bench works, not yet that the flow's own
report agrees with its netlist, which ``make signoff`` shows):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - partition, 2 chains of 3,151 flops
     - 2 passed, 0 failed; 0 bits and 0 flops wrong
     - 184 s
   * - top, 10 chains (8: 4,922 flops on clk, 9: 155 on pclk, 0 to 7: 3,151 each)
     - 10 passed, 0 failed
     - 632 s
   * - probe, inputs swapped
     - 0 passed, 2 failed: 1,608 of 3,151 bits and 3,151 of 3,151 flops wrong on each chain
     - 355 s for both probe runs
   * - probe, flop lists swapped
     - 0 passed, 2 failed: 0 of 3,151 bits and 3,151 of 3,151 flops wrong on each chain
     - 
   * - flops 1000 and 1001 of chain 0 swapped in the list
     - 1 passed, 1 failed: 2 of 3,151 flops wrong
     - 178 s
   * - report without flop lists
     - stops at once: "names no flops of scan_in[0], so their order cannot be checked"
     - --

The list swap is the case the old check could not see: no ``scan_out`` bit
differs, and every flop of both chains is read wrong. The bench builds in
Verilator in about 3 minutes for the partition and 10 for the top, 30 to 40 s
more than without the flop reads. Verilator runs two-state, so an unknown
value in a chain is not seen.

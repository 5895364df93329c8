Read cut by a core reset
========================

A read whose acknowledge had reached ``pclk`` when ``rst_n`` fell completed
without ``apb_pslverr`` and returned 0 (design review, C14). The sequencer
loads ``core_read_data`` and raises ``core_ack`` at the same ``clk`` edge.
If ``rst_n`` falls after the first ``pclk`` stage of the acknowledge has
sampled it, the core reset cleared ``core_read_data`` at the third ``clk``
edge after the fall, while the ``pclk`` copy of the core reset state still
read 0 for two more ``pclk`` edges. ``apb_slave`` then took the cleared word
with ``op_done``. Register, alignment-table and extrapolation-table reads
all return through this register.

The register now has no reset, and its clock gate opens only when an
access finishes. No reset term is needed there, since ``apb_prdata`` takes
the register only after a finished read has loaded it.

The bench ``tse_read_cut_tb`` (``make read-cut``, and an extra bench of
sign-off) cuts six kinds of read with ``rst_n`` falling 0 to 97.5 ns after
the setup edge in 2.5 ns steps, at three phases of ``clk``, and checks the
data of every read that completes without ``apb_pslverr``. It fails unless
each kind shows reads completed with ``apb_pslverr``, reads cut after their
acknowledge and reads done before the cut.

Before the mend (``cfg_sequencer.sv`` of 59516a0, Verilator, seed 1)::

    read of 0114 cut by rst_n 20.516 ns after setup: no pslverr, prdata 00000000, expected 00000246
    ANGLE_THRESHOLD: 120 reads, 24 with pslverr, 24 cut without pslverr, 72 done before the cut, 22 wrong
    alignment entry: 120 reads, 39 with pslverr, 24 cut without pslverr, 57 done before the cut, 22 wrong
    extrapolation high half: 120 reads, 36 with pslverr, 24 cut without pslverr, 60 done before the cut, 21 wrong
    BENCH FAIL 130 reads completed without pslverr and with data other than written

After it, ``make read-cut``::

    ANGLE_THRESHOLD: 120 reads, 24 with pslverr, 24 cut without pslverr, 72 done before the cut, 0 wrong
    alignment entry: 120 reads, 39 with pslverr, 24 cut without pslverr, 57 done before the cut, 0 wrong
    extrapolation high half: 120 reads, 36 with pslverr, 24 cut without pslverr, 60 done before the cut, 0 wrong
    BENCH PASS

Register reads failed with the fall 20 to 25 ns after the setup edge, table
reads 30 to 33 ns after it. The same bench in Icarus gave the same counts,
and the locked bench's twelve runs pass on the mended RTL
(``signoff run --only lock,design,bench``).

Not covered: the bench runs from seed 1 only. From some random start states
(seeds 2, 26 and 30 of ``+verilator+rand+reset``) the matchers' window-key
assertion fires before the first reset, in this bench and in the locked
bench's ``registers`` run alike, because the unreset synchronizer stages can
give the partition a low pulse of one edge before the real reset. The
assertion is to wait for a reset of the specified length. Cut writes were
tried only in a probe that the repository does not keep: every cut write
that completed without ``apb_pslverr`` had been done in both copies, and
some that completed with it had been done too, as the interface allows.

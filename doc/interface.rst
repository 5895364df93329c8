Interface
=========

This page gives what is seen at the ports and registers of ``tse`` and of
its partition ``tse_station``. Field layouts of segments, tracks and
exchange words are in the specification (Data formats).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, 891 ps
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - 1
     - in
     - APB clock, 10 ns, or any period of at least five ``clk`` periods
       (4.5 ns), asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - APB reset, active low, asynchronous assertion
   * - ``seg_frame``
     - 1
     - in
     - frame strobe, rises in frame cycle 0
   * - ``seg_mbS_L``
     - 32
     - in
     - segment of station S (1 to 4), lane L (0, 1)
   * - ``apb_paddr``
     - 16
     - in
     - APB4 address
   * - ``apb_psel``
     - 1
     - in
     - 
   * - ``apb_penable``
     - 1
     - in
     - 
   * - ``apb_pwrite``
     - 1
     - in
     - 
   * - ``apb_pwdata``
     - 32
     - in
     - 
   * - ``apb_pstrb``
     - 4
     - in
     - a write needs all four strobes
   * - ``apb_pprot``
     - 3
     - in
     - not used
   * - ``apb_prdata``
     - 32
     - out
     - 
   * - ``apb_pready``
     - 1
     - out
     - 
   * - ``apb_pslverr``
     - 1
     - out
     - 
   * - ``trk_valid``
     - 2
     - out
     - bit 0 for ``trk_data0`` (best), bit 1 for ``trk_data1``
   * - ``trk_data0``
     - 48
     - out
     - best track of the cycle
   * - ``trk_data1``
     - 48
     - out
     - second track of the cycle
   * - ``xch_w_in``
     - 64
     - in
     - candidates of the western wheel (the mask fields [3:0] and [35:32]
       are not read)
   * - ``xch_w_out``
     - 64
     - out
     - own candidates to the western wheel, from registers of their own
   * - ``xch_e_in``
     - 64
     - in
     - candidates of the eastern wheel (the mask fields [3:0] and [35:32]
       are not read)
   * - ``xch_e_out``
     - 64
     - out
     - own candidates to the eastern wheel, from registers of their own
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, opens every clock gate
   * - ``test_mode``
     - 1
     - in
     - bypasses the reset synchronizers
   * - ``scan_in``
     - 10
     - in
     - one bit per chain (see Scan chains)
   * - ``scan_out``
     - 10
     - out
     - one bit per chain, as ``scan_in``

Every input is sampled by a register at its first edge and every output is
driven by a register. ``xch_w_out`` and ``xch_e_out`` carry the same word,
each from a register bank of its own beside its pins. Segments are taken
without backpressure, two per station in every segment cycle.

Scan chains
~~~~~~~~~~~

Scan chains are stitched after placement, and in the RTL ``scan_out`` is
driven low. Each chain lies in one clock domain and one level, and its ports
are timed against its own clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock
   * - 0, 1
     - ``u_mb1``
     - ``clk``
   * - 2, 3
     - ``u_mb2``
     - ``clk``
   * - 4, 5
     - ``u_mb3``
     - ``clk``
   * - 6, 7
     - ``u_mb4``
     - ``clk``
   * - 8
     - spine
     - ``clk``
   * - 9
     - spine
     - ``pclk``

The scan flop has only an inverted output, so a chain of odd length
delivers its data inverted at ``scan_out``.

Partition ports (``tse_station``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
   * - ``rst_n``
     - 1
     - in
     - the spine's core reset. The partition registers it once more, so its
       registers are in reset from the second edge that samples it low and
       run from the second edge that samples it high. It must stay low for
       at least four edges.
   * - ``seg_in0``, ``seg_in1``
     - 32
     - in
     - segments, lanes 0 and 1
   * - ``seg_frame``
     - 1
     - in
     - 
   * - ``ext_inner_out0/1``
     - 43
     - out
     - extrapolations to the inner neighbour
   * - ``ext_outer_out0/1``
     - 43
     - out
     - extrapolations to the outer neighbour
   * - ``ext_from_inner0/1``
     - 43
     - in
     - extrapolations of the inner neighbour
   * - ``ext_from_outer0/1``
     - 43
     - in
     - extrapolations of the outer neighbour
   * - ``mat_out0`` to ``mat_out3``
     - 52
     - out
     - match records for ``from_inner0/1``, ``from_outer0/1``
   * - ``seed_out0/1``
     - 50
     - out
     - own corrected segments with the match records
   * - ``cfg_req``
     - 1
     - in
     - one-cycle request strobe
   * - ``cfg_write``
     - 1
     - in
     - 
   * - ``cfg_addr``
     - 11
     - in
     - [10:9] target, [8] copy, [7:0] index
   * - ``cfg_wdata``
     - 64
     - in
     - 
   * - ``cfg_ack``
     - 1
     - out
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - 64
     - out
     - read data, valid with ``cfg_ack``, else zero. It is zero for a
       write. An alignment or register read fills the low bits, and the rest
       are zero.
   * - ``scan_en``
     - 1
     - in
     - 
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - two chains, stitched after placement

``cfg_addr`` targets: 0 alignment table, 1 extrapolation table, 2 and 3 registers.
Register indices are 0 SECTOR_PITCH, 1 ANGLE_THRESHOLD, 2 SEGMENT_ERRORS and
3 FRAME_ERRORS. Other indices read zero and ignore writes. The copy bit
selects which lane's table a read returns. A write always goes to both copies
in the same cycle. The window registers of edge 10 use a new SECTOR_PITCH or
ANGLE_THRESHOLD from the edge after the one that raises ``cfg_ack``. MB1's
``ext_from_inner`` and MB4's ``ext_from_outer`` are tied low at the top, so
they carry no valid extrapolation.

APB register map
----------------

Every address is a byte address of a 32-bit word. An access to any other
address, including one that is not word-aligned, completes in its first
access cycle with ``apb_pslverr`` and read data zero. Bits outside a
register's field read as zero and ignore writes. A write with ``apb_pstrb``
other than ``4'b1111`` completes in its first access cycle with
``apb_pslverr`` and changes nothing. A write to ID or STATUS with all four
strobes completes without ``apb_pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Domain
     - Access
     - Reset
     - Content
   * - ``0x0000`` ID
     - pclk
     - RO
     - 0x54534501
     - identification
   * - ``0x0004`` STATUS
     - pclk
     - RO
     - --
     - [0] core domain in reset, the spine's core reset state (set at the
       second ``clk`` edge after ``rst_n`` falls, cleared at the fourth after
       it rises) through two ``pclk`` stages, as sampled at the setup edge
   * - ``0x0010`` CANCEL_DISTANCE
     - clk
     - RW
     - 64
     - [14:0] cancellation distance on MB2 position
   * - ``0x0100 + 0x10*s`` SECTOR_PITCH
     - clk
     - RW
     - 8000
     - [12:0] sector pitch of station s (0 to 3)
   * - ``0x0104 + 0x10*s`` ANGLE_THRESHOLD
     - clk
     - RW
     - 256
     - [10:0] angle threshold of station s
   * - ``0x0108 + 0x10*s`` SEGMENT_ERRORS
     - clk
     - RO
     - 0
     - [15:0] dropped segments, saturating; a write clears
   * - ``0x010C + 0x10*s`` FRAME_ERRORS
     - clk
     - RO
     - 0
     - [15:0] frame errors, saturating; a write clears
   * - ``0x1000`` to ``0x2FFC``
     - clk
     - RW
     - none
     - alignment tables
   * - ``0x4000`` to ``0x7FFC``
     - clk
     - RW
     - none
     - extrapolation tables

Alignment table word: address ``0x1000 + s*0x800 + c*0x400 + a*4`` for
station ``s``, copy ``c`` and entry ``a`` (0 to 255). A write to either copy's
address writes both copies. A read returns copy ``c``.

Extrapolation table half: address ``0x4000 + s*0x1000 + c*0x800 + a*8 +
h*4``, with ``h`` 0 for bits [31:0] and 1 for bits [63:32]. A write to
``h = 0`` only loads a staging register in the pclk domain and completes at
once. A low-half write completes without ``apb_pslverr``, even while the core
is in reset. A write to ``h = 1`` writes the word ``{pwdata, staging}`` into
both copies. A read of either half reads the word of copy ``c`` and returns
that half. The staging register keeps its value until the next low-half
write, and is reset by ``presetn``.

Writing station 1's (MB2's) SECTOR_PITCH also loads the spine's copy of it,
which moves MB2 predictions into a track's sector.

Transfers
---------

A transfer starts on ``apb_psel`` alone, so a setup phase that a reset
release hides does not lose it. ID, STATUS and low-half writes answer in
the first access cycle. A
core-domain access holds ``apb_pready`` low until the acknowledge returns
from ``clk``. At the design clocks a register access completes at the fifth
``pclk`` edge after its setup edge (6 cycles, setup included), once the
previous core-domain handshake has returned to idle. A table access waits in
addition for its slot, which begins at most 29 ``clk`` edges after the
partition samples its request, whatever the segment links and ``seg_frame`` carry.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write during traffic
     - The word changes between two segment cycles of one lane pipeline. Segments sampled before the slot use the old word, later ones the new. In a regular frame the slot falls in cycles 12 to 27, so whole crossings see one word.
   * - Table read during traffic
     - Returns the stored word; traffic is not disturbed.
   * - Both table copies
     - Written in the same cycle by one slot, so they never differ after the acknowledge.
   * - Slot forced after 28 cycles without one
     - A valid segment in that cycle is dropped and counted in SEGMENT_ERRORS; its store slot is written invalid.
   * - Core-domain register access during traffic
     - A threshold write, or a counter read or clear, acts in one cycle between request and acknowledge. Tracks in that window may use either value at each step that reads it, and the spine's copy of MB2's pitch may change in a different cycle from the partition's. An error counted in the cycle of a clear is lost.
   * - ``rst_n`` during a core-domain access
     - The access completes with ``apb_pslverr``. If its acknowledge reaches ``pclk`` before the core reset state does, it completes without ``apb_pslverr``. A read then returns the value read, and a write has taken effect. A read that completes with ``apb_pslverr`` returns zero. The order is free within the synchronizer delay. A table write in progress is either done in both copies or not at all, so a table write that completes with ``apb_pslverr`` may have been done.
   * - Core-domain access while ``rst_n`` is low
     - Completes in its first access cycle with ``apb_pslverr``.
   * - Core-domain access in the first ``pclk`` cycle after ``rst_n`` rises
     - Completes with ``apb_pslverr`` or normally; the order is free within the synchronizer delay.
   * - ``presetn`` during a core-domain access
     - An operation that the core side has copied still completes (a write takes effect), but its acknowledge is dropped. One not yet copied is lost. Which of the two happens is free only within the synchronizer delay. A core-domain access that starts after ``presetn`` is served once the copied operation has ended, so it can wait for one table access in addition to its own.
   * - ``presetn`` low
     - From the third ``pclk`` edge after the fall until the fifth after the rise, where the first transfer can start, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low and no transfer is accepted. ``presetn`` also clears the pclk copy of the core reset state, which reads 0 (not in reset) until the seventh ``pclk`` edge after the rise. While ``rst_n`` is still low, a STATUS read in the first transfer therefore returns 0, and a core-domain access in it raises ``apb_pready`` and ``apb_pslverr`` only at that edge, so it completes at the eighth.
   * - ``rst_n`` low
     - From the third ``clk`` edge after the fall, segments are ignored and ``trk_valid`` and the exchange valid bits are low.
   * - Both resets together
     - Each side behaves as for its own reset and the handshake returns to idle, provided the core side leaves reset before the APB side or at least two ``pclk`` cycles after it (Reset lengths).

Reset lengths
-------------

Both clocks must run while a reset is low. Outside the resets either clock
may stop. A core-domain access then waits for ``clk``. Each reset must last
until every register of its own domain is in reset and the other domain has
acted on it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the design clocks
   * - ``rst_n``
     - 4 ``pclk`` periods and 4 ``clk`` periods
     - 40 ns
   * - ``presetn``
     - 4 ``pclk`` periods and 4 ``clk`` periods
     - 40 ns

The ``clk`` count of ``rst_n`` puts the partition registers in reset, at the
fourth ``clk`` edge after the fall, before ``rst_n`` rises. The ``pclk``
count gives the APB side the 4 ``pclk`` edges that it needs to see the core
reset through two synchronizer stages and drop a pending request, before the
core side samples the request again at the fifth ``clk`` edge after the
rise.

The ``pclk`` count of ``presetn`` puts the APB registers in reset, at the
third ``pclk`` edge after the fall, before ``presetn`` rises, so a transfer
that starts after the rise never meets the response of an earlier one. It
stays at the 4 periods of release 1.0, one more than this needs. The
``clk`` count gives the core side the 4 ``clk`` edges that it needs to see
the APB reset through two synchronizer stages and drop the acknowledge of a
copied operation or keep it from rising, before the APB side samples the
acknowledge again at the fifth ``pclk`` edge after the rise. The fall of the
request reaches the core side within the same time.

Where both resets are low at the same time, the core side must leave reset
before the APB side or at least two ``pclk`` cycles after it. The fifth
``clk`` edge after ``rst_n`` rises must come before the fifth ``pclk`` edge
after ``presetn`` rises, or after the seventh. At the design clocks it is
enough to release ``rst_n`` no later than 35 ns after ``presetn``. The pclk
copy of the core reset state reads 0 in the first two cycles after
``presetn``, so a request raised then must not reach a core side that is
just leaving reset.

The first segment accepted after ``rst_n`` rises is the one sampled at the
fifth ``clk`` edge after the rise. The first APB transfer accepted after
``presetn`` rises starts at the fifth ``pclk`` edge after the rise.

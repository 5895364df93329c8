Track-segment extrapolator: specification
==========================================

The track-segment extrapolator (``tse``) takes the track segments of the
four muon stations of one barrel wheel, corrects them with an alignment
table, extrapolates each one to the neighbouring stations, matches the
extrapolations against the segments found there, and builds, ranks and sends
up to two tracks per core cycle. Duplicates near the wheel boundaries are
cancelled with the two neighbouring wheels over a 64-bit exchange in each
direction.

The design is built in ASAP7 at 1.122 GHz (891 ps). It consists of four
instances of one hardened station partition, ``tse_station`` (``u_mb1`` to
``u_mb4``), and a flat spine at the top level, ``tse``. This document fixes
every field, width, rounding and saturation. The reference model
(``model/tse_model.py``) is bit-exact and cycle-exact to it.

Conventions
-----------

All arithmetic is two's complement. ``sat(x, n)`` clamps ``x`` to the range
of an ``n``-bit signed number. ``x >>> n`` is an arithmetic shift right,
which rounds towards minus infinity. A field ``[h:l]`` of a word is
unsigned unless it is called signed. Edges are rising edges of ``clk``,
counted from the edge that samples a segment at the input port (edge 0).
Stations are numbered MB1 to MB4 (index 0 to 3), lanes 0 and 1, sectors 0 to
11.

Parameters
----------

============================ ======= =========================================
Name                         Value   Meaning
============================ ======= =========================================
``WINDOW_DEPTH`` (D)         1       crossings held in the candidate store
Frame length                 28      core cycles per bunch crossing
Segment cycles               12      frame cycles 0 to 11 carry sector 0 to 11
Crossing tag                 3 bits  counts frames modulo 8
============================ ======= =========================================

D is a parameter of ``tse_station`` (accepted 1 to 3, planned 2). It was set
to 1 because that depth came nearest the planned 26,000 cells per partition
in the first synthesis (32,930 cells at D = 1 and 52,681 at D = 2, run record
*Window depth from the first synthesis*, commit 2533832). With D = 1 only the
current crossing takes part, so sector 0 has no sector k-1 candidates at
all. The rules below are written for any D.

Data formats
------------

Segment (input, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

========= ======== ===================================================
Bits      Field    Meaning
========= ======== ===================================================
[31]      valid
[30:27]   sector   0 to 11
[26:24]   quality  0 to 7, higher is better
[23:11]   position 13-bit signed, local to the chamber
[10:0]    angle    11-bit signed bending angle
========= ======== ===================================================

Local positions increase towards the next sector: a point at local position
``p`` in sector ``k`` lies at ``p - pitch`` in sector ``k+1`` and at
``p + pitch`` in sector ``k-1``, where ``pitch`` is the station's sector
pitch. Sectors form a ring, so sector 11 is followed by sector 0.

Alignment word (``sram_align``, 256 x 32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addressed by ``{sector[3:0], position[12:9]}``. Addresses 192 to 255 are never
read by traffic.

========= ============ =========================================
Bits      Field        Meaning
========= ============ =========================================
[31:19]   pos_offset   13-bit signed
[18:10]   ang_offset   9-bit signed
[9:0]     tilt         10-bit signed fraction, 9 fraction bits
========= ============ =========================================

Extrapolation word (``sram_extrap``, 256 x 64)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addressed by the corrected angle ``[10:3]`` taken as an unsigned 8-bit index.
Bits [63:32] serve the inner neighbour and bits [31:0] the outer neighbour.
Each half has this layout:

========= ============ =========================================
Bits      Field        Meaning
========= ============ =========================================
[31:18]   pos_step     14-bit signed
[17:10]   window       8-bit unsigned match half-width
[9:0]     ang_step     10-bit signed
========= ============ =========================================

Extrapolation (partition to partition, 43 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sent on ``ext_inner_out0/1`` and ``ext_outer_out0/1`` and received on
``ext_from_inner0/1`` and ``ext_from_outer0/1``.

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
[42]      valid        the seed segment was accepted
[41:39]   tag          crossing tag of the seed
[38:35]   sector       sector of the seed
[34:20]   pred_pos     15-bit signed predicted position, seed's coordinates
[19:12]   window       match half-width
[11:0]    pred_angle   12-bit signed predicted angle
========= ============ ===================================================

Every field is zero when valid is low.

Match record (``mat_out0`` to ``mat_out3``, 52 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mat_out0`` and ``mat_out1`` answer ``ext_from_inner0`` and
``ext_from_inner1``; ``mat_out2`` and ``mat_out3`` answer
``ext_from_outer0`` and ``ext_from_outer1``.

========= ============ ===========================================================
Bits      Field        Meaning
========= ============ ===========================================================
[51]      valid        a candidate qualified
[50:47]   sector       sector of the matched candidate
[46:44]   tag          crossing tag of the matched candidate
[43]      lane         lane of the matched candidate
[42:41]   offset       0: same sector as the seed, 1: sector k-1, 2: sector k+1
[40:26]   position     15-bit signed, moved into the seed's sector
[25:23]   quality      quality of the matched candidate
[22:15]   distance     absolute position difference, 0 to 255
[14:0]    inner_pred   the candidate's own inner prediction, 15-bit signed,
                       in the candidate's own sector (not moved)
========= ============ ===========================================================

Every field is zero when valid is low.

Seed record (``seed_out0/1``, 50 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's own corrected segment, delayed to leave with the match
records of the same extrapolations.

========= ============ ===============================================
Bits      Field        Meaning
========= ============ ===============================================
[49]      valid        segment accepted
[48:46]   tag          crossing tag
[45:42]   sector
[41:29]   position     13-bit signed corrected position
[28:18]   angle        11-bit signed corrected angle
[17:15]   quality
[14:0]    inner_pred   15-bit signed inner prediction
========= ============ ===============================================

Every field is zero when valid is low.

Track (``trk_data0``, ``trk_data1``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============== =====================================================
Bits      Field          Meaning
========= ============== =====================================================
[47:44]   sector         sector of the seed
[43:42]   seed_station   0 to 3 for MB1 to MB4
[41]      seed_lane
[40:37]   mask           bit ``s`` set where station ``s`` contributed
[36:22]   mb2_position   15-bit signed, in the track's sector
[21:11]   angle          11-bit signed corrected angle of the seed
[10:3]    quality_code   ``{count[2:0], quality_sum[4:0]}``
[2:0]     tag            crossing tag of the seed
========= ============== =====================================================

``count`` is the number of contributing stations (2 to 4) and
``quality_sum`` the sum of their segment qualities (0 to 28). A track output
whose valid bit is low carries zero.

Exchange word (``xch_*``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits [31:0] carry the best candidate and bits [63:32] the second. Each half:

========= ============== ==========================================
Bits      Field          Meaning
========= ============== ==========================================
[31]      valid
[30:27]   sector
[26:12]   mb2_position   15-bit signed
[11:4]    quality_code
[3:0]     mask
========= ============== ==========================================

A half whose valid bit is low carries zero. Both outputs, ``xch_w_out`` and
``xch_e_out``, carry the same word.

Frame and crossing
------------------

Each station partition and the spine see ``seg_frame`` through the same
registers, so all count alike. For the input sample of cycle ``t``:

* a rising edge is ``seg_frame(t) = 1`` and ``seg_frame(t-1) = 0``;
* the frame count ``f(t)`` is 0 on a rising edge and ``(f(t-1) + 1) mod 28``
  otherwise;
* the crossing tag ``n(t)`` is ``(n(t-1) + 1) mod 8`` when ``f(t) = 0`` and
  ``n(t-1)`` otherwise;
* a rising edge with ``f(t-1) != 27`` is a frame error.

After reset ``f = 27``, ``n = 7`` and the previous ``seg_frame`` reads 0, so
the first sample after reset starts crossing 0 in frame cycle 0. A valid
segment is accepted when ``f(t) < 12``, its sector equals ``f(t)``, and its
cycle is not taken by a table access. Any other valid segment is dropped and
counted as a segment error, one count per segment, so two lanes can add two in
a cycle. A dropped segment is treated as invalid from then on. Both counters
saturate at 0xFFFF, and every station counts the same frame errors.

Correction
----------

For an accepted segment with position ``p`` (13-bit), angle ``a`` (11-bit)
and alignment word fields ``po``, ``ao`` and ``t``:

* ``product = a * t`` (21-bit signed)
* ``correction = (product + 256) >>> 9`` (12-bit signed, -1023 to 1024)
* ``corr_pos = sat(p + po + correction, 13)``
* ``corr_angle = sat(a + ao, 11)``

Every width above is chosen so that no intermediate can overflow, in the
sense of the overflow and redundant-bit checks of *The Application of Formal
Technology on Fixed-Point Arithmetic SystemC Designs* (section IV):

=================== ======= ==================== =============================
Value               Width   Range                Reason
=================== ======= ==================== =============================
``product``         21      -523776 to 524288    11-bit by 10-bit signed
``correction``      12      -1023 to 1024        product over 512, rounded
``p + po``          14      -8192 to 8190        two 13-bit values
sum before sat      15      -9215 to 9214        adds the 12-bit correction
``a + ao``          12      -1280 to 1278        then saturated to 11 bits
``pred_pos``        15      -12288 to 12286      13-bit plus 14-bit step
``pred_angle``      12      -1536 to 1534        11-bit plus 10-bit step
moved candidate     15      -12287 to 12286      13-bit plus 13-bit pitch
position difference 16      -24574 to 24573      compared with the window
=================== ======= ==================== =============================

Prediction
----------

With the extrapolation half for the inner or outer neighbour (fields
``step``, ``window``, ``astep``):

* ``pred_pos = corr_pos + step`` (15-bit signed, never saturated)
* ``pred_angle = corr_angle + astep`` (12-bit signed, never saturated)

The inner prediction is the ``pred_pos`` from the inner half. A seed's inner
prediction at MB2 (for an MB3 seed) is therefore its MB2 position estimate.

Candidate store and window
--------------------------

Each station keeps the accepted and corrected segments of the last D
crossings in a store of 12 sectors by 2 lanes by D entries. Slot
``(sector, lane)`` is written in the segment's own frame cycle of every
crossing: the D entries shift by one (entry 0 is the newest) and entry 0
takes ``{valid, tag, position, angle, quality}``, with valid low when no
segment was accepted. The inner prediction field shifts with its entry, and
the entry write leaves entry 0's inner prediction unchanged. Two cycles later
entry 0 of the same slot takes the segment's inner prediction (zero for a
dropped segment). Nothing is written in frame cycles 12 to 27.

An extrapolation of sector ``k`` with tag ``n`` is compared with the entries
of sectors ``k``, ``k-1`` and ``k+1`` (modulo 12), both lanes, all D
entries. An entry takes part when it is valid and ``(n - tag) mod 8 < D``.
Because sector 11 of the current crossing has not arrived when sector 0 is
compared, only older crossings of sector 11 can qualify for sector 0.

Before comparison the entry's position is moved into sector ``k``:
``cand_pos = position + pitch`` for sector ``k+1`` and
``cand_pos = position - pitch`` for sector ``k-1`` (15-bit signed, exact),
where ``pitch`` is the receiving station's ``SECTOR_PITCH``. A candidate
qualifies when

* ``|pred_pos - cand_pos| <= window``, and
* ``|pred_angle - angle| <= ANGLE_THRESHOLD`` of the receiving station.

The match is the qualifying candidate with the smallest
``distance = |pred_pos - cand_pos|``. Ties go to the first in this order:
sector ``k``, then ``k-1``, then ``k+1``; within a sector the newer entry;
within an entry lane 0 before lane 1. The candidate index is
``order * 2D + entry * 2 + lane``, with order 0, 1, 2 for ``k``, ``k-1``,
``k+1``.

A matched candidate's inner prediction is returned unmoved in the match
record, with its sector offset. For an MB3 candidate it is the track's MB2
position estimate.

Window select
~~~~~~~~~~~~~

Each partition decodes the window once, and one select serves all four
matchers. For every candidate it picks one of the 12 sectors' slots, which
gives the entries of sectors ``k``, ``k-1`` and ``k+1``, both lanes and all
D entries (six at D = 1). Its key is the frame count of edge 1, carried
through registers beside the seeds to edge 9, where the matchers' port
registers take the extrapolations. In frame cycles 12 to 27 the key selects
no entry. Releases 1.0 and 1.1 had a select in each matcher, keyed on the
sector field of its own extrapolation.

One key serves every extrapolation because every valid extrapolation that
reaches a partition in one cycle carries the same sector and tag. A seed is
accepted only when its sector equals the frame count, every station counts
frames through the same registers, and an extrapolation runs from the
sending partition's output register (edge 8) straight to the receiving
partition's input register (edge 9). The key is never taken again from the
frame counter, because a frame error restarts the counter while
extrapolations of the old frame are still in flight (Design review, 1.2-S0).
An RTL assertion, checked in every bench run, states that every valid
extrapolation of a cycle carries the select's sector. An invalid
extrapolation meets the same window and gives no match.

Each matcher keeps its own tag check, window bounds, comparators and
nearest-match tree. It moves the bounds by the pitch rather than the
candidates, so no adder follows the select: a candidate of sector ``k-1``
lies within the window when ``pred_pos + pitch - window <= position <=
pred_pos + pitch + window``, which is the rule above. The selected entries
are registered at edge 10, in one set per matcher or in one set per pair of
matchers (Design review, 1.2-S4). One set serves each pair, matchers 0
and 1 (from the inner neighbour) and 2 and 3 (from the outer one). On the
first placed partition at SS the edge-10 to edge-11 paths kept 74 ps of
slack with one set per pair and 111 ps with one per matcher, against 32 ps
for the partition's worst path, and the pair saves 1,129 cells (*Release
1.2: window select*).

Track building
--------------

Candidates
~~~~~~~~~~

Each cycle brings the eight seeds of one sector: MB1 lane 0 (index 0), MB1
lane 1 (1), MB2 lane 0 (2) and so on to MB4 lane 1 (7). Seed ``(s, l)`` takes
its inner match from station ``s-1``'s ``mat_out[2+l]`` and its outer match
from station ``s+1``'s ``mat_out[l]``. MB1 has no inner match and MB4 no outer
match. A seed forms a candidate when it is valid and at least one of its
matches is valid.

A candidate holds one entry for each of the four stations. An entry is
either empty or carries a segment reference ``(sector, tag, lane)``, the
segment's quality, a distance and, for MB2 and MB3 entries, a position:

* The seed's own entry has reference ``(sector, tag, lane)`` of the seed,
  distance 0. Its position is the corrected position for MB2, and the inner
  prediction for MB3.
* A match entry takes reference, quality and distance from the match record.
  An MB2 match takes the record's position. An MB3 match takes the record's
  inner prediction, moved into the seed's sector with the spine's copy of
  MB2's pitch (``+ pitch`` for offset 2, ``- pitch`` for offset 1), saturated
  to 15 bits.

Merging within a cycle
~~~~~~~~~~~~~~~~~~~~~~

Two candidates share a segment when some station holds the same reference in
both. Candidates are grouped by the transitive closure of sharing. Each
group's leader is its lowest-index candidate. For each station the group
takes the entry of smallest distance among its members; ties go to the
lower-index member. The group inherits the leader's seed station, lane,
sector, tag and angle.

Merging across cycles
~~~~~~~~~~~~~~~~~~~~~

The groups of sector ``k`` are held for one cycle. When the groups of the next
cycle belong to sector ``k+1`` of the same crossing tag, each new group that
shares a segment with a held group is merged into the lowest-index such
held group and removed from its own cycle. A held group keeps its own
entries and takes an entry from a merged new group only for a station it
lacks, from the lowest-index new group that has one. An MB2 position taken
so is moved into sector ``k`` by ``+ MB2 pitch`` and saturated to 15 bits (the
reference is unchanged), and an MB3 estimate is ignored because the held group
then already holds MB3 or MB2. Sharing here compares the groups' chosen
entries, one per station. The merge applies when the next input sample's frame
count is the held one's plus one (at most 11) with the same crossing tag.

Across the 11/0 edge the sector-0 seeds cannot see sector 11 of their
crossing. The spine therefore records, in every frame cycle 0, the crossing
tag and the sector-0 references (station and reference) of the entries chosen
by every group formed in that cycle; the record is reloaded even when empty.
A group of frame cycle 11 with the same tag whose chosen entries hold a
recorded reference is removed. Such a group still gives its entries to a held
sector-10 group that it shares with. Such a muon keeps the track of its
sector-0 stations alone; this is a listed limitation.

Tracks of different crossings are not compared with each other.

Ranking and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~

A held group becomes a candidate track with ``mask``, ``count`` and
``quality_sum`` counted over its entries, and ``mb2_position`` from its MB2
entry, else from its MB3 entry's estimate. The ranker keeps the best two by
``quality_code``; ties go to the lower leader index. The best two leave on
both exchange outputs.

An own candidate is cancelled when one of the four neighbour candidates
(``xch_w_in`` and ``xch_e_in``, both halves) is valid, has the same sector,
lies within ``CANCEL_DISTANCE`` (``|difference of mb2_position| <=
CANCEL_DISTANCE``) and has a higher ``quality_code``, or an equal one and
comes from the western wheel (``xch_w_in``). Cancellation reads the
neighbours' candidates before their own cancellation. A cancelled best track
is not replaced, so ``trk_valid[0]`` and ``trk_valid[1]`` belong to the best
and second candidate. An end wheel's open exchange inputs are tied low.

Schedule
--------

========= ===================================================================
Edge      Register
========= ===================================================================
0         spine input register (``seg_input``)
1         partition input register, frame count and checks (``station_input``)
2         alignment SRAM samples its address
3         alignment word registered
4         correction stage 1: product, position plus offset, corrected angle
5         correction stage 2: corrected segment
6         extrapolation SRAM samples its address; store entry written
7         extrapolation word registered
8         prediction, partition output register; store inner prediction
9         neighbour partition input register, window key
10        selected entries and moved window bounds
11        comparators
12        nearest-match tree, first half
13        nearest-match tree, partition output register (``mat_out``, ``seed_out``)
14        spine match register (``match_collect``)
15        one candidate per seed
16        sharing closure
17        groups of the cycle
18        groups held, next cycle's shared groups removed
19        held groups with cross-cycle merges, quality codes
20        best two, exchange output register
21        exchange input register (the neighbour wheels run the same schedule)
22        cancellation
23        track output register
========= ===================================================================

Latency is counted from the edge that samples a seed segment to the output
of the track that it leads: 23 edges. A seed that joins a group of the
previous cycle leaves one edge earlier. The bound is 24.

Configuration
-------------

APB4 terminates in the ``pclk`` domain. A core-domain register or table
access crosses to ``clk`` as a four-phase handshake: the request is held with
its address and data, ``cfg_sequencer`` copies command, address and data into
``clk`` registers when the synchronized request arrives, performs the access,
and raises the acknowledge with the read data. The APB side then completes
the transfer and drops the request, and the core side drops the acknowledge.

Partitions receive their configuration bus from ``cfg_sequencer``. A
partition register access completes in the cycle after the partition samples
the request. A table access waits in ``table_access`` for a slot: a cycle
whose frame count at edge 1 is 12 to 27. The wait starts with the cycle whose
edge 1 comes one edge after the partition samples ``cfg_req``. After 28
cycles without a slot the next cycle is taken regardless, and any valid
segment of that cycle is dropped and counted. A slot travels down both lanes'
pipelines in place of a segment, writes or reads the alignment table at edge
2 and the extrapolation table at edge 6 in both copies at once, and returns
read data of the selected copy. The acknowledge leaves at edge 8 of the slot.

Resets and domains
------------------

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted
asynchronously into a two-stage synchronizer of DFFASRHQNx1 cells, followed by
two ordinary flip-flops in the same domain. Every other register resets
synchronously from the second ordinary flip-flop. ``test_mode`` bypasses the
synchronizer stages.

========================================= ==================================
Event                                     Edges of its own clock
========================================= ==================================
assertion to spine registers in reset     3rd edge after the fall
assertion to partition registers in reset 4th edge after the fall
release to first spine edge in operation  5th edge after the rise
release to first partition edge           6th edge after the rise
========================================= ==================================

With ``test_mode`` high the release counts are the 3rd edge (spine) and the
4th (partition). The assertion counts are unchanged.

A segment sampled at the fifth ``clk`` edge after ``rst_n`` rises is the
first that is accepted. From the third edge after ``rst_n`` falls the segment
inputs are ignored and ``trk_valid`` and the exchange valid bits are low.
The clock gate of every register with a reset opens while its domain is in
reset. The read data register of ``cfg_sequencer`` has no reset, so
``rst_n`` neither clears nor changes read data on its way to ``pclk``. Tables
are not reset. Thresholds are reset by ``rst_n``.

The core reset state is synchronized into ``pclk`` and the APB reset state
into ``clk``. While the core is in reset an access to a core-domain address
completes in its first access cycle with ``apb_pslverr``. A pending one
completes with ``apb_pslverr`` unless its acknowledge reaches ``pclk`` first
(Interface, Where requests meet). An operation that ``cfg_sequencer`` has
copied completes within its bound even if ``presetn`` falls, but its
acknowledge is dropped. A core-domain access that starts after ``presetn`` is
served once that operation has ended.

``rst_n`` and ``presetn`` must each be held low for at least 4 ``pclk``
periods and at least 4 ``clk`` periods (40 ns at the design clocks), with
both clocks running. Each length puts every register of its own domain in reset and lets
the other domain act on the reset before it ends. Where both resets are low
at the same time, the core side must leave reset before the APB side or at
least two ``pclk`` cycles after it. The derivation is in Interface (Reset
lengths).


Floorplan
---------

The subsystem is a rectangle of two rows with the partitions in mirrored
pairs either side of a vertical spine. MB1 and MB2 form the south row and MB3
and MB4 the north row, so both across-spine links are straight and only the
MB2 to MB3 link runs diagonally through the spine. MB1 and MB3 are placed R0
on the west and MB2 and MB4 are placed MY on the east, so every partition's
ports face the spine in the same vertical order.

=========== ======= ================= ===========
Instance    Station Origin (um)       Orientation
=========== ======= ================= ===========
``u_mb1``   MB1     0.000, 0.000      R0
``u_mb2``   MB2     113.292, 0.000    MY
``u_mb3``   MB3     0.000, 175.296    R0
``u_mb4``   MB4     113.292, 175.296  MY
=========== ======= ================= ===========

The spine runs from x = 76.842 um to 113.292 um (87.750 um to 127.750 um in
releases 1.0 and 1.1), over the whole height, and only
the spine has rows. Its core stops four rows (1.080 um) short of the
south and north edges, since the power grid generator drops vias that reach
the die's edge. The channel between the two rows is 4.926 um wide. A
partition abuts the spine, with no channel between them.

Partition
~~~~~~~~~

The four SRAMs stand in one column at the west edge of the core, placed MY
so that their pins face the spine, in the order lane 0 alignment, lane 0
extrapolation, lane 1 extrapolation and lane 1 alignment from south to north.
Each lane's correction logic therefore sits between its two tables.
Neighbouring SRAMs are one M4 pitch (0.048 um) apart, which keeps every SRAM
pin on an M4 track. Abutted, the wire to the lowest pin of the upper SRAM
broke the M4 spacing to the lower SRAM's obstruction. Rows are cut 2 um
around the column, which keeps cells off the SRAM pins and leaves room for
their hold buffers. Taps stand every 25 um, inside the kit's 30 um. The
candidate store, the window select and the matchers lie between the SRAM
column and the ports.

Every port is an M4 pin of 0.240 by 0.024 um on the east edge of the R0
outline, each bus lowest bit first. The clock pin sits on the M4 track
nearest the midpoint of the edge (85.164 um). The ports south of it are
spread evenly from 1 um above the south edge to one track below the clock
pin, and those north of it from one track above the clock pin to 1 um below
the north edge.

.. list-table::
   :header-rows: 1
   :widths: 8 72 10

   * - Order
     - Ports, south to north
     - Pins
   * - 1
     - ``seg_in0``, ``seg_in1``, ``seg_frame``, ``rst_n``
     - 66
   * - 2
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - 142
   * - 3
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 5
   * - 4
     - ``clk``
     - 1
   * - 5
     - ``ext_outer_out0`` alternating bit by bit with ``ext_from_inner0``,
       then lane 1 likewise
     - 172
   * - 6
     - ``ext_inner_out0`` alternating bit by bit with ``ext_from_outer0``,
       then lane 1 likewise
     - 172
   * - 7
     - ``mat_out0`` to ``mat_out3``
     - 208
   * - 8
     - ``seed_out0``, ``seed_out1``
     - 100

The partner across the spine has the same order, so each extrapolation
output bit lies one pin step from the input bit that receives it, and the
MB1 to MB2 and MB3 to MB4 links cross the spine straight. The south half
holds 213 pins about 0.39 um apart and the north half 652 pins about 0.13 um
apart, against a minimum of two M4 pitches (0.096 um). The partition routes
signals on M2 to M6 and its clock on M4 to M6, and its abstract closes M1 to
M6 over the whole outline.

Spine and top
~~~~~~~~~~~~~

The top's pins lie within the spine's width on its south and north edges,
on M5 and M7, each on every second track of its layer and spread evenly
over its section, 0.5 um clear of the partition edges. An M7 pin stands
only on a track whose centre is at least 0.088 um (the wide-metal spacing
and half a pin) from an M7 strap. The ports of each section keep the order
given, each bus in bit order from west to east, and M5 and M7 pins
alternate as the free tracks fall. Each partition's segments enter on its
own side of the clock pin. An M5 pin is 0.024 by 0.084 um and an M7 pin
0.032 by 0.072 um, the least lengths that meet each layer's minimum area.
Releases 1.0 and 1.1 placed every pin on M5 in a 40 um spine.

The sections are given from the spine's west edge, which lies at the
partition's width.

.. list-table::
   :header-rows: 1
   :widths: 8 20 52 10 10

   * - Edge
     - Section (um)
     - Ports
     - Pins
     - M5 / M7
   * - south
     - 0.500 to 0.5 um west of ``clk``
     - ``seg_mb1_0``, ``seg_mb1_1``, ``seg_mb3_0``, ``seg_mb3_1``,
       ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - 186
     - 115 / 71
   * - south
     - the centre
     - ``clk``, a 0.024 by 0.240 um M5 pin on the M5 track nearest the
       spine's centre (18.210 um from its west edge in 1.2)
     - 1
     - 1 / 0
   * - south
     - 0.5 um east of ``clk`` to 35.950
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``pclk``,
       ``presetn``, ``rst_n``, ``seg_frame``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, ``seg_mb4_0``, ``seg_mb4_1``,
       ``seg_mb2_0``, ``seg_mb2_1``
     - 188
     - 117 / 71
   * - north
     - 0.500 to 12.957
     - ``xch_w_in``, ``xch_w_out``
     - 128
     - 81 / 47
   * - north
     - 13.457 to 22.994
     - ``trk_valid``, ``trk_data0``, ``trk_data1``
     - 98
     - 58 / 40
   * - north
     - 23.494 to 35.950
     - ``xch_e_out``, ``xch_e_in``
     - 128
     - 76 / 52

Each north section is as wide as its share of the north pins. The M5 and M7
counts are those of the first 1.2 floorplan, on the 1.1 partition; the
straps lie at fixed places in the die, so they shift by a pin or two with
the partition's width.

The spine's units are placed in regions found by instance name. The input
side sits at the south end and the output side, with the ranker, at the
north end, beside their pins, and both regions reach the die's edge, so that
the port buffers beside the pins join them. Match collection, track building
and the sequencer fill the rows between, so that the track builder spreads
over the spine's height between the two rows' match pins and leaves tracks
for the nets that run along the spine. Every region is sized to the same
fill of its rows, regions stay 5 um apart, and global placement aims at a
density a fifth above that fill.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Region
     - Units
     - Place
   * - south
     - ``u_seg_input``, ``u_apb_slave``, ``u_cfg_bridge``, ``u_core_reset``,
       ``u_apb_reset``
     - from the south edge, beside the input pins
   * - tracks
     - ``u_match_collect``, ``u_track_builder``, ``u_cfg_sequencer``
     - every row between the other two
   * - north
     - ``u_wheel_exchange``, ``u_track_output``, ``u_track_ranker``
     - to the north edge, beside the output pins

A region that crosses the centre of the clock H takes a tap at each of its
ends, and each register joins the tap of its own half.

Synthesis keeps the output registers of the two exchange groups apart, and
each group's registers stand beside its own pins. The top routes signals on
M2 to M7 and its clock on M4 to M7, and M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes. They are placed in
clusters on a regular grid over the level's rows before global placement,
and fixed there. Each cluster holds two INVx2, two NAND2x1, two NOR2x1, one
AOI21x1, one AOI22x1, one AO22x1, one BUFx4 and one SDFHx1, with three
TIELOx1 cells, all in the flavour of the flops, in one row about 5.4 um
long (1.458 um2). The kit has no MUX2, so a 2:1 mux is made from the AO22x1
and one of the inverters on its select. The grid is found from the rows,
SRAMs with their halos, placement blockages, partitions and regions of the
database. A grid point whose cluster would leave its row, touch a keep-out
or straddle the edge of a spine region is skipped, and a cluster inside a
region joins that region's group. The grid is refined until the clusters
reach 1% of the level's cell area. Every input is tied low through the
cluster's tie cells and every output is left open. Spare gates and tie
cells are marked dont_touch, so that repair neither removes nor resizes
them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 14 28

   * - Level
     - Grid
     - Pitch (um)
     - Clusters
     - Cells and area, against the other cells at placement
   * - partition
     - 3 x 10
     - 21.510 x 16.821
     - 30
     - 420 cells, 43.7 um2, 1.07% of 4,075 um2
   * - spine
     - 2 x 14
     - 18.252 x 24.527
     - 28
     - 392 cells, 40.8 um2, 0.96% of 4,269 um2

Each spare flop is the scan flop that the scan flow uses for functional
flops. Its clock pin is joined to the ``clk`` net before the clock tree is
built, so the tree builder gives it an ungated leaf like any other sink, and
it is constrained and measured with the rest. A metal-only change can then
use it with no work on the clock tree. Its D, SI and SE pins are tied low
and it is on no scan chain, since a chain through a spare would have to be
stitched again for any change that takes the flop. The spare flops are not
marked dont_touch, because the tree builder stops on a sink that it may not
touch. The scan checks count every cell named ``spare_*`` apart from the
functional flops, and still require every functional flop to be on a chain.

The partition's figures are those of its first 1.2 placement, the spine's
those of the first 1.2 top placement on the 1.1 partition. The hand-off
lists every spare cell with its master and location at both levels.

Sizes
~~~~~

The requirements estimated 26,000 cells for a partition and 13,000 for the
spine. In releases 1.0 and 1.1 a partition held about 33,000 at the
smallest window depth, because each of the four matchers selected its six
candidates from all 24 store slots (the matchers were 72% of the partition
at D = 1). The spine holds about 30,000, most of it the track builder. Its
transitive merge (Design review, R5) and its cross-cycle merge (R2 and S2)
came after the estimate, and they compare the references of every pair of
candidates, and of every held and new group, in each station. The outline
is sized from the netlist, and the SRAM column sets the partition's height.

Releases 1.0 and 1.1
^^^^^^^^^^^^^^^^^^^^

Both releases were built at these sizes.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Item
     - Value
     - Derivation
   * - partition cells
     - 32,930 at D = 1
     - 52,681 at D = 2 and 73,546 at D = 3 (*Window depth from the first
       synthesis*, 2533832)
   * - spine cells
     - about 30,000
     - 27,955 placed with scan flops, before the tree, hold and repair
       buffers (*Top-level placement*, 6e85850). The track builder drives
       18,227 of the spine's nets (*Top: wire estimates against extraction*,
       d0e79de).
   * - SRAM area
     - 2,107 um2
     - 2 x 8.36 x 42 + 2 x 16.72 x 42
   * - scan netlist
     - 5,059 um2
     - 4,599 um2 synthesized (6,302 flops) and 459 um2 for their scan twins
       (*Partition placement, depth 1*, 2533832)
   * - final cells and taps
     - 5,674 um2
     - 12.2% over the scan netlist, measured on the routed partition at its
       outline (5,615 um2 of cells and 59 um2 of taps, *Partition at its
       14,950 um2 outline*, dfaf7e5); the floorplan takes 12.4%
   * - core at 54%
     - 14,431 um2
     - (5,686 + 2,107) / 0.54, at 12.4%
   * - core height
     - 168.210 um
     - 623 rows of 0.270 um, the fewest that hold four 42 um SRAMs, their
       three gaps and one M4 pitch
   * - core width
     - 85.806 um
     - 14,431 um2 over the core height, rounded up to 1,589 sites of
       0.054 um
   * - partition die
     - 87.750 x 170.370 um
     - 0.972 um (18 sites) east and west and 1.080 um (4 rows) north and
       south of the core, 14,950 um2
   * - spine width
     - 40 um
     - 186 and 188 south pins at 0.096 um fill 17.9 and 18.0 um of the two
       19.0 um halves beside the clock pin
   * - channel between rows
     - 4.926 um
     - 4.9 um rounded up to whole M4 pitches, so the north row's pins lie on
       the top's track grid and the die stays inside its outline
   * - die
     - 215.500 x 345.666 um
     - two partition widths and the spine by two partition heights and the
       channel, 74,491 um2

The utilization on the final layout is then (5,674 + 2,107) / 14,433 um2 of
core, 53.9%. Sign-off holds the partition's die to 14,950 um2 and the top's
to 74,500 um2. With the 20-site margins of the first sizing the same cells
filled 54.04% of a 85.590 um core.

Release 1.2
^^^^^^^^^^^

Release 1.2 shares one window select among the four matchers (Window
select). Its partition was sized before its RTL was written, from
syntheses of the 1.1 sources (commit 0c23135) and of edited copies of them,
each with the partition's synthesis script at D = 1 (LVT and RVT, ABC
target 540 ps). Areas are Liberty cell areas without the SRAMs. Where the
edge-10 registers make a difference, the value for one set per pair of
matchers follows in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Item
     - Value
     - Derivation
   * - partition of 1.1
     - 32,930 cells, 4,599 um2
     - synthesized again, the count of *Window depth from the first
       synthesis*; Yosys's total of 6,663 um2 holds the SRAMs at their
       Liberty area (2,064 um2)
   * - matcher of 1.1
     - 5,907 cells, 810.0 um2
     - inside the partition; synthesized alone, 5,951 cells and 811.9 um2
   * - matcher without its select
     - 3,765 cells, 545.5 um2
     - synthesized alone, with the six selected entries as inputs and its
       tag check, edge-10 registers, bounds, comparators and nearest-match
       tree kept
   * - the select's share
     - 2,186 cells, 266.5 um2
     - the difference of the two, 37% of the matcher's cells; the select
       synthesized alone is 2,295 cells and 278.6 um2
   * - partition cells
     - 26,753 (25,869)
     - 32,930 less three selects is 26,372. Synthesized whole, with the
       one select, four matchers without their own and a key of two
       registers beside the seeds' (20 cells), the partition is 26,753: the
       select takes 2,603 cells there, since it drives four matchers, and a
       matcher 3,707. A matcher without its edge-10 registers is 3,220
       cells (545 fewer), so one set per pair gives 25,282 by difference
       and 25,869 synthesized whole.
   * - synthesized area
     - 3,807 um2 (3,641)
     - with 6,312 flops (5,772)
   * - scan netlist
     - 4,267 um2 (4,062)
     - 460 um2 (421) for the scan twins, 0.0729 um2 a flop (SDFHx1 over
       DFFHQNx1)
   * - final cells and taps
     - 4,864 um2 (4,631)
     - 14% over the scan netlist. On the routed 1.1 partition the tree,
       hold buffers, repair and taps added 615 um2 to 5,059 um2 with 6,302
       flops (*Partition at its 14,950 um2 outline*). They follow the flop
       count, which hardly falls, so the same growth per flop is 13.8% of
       the smaller netlist, where 1.0 and 1.1 took 12.4%
   * - spare cells
     - 49 um2 (46)
     - 1% of the final cells
   * - SRAM area
     - 2,107 um2
     - unchanged
   * - core at 54%
     - 13,000 um2 (12,563)
     - (4,864 + 49 + 2,107) / 0.54
   * - core height
     - 168.210 um
     - unchanged, 623 rows set by the SRAM column
   * - core width
     - 77.328 um (74.736)
     - the core over its height, rounded up to 1,432 sites (1,384)
   * - partition die
     - 79.272 x 170.370 um, 13,506 um2 (76.680 x 170.370 um, 13,064 um2)
     - die margins as in 1.0, 0.972 um east and west and 1.080 um north
       and south of the core
   * - east edge
     - 865 pins over 170.370 um
     - unchanged, with the same order and spacing rules
   * - spine width
     - 36.450 um
     - set by the nets that run along it, 1,915 at its busiest line against
       52.65 usable tracks per um (Spine width, below)
   * - top die
     - 190.134 x 345.666 um, 65,723 um2
     - two partition widths (76.842 um) and the spine by two partition
       heights and the 4.926 um channel

The first synthesis of the 1.2 RTL, with one set of edge-10 registers per
pair, gave 25,631 cells and 3,654.5 um2 with 5,772 flops (*Release 1.2:
window select*). The floorplan sizes the outline from that netlist by the
rows above: 420.8 um2 of scan twins, 4,692.3 um2 of final cells with the
spares, and a core of 74.898 x 168.210 um (1,387 sites) in a die of 76.842 x
170.370 um, 13,092 um2. That die is the project's goal for the partition,
under the locked ceiling of 14,950 um2. The first routed partition measures
the growth again.

Spine width
'''''''''''

The spine must hold its pins, the nets that run along it and its cells.
Each of the three gives a least width, and the widest sets the spine. The
figures of release 1.1 are measured on its signed-off top (*Top clock tree,
routing and final layout*): its global route on the clock-tree database, its
final database and its power grid.

The pins go on M5 and M7, each pin two tracks from its neighbour on the same
layer (0.096 um on M5, 0.128 um on M7). The M7 straps reach the die's edges
in pairs every 10.8 um, and an M7 pin keeps the deck's wide-metal spacing of
0.072 um from them, so 1.744 um of every 10.8 um takes no M7 pin. An edge
then holds 10.42 M5 and 6.55 M7 pins per um.

The nets that run along the spine are counted where each horizontal line
through the spine is crossed by global-route guides on M3, M5 and M7. On the
1.1 top the busiest line (y = 218 um, inside the track builder's region)
was crossed by 1,859 nets: 1,430 of the track builder, match collection and
ranker alone, 172 of the MB2 to MB3 link, 137 of the north row's segment and
configuration inputs, 48 of the clock tree and scan, and 72 other spine
nets. Per um of width the spine has 27.78 M3 tracks, 19.35 free M5 tracks
(the M5 strap pairs block 0.384 um of every 5.4 um) and 13.11 free M7 tracks,
60.24 in all. At the 1.1 top's busiest line M3 carried 97.7% of its tracks
and M5 78.6%, and detailed routing closed with no violation. M7 carried only
31.5% there, which shows nothing about its limit, so M5 and M7 together are
held to M5's 78.6%. That gives 52.65 usable tracks per um.

The track builder's own crossings do not fall when it is spread over a
taller region: at 35.532 um, with the builder from y = 25.6 to 293.2 um
instead of 147.3 to 316.9 um, the busiest line (y = 182 um, at the channel)
was crossed by 1,348 builder nets, against 1,430 on the 1.1 top. Its wires
grow longer in y as the region grows taller. There the channel's own
traffic adds to it: 172 link nets, 271 north-row inputs, 19 south-row match
and seed outputs, 4 scan and 100 other spine nets, 1,915 in all. The
routing width is taken from this count.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Item
     - Value
     - Derivation
   * - south pins
     - 186 and 188, and ``clk``
     - 10.96 and 11.08 um at 16.97 pins per um, beside ``clk`` alone on the
       M5 track nearest the centre, 0.5 um clear of ``clk`` and of the
       partition edges
   * - spine width for pins
     - 24.0 um
     - 10.96 + 11.08 um and four clearances of 0.5 um; the north edge (354
       pins in three sections) needs 22.9 um
   * - spine cells
     - 4,968 um2
     - 4,472 um2 on the 1.1 top, 1% for spare cells and 10% for growth (the
       spine grew from 27,955 to about 30,700 cells between the first placed
       top and release 1.1)
   * - final density
     - 54%
     - the 1.1 top's regions after routing: track builder 53.5%, exchange and
       output 54.6%, sequencer 55.7% (the input bank's 12 um region, 73.6%,
       is left out)
   * - spine width for cells
     - 27.6 um
     - 4,968 um2 at 54% over 333.5 um of rows (343.506 um less two 5 um gaps
       between regions)
   * - nets along the spine
     - 1,915
     - busiest line of the first 1.2 placement (35.532 um wide), above;
       1,859 on the 1.1 top
   * - usable tracks
     - 52.65 per um
     - M3 at 97.7% of 27.78, M5 and M7 at 78.6% of 32.46, the shares of
       the 1.1 top's busiest line
   * - spine width for routing
     - 36.37 um
     - 1,915 / 52.65; the widest of the three
   * - spine width
     - 36.450 um
     - rounded up to 675 sites of 0.054 um
   * - die
     - 2 W + 36.450 by 2 H + 4.926 um
     - W and H are the partition's width and height, read from its LEF;
       190.134 x 345.666 um with the 1.2 partition, and 211.950 x 345.666
       um with the 1.1 partition of the trials

At 36.450 um the busiest line (y = 182 um) is crossed by 1,885 nets, with M3
at 97.2% and M5 and M7 together at 76.2% of their free tracks, and global
route has no overflow on any layer.

Clocking
--------

The ``clk`` pin at the south centre feeds a trunk up the spine's centre to an
H whose four ends are the partition clock pins at equal wire length. The
spine's registers hang on taps at the ends of the same H, and the tree
builder builds only the register trees below the taps. Delay buffers then
bring every spine branch to the arrival of the partitions' registers. The
tree is estimated on M5 and routes on M4 to M7.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Cells
     - Place
   * - trunk
     - three BUFx16f about 57 um apart
     - spine centre line, from 3 um above the ``clk`` pin
   * - centre
     - one BUFx16f
     - midway between the two rows' partition clock pins (y = 172.860 um)
   * - H ends
     - per row, one BUFx12f for its two partition clock pins and one
       BUFx12f tap for each spine region in that half
     - spine centre at the height of the row's partition clock pins
       (y = 85.164 and 260.556 um), 20 um from each pin
   * - register trees
     - BUFx8 and BUFx12 from the tree builder, under each tap, each clock
       gate and ``pclk``
     - inside each region
   * - delay
     - BUFx4 in series on a branch's root
     - beside the branch's driver

The partition clock pins are reached earlier than the spine's registers by
the partition's own insertion, which the top reads from the partition's
timing views. The largest spine region is brought to the partitions'
registers and every other region to the largest, which sets the spine's
mean, so that the port-register banks lie close to that mean. Where a region
comes later than the partitions' registers, both rows' partition feeds are
delayed first. ``pclk`` meets the same arrival, since the tester drives both
clocks in phase in scan shift and the crossings are timed for hold there. Each clock gate's clock pin takes
a buffer of its own, hung higher up its branch until the gated registers are
no more than 12 ps late, and delay buffers then bring them to the mean.

Inside the partition the tree builder builds one balanced tree from a BUFx12
root with BUFx8 and BUFx12 branches, estimated on M5 and routed on M4 to M6.
The SRAM clock pins are taken off the net first, since the builder would put
them on a macro tree of their own clocked well before the flops. Each SRAM
clock pin then gets a BUFx8 of its own 3 um east of the pin, fed two levels
above its nearest leaf buffer. On a leaf net its 25 fF would slow every flop
of that net, and one level above the leaves it came 20 ps late on the read
path that limits setup.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Budget
     - Value
     - Derivation
   * - insertion delay, pin to any sink
     - 600 ps max
     - specification target
   * - partition tree
     - 250 ps
     - about half of the bound, on M5 clock wires
   * - top trunk and H
     - 250 ps
     - the rest, leaving 100 ps of margin
   * - skew over every flop and SRAM
     - 100 ps
     - specification target
   * - port registers to their level's mean
     - 35 ps
     - sign-off holds them to 5% of the period (44.6 ps), and 10 ps are kept
       for extraction
   * - partition internal hold margin
     - 10 ps
     - flat timing reads block hold 4 to 6 ps worse, and the partition's ECO
       repairs hold to 12 ps
   * - top hold repair margin
     - 15 ps, 5 ps on scan paths
     - at the clock tree and global route, for routing and for the
       partition views against flat timing. The top's ECO repairs to 10 ps.

The registers on port paths form banks at the ends of the H. The south input
bank and the north exchange and output banks hang on taps of the same level,
not on different heights of the trunk. Hold on spine-to-partition paths is
repaired at the top. The partition's timing views are written one corner per
session from constraints without a driving cell, whose delay (about 25 ps)
would otherwise enter every arc and hide hold at the top.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered at the edge and every output comes from a
register, so one set of budgets serves all four placements. Delays are
counted from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Item
     - Value
     - Derivation
   * - register to register across two placements
     - 864 ps
     - 891 ps period less 27 ps of setup uncertainty
   * - inside each partition
     - 304 ps
     - clock to output and wire to the pin, or pin to the register
   * - top wire between two partitions
     - 256 ps
     - longest from MB2 to MB3, diagonally across the spine
   * - input and output delay, functional mode
     - 560 ps
     - 304 ps in the other partition plus 256 ps of wire
   * - input and output delay, shift mode
     - 4.5 ns
     - the tester's budget at the 10 ns scan clock, as at the top
   * - minimum delay
     - 0 ps
     - hold is checked from the registers' mean arrival
   * - driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
     - as at the top's ports

Power
-----

The spine repeats the partition's rails and straps. The top adds M7 straps
over the whole die and an M8 and M9 mesh, fed only at the sites of a
flip-chip bump array.

.. list-table::
   :header-rows: 1
   :widths: 10 38 18 16 18

   * - Layer
     - Use
     - Width, spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails along the rows, partition and spine
     - 0.018
     - rows
     - rows
   * - M5
     - straps, partition and spine
     - 0.120, 0.072
     - 5.400
     - 1.000 (partition), 0.300 (top)
   * - M6
     - straps, the partition's supply pins
     - 0.288, 0.096
     - 5.400
     - 0.513
   * - M7
     - top straps over the whole die, joined to the partitions' M6
     - 0.544, 0.480
     - 10.800
     - 2.000
   * - M8, M9
     - top mesh, M9 fed at the bumps
     - 1.600, 2.400
     - 8.000
     - 2.000

The SRAMs' M4 supply pins are joined from the M5 straps above them. The
partition's first M5 pair sits 1 um into the core, so no pair straddles an
SRAM's east edge (8.36 um and 16.72 um in). The M6 to M7 and M8 to M9 vias
use cut pitches of 0.078 um and 0.114 um, since the default via arrays above
M6 break the deck's cut spacing. M8 and M9 take their resistance from the
extraction rules, which the platform's estimates leave out.

Each rail's bumps stand on a square grid of 40 um pitch, and the other rail's
grid is shifted by 20 um in both directions. The array is centred on the die
with every 16 um pad inside it, and each bump feeds every M9 strap under its
pad, at the pad's centre line.

The drop bound of 3% per rail is split into 1.0% inside a partition and 2.0%
at the top, since the drops of the two levels add. The partition's share is
measured from its M6 supply pins and the top's from the bump sites. At the
planned density of about 3.4 W/mm2 (200 mW on 0.058 mm2), the kit's measured
point scales to about 1.8% at the top for a 40 um pitch, where bumps of one
rail 57 um apart gave 3.2% (Design review, G1). The routed design draws
119.6 mW at TT, about 1.6 W/mm2 (*Both levels from a clean checkout: make
signoff*, 12e061f). The SRAMs are counted at 4 mW for a 256x64 and 2.5 mW for a
256x32. Their Liberty files already carry about 3 mW of clock power at full
rate, which sign-off would add to these figures, so sign-off reads a
run-time copy of each SRAM Liberty without its internal power.

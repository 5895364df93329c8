--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -365,29 +365,65 @@
    * - Threshold write during traffic
      - Takes effect in one cycle between request and acknowledge; tracks in that window may use either value.
    * - ``rst_n`` during a core-domain access
-     - The access completes with ``apb_pslverr``. A table write in progress is either done in both copies or not at all.
+     - The access completes with ``apb_pslverr``. If its acknowledge reaches ``pclk`` before the core reset state does, it completes without ``apb_pslverr`` and a write has taken effect. The order is free within the synchronizer delay. A table write in progress is either done in both copies or not at all.
    * - Core-domain access while ``rst_n`` is low
      - Completes at once with ``apb_pslverr``.
    * - Core-domain access in the first ``pclk`` cycle after ``rst_n`` rises
      - Completes with ``apb_pslverr`` or normally; the order is free within the synchronizer delay.
    * - ``presetn`` during a core-domain access
-     - An operation that the core side has copied completes (a write takes effect); its acknowledge is dropped. One not yet copied is lost. The order is free only within the synchronizer delay.
+     - An operation that the core side has copied still completes (a write takes effect), but its acknowledge is dropped. One not yet copied is lost. Which of the two happens is free only within the synchronizer delay. A core-domain access that starts after ``presetn`` is served once the copied operation has ended, so it can wait for one table access in addition to its own.
    * - ``presetn`` low
-     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low; no transfer is accepted. The pclk copy of the core reset state is not cleared by ``presetn``.
+     - From the third ``pclk`` edge after the fall until the fifth after the rise, where the first transfer can start, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low and no transfer is accepted. ``presetn`` also clears the pclk copy of the core reset state, which reads 0 (not in reset) until the seventh ``pclk`` edge after the rise. While ``rst_n`` is still low, a STATUS read in the first transfer therefore returns 0, and a core-domain access in it completes with ``apb_pslverr`` only at that edge.
    * - ``rst_n`` low
      - From the third ``clk`` edge after the fall, segments are ignored and ``trk_valid`` and the exchange valid bits are low.
    * - Both resets together
-     - Each side behaves as for its own reset; the handshake returns to idle.
+     - Each side behaves as for its own reset and the handshake returns to idle, provided the core side leaves reset before the APB side or at least two ``pclk`` cycles after it (Reset lengths).
 
 Reset lengths
 -------------
 
-``rst_n`` must stay low for at least 4 ``pclk`` periods (40 ns, 45 ``clk``
-cycles) and ``presetn`` for at least 4 ``pclk`` periods, with both clocks
-running. The ``rst_n`` length lets the APB side see the core reset and drop a
-pending request before the core side leaves reset: up to 3 ``pclk`` edges to
-see the state and drop the request, and 3 ``clk`` edges for the core side to
-see the request low. The first segment accepted after ``rst_n`` rises is the
-one sampled at the fifth ``clk`` edge after the rise. The first APB transfer
-accepted after ``presetn`` rises starts at the fifth ``pclk`` edge after the
+Both clocks must run while a reset is low. Each reset must last until every
+register of its own domain is in reset and the other domain has acted on it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Reset
+     - Minimum length
+     - At the design clocks
+   * - ``rst_n``
+     - 4 ``pclk`` periods and 4 ``clk`` periods
+     - 40 ns
+   * - ``presetn``
+     - 4 ``pclk`` periods and 4 ``clk`` periods
+     - 40 ns
+
+The ``clk`` count of ``rst_n`` puts the partition registers in reset, at the
+fourth ``clk`` edge after the fall, before ``rst_n`` rises. The ``pclk``
+count gives the APB side the 4 ``pclk`` edges that it needs to see the core
+reset through two synchronizer stages and drop a pending request, before the
+core side samples the request again at the fifth ``clk`` edge after the
 rise.
+
+The ``pclk`` count of ``presetn`` puts the APB registers in reset, at the
+third ``pclk`` edge after the fall, before ``presetn`` rises, so a transfer
+that starts after the rise never meets the response of an earlier one. It
+stays at the 4 periods of release 1.0, one more than this needs. The
+``clk`` count gives the core side the 4 ``clk`` edges that it needs to see
+the APB reset through two synchronizer stages and drop the acknowledge of a
+copied operation or keep it from rising, before the APB side samples the
+acknowledge again at the fifth ``pclk`` edge after the rise. The fall of the
+request reaches the core side within the same time.
+
+Where both resets are low at the same time, the core side must leave reset
+before the APB side or at least two ``pclk`` cycles after it. The fifth
+``clk`` edge after ``rst_n`` rises must come before the fifth ``pclk`` edge
+after ``presetn`` rises, or after the seventh. At the design clocks it is
+enough to release ``rst_n`` no later than 35 ns after ``presetn``. The pclk
+copy of the core reset state reads 0 in the first two cycles after
+``presetn``, so a request raised then must not reach a core side that is
+just leaving reset.
+
+The first segment accepted after ``rst_n`` rises is the one sampled at the
+fifth ``clk`` edge after the rise. The first APB transfer accepted after
+``presetn`` rises starts at the fifth ``pclk`` edge after the rise.
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -460,9 +460,17 @@
 into ``clk``. While the core is in reset an access to a core-domain address
 completes at once with ``apb_pslverr``, and a pending one is completed so.
 An operation that ``cfg_sequencer`` has copied completes within its bound
-even if ``presetn`` falls, but its acknowledge is dropped. ``rst_n`` must be
-held low for at least 4 ``pclk`` periods (40 ns) and ``presetn`` for at least
-4 ``pclk`` periods, with both clocks running.
+even if ``presetn`` falls, but its acknowledge is dropped. A core-domain
+access that starts after ``presetn`` is served once that operation has
+ended.
+
+``rst_n`` and ``presetn`` must each be held low for at least 4 ``pclk``
+periods and at least 4 ``clk`` periods (40 ns at the design clocks), with
+both clocks running. Each length puts every register of its own domain in reset and lets
+the other domain act on the reset before it ends. Where both resets are low
+at the same time, the core side must leave reset before the APB side or at
+least two ``pclk`` cycles after it. The derivation is in Interface (Reset
+lengths).
 
 
 Floorplan
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -421,15 +421,15 @@
      - before the resets are asserted
    * - 2
      - assert ``rst_n`` and ``presetn``
-     - each at least 4 ``pclk`` periods (40 ns, 45 ``clk`` cycles)
+     - each at least 4 ``pclk`` periods and 4 ``clk`` periods (40 ns)
    * - 3
-     - release ``presetn``
-     - the first APB transfer accepted starts at the fifth ``pclk`` edge
-       after the rise
-   * - 4
      - release ``rst_n``
      - the first segment accepted is the one sampled at the fifth ``clk``
        edge after the rise
+   * - 4
+     - release ``presetn``, at the same time or later
+     - the first APB transfer accepted starts at the fifth ``pclk`` edge
+       after the rise
    * - 5
      - load both tables of every station and the thresholds over APB
      - 768 transfers a station
@@ -438,8 +438,11 @@
      - the same cycle in every wheel
 
 The ``rst_n`` length lets the APB side see the core reset and drop a pending
-request before the core side leaves reset. That takes up to 3 ``pclk``
-edges, and the core side needs 3 ``clk`` edges to see the request low. From
+request before the core side leaves reset. That takes up to 4 ``pclk``
+edges, and the core side needs 3 ``clk`` edges to see the request low. The
+core side leaves reset first, because the APB side reads the core as out of
+reset for two ``pclk`` cycles after its own reset ends (Interface, Reset
+lengths). From
 the third ``clk`` edge after ``rst_n`` falls the segment inputs are ignored,
 and ``trk_valid`` and the exchange valid bits are low. While ``rst_n`` is
 low a core-domain APB access completes at once with ``apb_pslverr``.

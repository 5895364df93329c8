Release 1.1: functional ECO for the handshake under presetn
===========================================================

Release 1.0 can hang the configuration handshake (design review, C9). When
``presetn`` falls during a table access that ``cfg_sequencer`` has copied,
the sequencer still finishes the access but drops its acknowledge
(``aborted``), and then waits in RELEASE for ``core_request`` to fall. The
APB reset has withdrawn that request, but if the APB master starts a new
core-domain access at the first ``pclk`` edge that accepts one, the new
request can reach the core side before the old access ends. The sequencer
then waits in RELEASE for a fall that never comes, and the APB side waits
for the acknowledge of its new access. Only ``rst_n`` recovers it.

The failing case
----------------

The bench run ``apb_reset_table`` (``eco/bench.patch``) places a table read
and a table write where each waits longest for its station's slot, drops
``presetn`` for exactly its minimum of 4 ``pclk`` periods at every offset
from two cycles before the access's setup to one after its end, and sets up
a table read of a configured entry as ``presetn`` rises, so that it starts
at the fifth ``pclk`` edge after the rise. Every later access is checked
against the bench's shadows, and the wait for ``apb_pready`` ends after
2000 ``pclk`` cycles. The run then does the whole ``apb_reset`` and
``both_resets`` sweeps, so the 1.1 bench keeps twelve runs. It runs at
``pclk`` 2 ns and 10 ns.

On the 1.0 RTL at 2 ns it hangs (``make bench-eco-fault``, commit daf8c06)::

    BENCH FAIL APB read of 12fc: no pready after 2001 pclk cycles (pclk edge 4322,
    psel 1 penable 1 pready 0 pslverr 0); presetn fell 1 pclk cycles after the
    setup of a table read of 2f00, after pclk edge 2318, and rose after edge 2322;
    this read, set up as it rose, was accepted from edge 2327

It hangs at offsets 1 and 2 of both the table read and the table write, and
with every start state tried. A debug copy of the bench, which reads inside
the design and is not committed, showed the states at the timeout:
``cfg_sequencer`` in RELEASE with ``aborted`` 1, ``core_request`` 1,
``core_ack`` 0 and ``apb_in_reset`` 0; ``cfg_bridge``'s request 1 and its
synchronized acknowledge 0; ``apb_slave`` waiting. The old access's slot
acknowledge came 22 to 23 ``clk`` cycles after its copy, two cycles after the
new request had arrived. At 10 ns the old access always ends first and the
run passes on 1.0.

The fix
-------

``eco/rtl.patch`` changes one condition in ``cfg_sequencer``: in RELEASE an
aborted access returns to IDLE without waiting for the request to fall.
The APB reset has already withdrawn that request, and IDLE starts a new
access only once ``apb_in_reset`` is low, by which time the old request has
been low for several ``pclk`` cycles. ``eco/doc.patch`` gives both resets a
minimum of 4 ``pclk`` periods and 4 ``clk`` periods, states that a new access
after ``presetn`` is served once a copied operation ends, and sets the order
of release (design review, C13).

On the patched copy every run of the 1.1 bench passes (11.2 s for all
twelve), and ``signoff run signoff/tse_eco.toml --only lock,design,bench``
passes. ``--only mutants,coverage`` on the same commit (daf8c06) caught 29
of 30 mutants and 19 of 20 in control logic, with 99.8% of lines and 99.0%
of branches covered. Its survivors are ``track_builder.sv:541`` and
``table_access.sv:92``, whose reasons are in the design review (C5); the
1.0 draw's ``cfg_sequencer.sv:56`` is caught by the 1.1 bench.

The change, derived
-------------------

make applies the three patches to a copy of the sources and synthesizes the
copy with the top's own script. ``flow/tse/eco_cones.tcl`` then reads each
netlist in turn and evaluates every endpoint of ``u_cfg_sequencer`` (every
input of its registers and clock gates, and every net that its logic drives
across its boundary) on 64 words of patterns. A source takes pseudo-random
words seeded by its name: a net that crosses the unit's boundary by its
name in the top module, and a register's output by the register's name.
The synthesis renumbers the logic cells of other units when one unit
changes, so their names are never used. Endpoints whose words differ are
the change, and their cones in the patched netlist are cut where a net
computes a function that a net of the 1.0 netlist already computes.

=============================== ============================================
Figure                          Value
=============================== ============================================
endpoints of the unit           423
endpoints changed               3 (``state[0]``, ``state[3]`` and ``core_ack`` D)
cells in their new cones        15
sources of the new cones        21 (6 register outputs, 2 boundary nets, 13 nets of 1.0)
=============================== ============================================

The words only choose what to change. Sign-off's equivalence check proves
the final netlist against the patched synthesis, and its RTL check against
the patched RTL.

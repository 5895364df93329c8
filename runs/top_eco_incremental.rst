Top ECO routed only where it changed
====================================

The top's ECO stage of commit 3fc67a6 destroyed every signal wire after its
repairs and routed the whole top again (35,156 violations at the first
iteration, nine iterations, 50 minutes, 19.5 GB). Every parasitic then
changed after the repairs had been judged on the old ones, and 32 pins of
the input bank came back over the 320 ps slew limit (*Top ECO on the
extracted routed top*). This run tried the ECO that routes only what it
changed, with the input-bank fixes before it.

The run is a working build of the top flow of commits 0043e9b to f5b6270 on
the partition's views of 12e061f (the outline before the 14,950 um2 goal),
so that only the top's changes differ from the runs before it. The stages
ran by make through routing; the ECO stage ran by hand with make's
environment, since its first attempt had failed.

Before the ECO
--------------

Three changes reach the layout before the ECO:

- Synthesis copies each of the 64 exchange output registers, so each group
  has its own (commit 0043e9b). The RTL sends one register to both outputs;
  no merge had happened in synthesis.
- Placement and global-route repair keep 30% of the slew and capacitance
  limits in hand. Placement repair then buffered 346 nets (680 buffers)
  where it had buffered 210 (336).
- The top's row channel is 4.926 um (this build's die is still 2.2 um wider,
  on the old partition).

=========================== ================== ==================
Figure                      scaled, 857ddc5    this run
=========================== ================== ==================
placement setup (SS)        -7.5 ps            +7.3 ps
spine cells after placement 4,144 um2          4,218 um2
slew misses after placement 30                 0
clock tree setup / hold FF  +20.0 / +5.1 ps    +19.8 / +5.1 ps
router iterations           --                 9 (36,637 to 0)
extracted setup (SS)        +4.2 ps            +2.3 ps
extracted hold (FF)         -0.9 ps            +3.3 ps
slew misses, extracted      44                 0
=========================== ================== ==================

The segment buses no longer break the slew limit once routed, so the input
bank's misses are mended where they arose, before any ECO.

First attempt: DRT-1231
-----------------------

With only the changed nets' wires destroyed, the router stopped six minutes
into its first pass::

    [ERROR DRT-1231] Pin u_track_builder/group_id\[0\]\[74\]$_SDFF_PN0_/SE does not have access point

The flop was not among the changed cells; a new or moved cell beside it had
left its SE pin no access among its neighbours' kept wires. Commit f5b6270
routes again the nets of every cell that abuts a changed cell (within
0.5 um in its row and the rows beside it), and runs detailed routing in a
session of its own, which on DRT-1231 destroys the wires of that cell's and
its neighbours' nets and routes again, up to four times.

Second attempt
--------------

::

    before, on 5_2_route.odb:
      slow: setup wns 2.3 ps, tns 0.0 ps, 1 endpoints under 5 ps; hold wns 20.8 ps, ...
      fast: setup wns 147.2 ps, ...; hold wns 3.3 ps, tns 0.0 ps, 2 endpoints under 5 ps
      slew violations 0, capacitance violations 0
    after, on 5_3_eco.odb:
      slow: setup wns 9.6 ps, tns 0.0 ps, 0 endpoints under 5 ps; hold wns 28.3 ps, ...
      fast: setup wns 147.5 ps, ...; hold wns 9.8 ps, tns 0.0 ps, 0 endpoints under 5 ps
      slew violations 0, capacitance violations 0
    cells added 213 (21.90 um2), removed 0, legalized 222
    shift-mode hold under 5 ps: 7 endpoints before, 0 after; 30 delay buffers
    nets routed again 3194 of 33107: 0 at the input's markers, the rest of changed cells and their 1291 neighbours; cells freed after the router stopped 0
    items under the limits or margins: 3 before, 0 after, 0 of them also before
    detailed route: 0 violations, 0 antenna violations

=========================== ================== ==================
Figure                      full reroute,      this run
                            3fc67a6
=========================== ================== ==================
signal nets routed again    every one          3,194 of 33,107
first-iteration violations  35,156             19,235
router iterations           9                  9
detailed routing            50 min             32 min
peak memory of the router   19.5 GB            18.1 GB
slew misses after           32                 0
setup / hold after          +11.7 / +4.1 ps    +9.6 / +9.8 ps
=========================== ================== ==================

No item that the ECO found under its limits or margins returned after the
changed nets were routed and extracted. The router still starts from many
violations, since every kept wire near a new cell is checked again, and the
stage took 39 minutes in all.

The exchange outputs, worst path at SS through the ECO's extraction:

=============== ================================= ==========================
Group           one register a bit (3fc67a6)      a register a group (here)
=============== ================================= ==========================
``xch_w_out``   +22.4 ps (``xch_w_out[57]``)      +83.2 ps (``xch_w_out[7]``)
``xch_e_out``   +20.7 ps (``xch_e_out[16]``)      +32.9 ps (``xch_e_out[22]``)
=============== ================================= ==========================

The east registers still drive the exchange's own logic beside their pins,
so their path keeps the pass buffer that synthesis puts before each output
port.

Not checked on this run: sign-off, flat timing and the final stage, since
the partition under it is not the one at the outline goal. Setup at SS
stays under 15 ps (+9.6 ps), so the taller track-builder region is compared
through detailed routing (*Top: taller track-builder region, routed*).

Both levels from a clean checkout: make signoff
===============================================

``make signoff`` ran in a fresh clone of commit 12e061f with an empty build
folder: the partition from synthesis through its ECO to GDS and views, its
whole sign-off run, the top from synthesis on those views to GDS and
hand-off views, the bump feed-point check, the top's whole sign-off run
(both modes; SS, TT and FF), the project's own checks, the scan shift on the
routed top and the four-state reset run. It took 197.9 minutes on 4 threads
(8 in detailed routing) and ended::

    signoff: final-station passed
    signoff: signoff-station passed
    signoff: final-top passed
    signoff: handoff-top passed
    signoff: check-bump-sources passed
    signoff: signoff-top passed
    signoff: checks FAILED
    signoff: scan-shift-final passed
    signoff: four-state passed
    8 passed, failed: checks

Commit 12e061f carries three changes over the first top run
(``top_route``): the ports of chain 9, the spine's pclk chain, are timed
against pclk in both modes; the neighbours' mask bits, which cancellation
does not read, are listed as unread inputs with that reason; and both
levels place the same tap cell. The last one is what the wells check needed:
sign-off counted the partitions' n-wells in the assembled GDS but their taps
only under a master that the top uses too, and the top had placed the L
flavour where the partition has the R one. A KLayout count on the first
assembled GDS (a scratch script, not kept) had found every one of its 1,884
n-well pieces touching a tap cell.

Partition
---------

The rebuilt partition is the signed-off one: the ECO stage's report is the
same to the tenth of a picosecond (setup +1.4 to +11.4 ps at SS, hold +8.1 to
+11.2 ps at FF, 15 slew misses to none), and its layout picture came out
byte for byte as before. Its sign-off run::

    SIGNOFF PASS tse_station: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` passed as well: every figure equals the committed row of
``runs/signoff.csv``.

Top
---

Clock tree as in ``top_route`` (setup +20.0 ps, hold +15.5 ps at SS on
estimates; hold +5.0 ps at FF). Global routing had no overflow, and repair
there left +21.3 ps of setup. Detailed routing went 34,024, 12,778, 12,130,
1,126, 339, 146, 31, 13, 12, 12, 1, 1 and 0 violations; the spine holds
4,363.6 um2 of cells and 92.8 um2 of taps (34.2% of its rows). Extracted::

    slow: setup wns -34.0 ps, tns -1419.4 ps; hold wns 11.5 ps, tns 0.0 ps
    fast: setup wns 136.0 ps, tns 0.0 ps; hold wns -6.7 ps, tns -6.7 ps
    endpoints failing: setup 188, hold 1

The top's sign-off run::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 140 pins over; worst u_seg_input/_0607_/Y 0.4509 ns (at most 0.32)
    OPEN  slack        33 of 39 items passed
          fail setup/func/SS: -0.03397 ns, u_track_builder/late_valid[0][0]$_DFF_P_/QN to
            u_track_builder/merged[0][6]$_SDFF_PN0_/D; 188 of 11258 endpoints miss
          fail hold/func/FF: -0.006713 ns, u_cfg_sequencer/cfg_req[3]$_SDFF_PP0_/QN to
            u_match_collect/outer_distance[50]$_SDFF_PN0_/SI
          fail removal/shift/SS: -0.05954 ns, presetn to u_apb_reset/u_stage2/SETN; 4 of 4 endpoints miss
          fail removal/shift/TT: -0.048753 ns; removal/shift/FF: -0.03818 ns, rst_n to u_core_reset/u_stage1/RESETN
          fail hold/shift/FF: -0.006713 ns, the same path as hold/func/FF
    OPEN  record       runs/signoff.csv has no row for tse
    SIGNOFF OPEN tse (not signed off): 27 passed; open: slack, electrical, record

Every failure is on the pending list. Against ``top_route``, lvs (wells),
crossings (``scan_out[9]``) and structure (unread exchange bits) now pass,
and so does shift-mode hold at ``scan_in[9]``. Power is 119.6 mW at TT with
pclk at 10 ns, IR drop 0.82% (VSS) at the bump feed points, the clocks
check holds the port registers within 14.6 ps of the mean, drc passes on
154 of the die's 770 windows.

Own checks
----------

``make checks`` failed on flat timing alone, with the top's own misses::

    FAIL setup/func/slow -34.0 ps, tns -1418.9 ps, 188 endpoints failing
    FAIL hold/func/fast -6.7 ps, tns -6.7 ps, 1 endpoints failing
    FAIL hold/shift/slow -60.0 ps, tns -235.5 ps, 4 endpoints failing
    FAIL hold/shift/fast -37.5 ps, tns -148.2 ps, 5 endpoints failing
    pass insertion/clk/slow 471.4 ps at u_mb3/u_store/entry_inner[126]$_DFF_P_/CLK, 30148 sinks
    pass skew/clk/slow 71.4 ps, 400.0 ps at u_mb2/u_store/entry_inner[104]$_DFF_P_/CLK to 471.4 ps
    pass handoff/partition_clock/slow min 199.1 ps, max 208.9 ps, mean 203.8 ps, 4 pins
    pass handoff/sram/slow min 410.3 ps, max 430.8 ps, mean 420.6 ps, 16 pins
    pass utilization/tse_station 52.9%, cells 5605 um2, taps 59 um2, SRAMs 2107 um2 over a core of 14679 um2
    pass hold_buffers/whole 4.6%, 1227 of 26785 um2 of standard cells
    pass slvt/whole 0.0%, 0 of 181676 standard cells
    pass clock_slew/tse/func/slow 112.3 ps at clktree_north_tap/A over 6295 clock pins

The scan shift passed through all ten chains of the routed top (0 wrong
bits in each), and the four-state run ended ``FOUR-STATE PASS`` (0 unknown
control outputs after reset, 4,630 clk and 411 pclk cycles checked).

What is left for the top is the work of an ECO stage on extracted
parasitics (setup, hold, slew, and delay in front of the reset pins that
miss removal in shift), and the estimates that misled repair before routing
(``top_estimates``).

Top ECO on the extracted routed top
===================================

The top routed with the scaled estimates (``top_estimates``) met setup and
left 0.9 ps of hold at FF, 44 slew misses in the input bank and reset
removal in the shift mode (-78.6 ps at SS) at the two reset synchronizers.
``flow/tse/eco.tcl`` (``make eco-top``) repairs these on the extracted
layout, like the partition's ECO stage (``station_eco``). It ran by hand
with the make target's environment on that routed database, in its working
build, with detailed routing on 8 threads.

What it did
-----------

Before the edits it reads the routed top's own extraction, and a session
of its own times the shift mode (both test controls high, clk and pclk
together) and lists every pin under 5 ps of hold or removal::

    shift-mode hold: 7 endpoints under 5 ps, 31 delay buffers

Each such pin got one buffer for every 10 ps it lacked at its worst corner.
Then, on the extracted parasitics (repair estimates only the nets that it
changes)::

    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 26 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final | ... | 10.437 | ... | 0 | u_track_builder/merged\[0\]\[6\]$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 108 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 108 hold buffers.

Only new and resized cells were legalized (88.1 um of displacement in all,
2.7 um at most). Every signal wire was then destroyed and the design routed
again from new guides: 35,156, 12,961, 11,381, 851, 147, 46, 10, 10 and 0
violations over nine iterations, 50 minutes of detailed routing, 19.5 GB at
its peak, and no antenna violation.

The stage stopped after writing its database and extracting it, in the
report that it writes last (a variable that the script never set); the
variable is set in the committed script, and that report has not run
since. The final stage then read the ECO's database::

    slow: setup wns 11.7 ps, tns 0.0 ps; hold wns 19.3 ps, tns 0.0 ps
    fast: setup wns 148.0 ps, tns 0.0 ps; hold wns 4.1 ps, tns 0.0 ps
    endpoints failing: setup 0, hold 0

Sign-off
--------

``signoff run signoff/tse.toml`` on the ECO's final layout (both modes; SS,
TT and FF)::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 32 pins over; worst u_seg_input/_0635_/Y 0.42 ns (at most 0.32),
            u_seg_input/_0588_/Y 0.4172 ns (at most 0.32)
    FAIL  slack        39 of 40 items passed
          fail pending/*: nothing fails under the pending row tse:slack: remove the row
    OPEN  record       runs/signoff.csv has no row for tse
    SIGNOFF FAIL tse (not signed off): 27 passed; failed: slack; open: electrical, record

Every timing item of slack passed: setup +11.7 ps at SS, hold +4.1 ps at FF
in the functional mode, hold +3.6 ps at FF in shift, removal +43.9 ps at SS
in shift (rst_n to ``u_core_reset/u_stage2/SETN``), where it had missed by
78.6 ps. slack failed only because the pending list still held its row,
which is now removed. Power 119.7 mW, IR drop 0.79%, port registers within
17.0 ps of the mean, drc and lvs passed, 4,387.9 um2 of spine cells (10.7 um2
more than before the ECO).

The slew misses, down from 44 to 32, are all in the input bank
(``u_seg_input``): repair_design found and mended 36 on the extracted
parasitics, but it estimates the nets that it changes from placement, and
the nets routed again came out over the limit once more. They need another
round with a slew margin, or buffers placed by hand on those nets.

The project's flat timing over both levels (``make flat-timing``, both
netlists and SPEFs) on this layout passes in each mode and corner::

    pass setup/func/slow 11.4 ps, tns 0.0 ps, 0 endpoints failing
    pass hold/func/fast 4.1 ps, tns 0.0 ps, 0 endpoints failing
    pass hold/shift/slow 19.3 ps, tns 0.0 ps, 0 endpoints failing
    pass hold/shift/fast 3.6 ps, tns 0.0 ps, 0 endpoints failing

``runs/top_scaled.png`` is this layout.

Runs: the flow of commit 3fc67a6 (the ECO's report variable set after the
run, commit 3f8548c), on the routed top of ``top_estimates``, in a build folder
of its own; ``make signoff`` has not been run with the ECO stage.

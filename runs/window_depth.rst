Window depth from the first synthesis
=====================================

The candidate window depth D is the design's sizing parameter (1 to 3
accepted, 2 planned). It was set from the partition's cell count, the depth
whose count comes nearest the planned 26,000 cells per partition winning.

Run
---

``make station-sizes`` synthesized ``tse_station`` at each depth with the
project's synthesis script (Yosys, LVT and RVT, scan-ready flops, SRAMs as
black boxes) and wrote ``build/tse_station/sizes.txt``. Two rounds were made:
the first on the first complete RTL, mapped at the full 891 ps delay target,
and the second after the matcher and correction were restructured for
timing, mapped at a 540 ps target (the first mapping missed the period by
194 ps before placement).

======== ================ ================ ===============
Depth    first round      second round     matcher share
======== ================ ================ ===============
1        31,845           32,930           72%
2        55,934           52,681           78%
3        76,862           73,546           81%
======== ================ ================ ===============

Lines from the second round's ``sizes.txt``::

    module                 depth1    depth2    depth3
    candidate_store         2263      4524      6780
    matcher                23628     41120     59724
    tse_station            32930     52681     73546

Decision
--------

Depth 1 is nearest in both rounds (about 6,000 over the plan; depth 2 is
about 27,000 over). D is 1, and the model, the bench cases and the
specification follow. Only the current crossing takes part in matching, so
previous-crossing matches no longer occur and sector 0 has no sector 11
candidates at all.

The matchers dominate: each of the four selects its six candidates from all
24 store slots. All four receive extrapolations of the same sector in a cycle,
so one window select per partition could serve them; that would take about
8,000 to 9,000 cells off depth 2 (an estimate, not synthesized) and is left
as a known saving. Depth 3 is over the locked ceiling of 52,000 placed cells
in both rounds.

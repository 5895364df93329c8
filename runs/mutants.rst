Surviving mutants: two new bench cases and five unobservable
============================================================

Sign-off's mutant draw of commit 12e061f left seven survivors over both
levels (*Both levels from a clean checkout: make signoff*). Each was read
at its line, and a case was written where some input could tell the mutant
from the specification. The mutant draw, the RTL and the bench are
unchanged; only ``tests/gen_cases.py`` and the cases it writes changed
(commit 44562a8).

Killed
------

``correction.sv:127`` inverts bit 1 of ``ANG_MIN`` in the comparison, so
an angle sum of -1023 already saturates to -1024. The ``latency_crossings``
case now places twelve MB1 seeds, six a lane, in crossings 16 and 17, whose
angle plus alignment offset is -1025, -1024, -1023, 1022, 1023 and 1024.
Each seed finds an MB2 partner, so it leads a track that carries its
corrected angle. Under the mutant the track carries -1024 where the
specification's 11-bit saturation gives -1023.

``candidate_store.sv:35`` for slot 10 shuts the slot's write gate during
reset, so a stale candidate survives a core reset. The ``core_reset`` case
now ends crossing 0 after sector 9 and gives crossings 1 to 7 four cycles
each, so crossing 8 carries tag 0 again. Its sector-10 segments of MB2 and
MB4 are still in the store when the bench drops ``rst_n`` (lines 56 to 79),
and after each reset the sector-9 seeds of crossing 0 compare slot 10 before
anything writes it again. The specification clears the store on reset, so no
track is expected; the mutant sends a four-station track.

The generator checks that the directed tracks appear in the expected output,
and that the model with the old segment left in the store gives a different
output, so the case cannot pass by missing its target.

Not observable
--------------

============================ ==================================================
Mutant                       Reason, from the RTL
============================ ==================================================
``track_builder.sv:541``     ``group_present[i][t]`` is set only when
(``group_valid[i]`` at 1)    ``group_valid[i]`` is: both load in one block with
                             one reset, ``next_group_present`` is the OR of
                             ``winner``, and ``winner`` needs ``leader[i]``.
``cfg_sequencer.sv:56``      The copy registers are reloaded outside IDLE from
(``state == IDLE`` at 1)     ``op_*``, which changes only at an APB start in
                             IDLE or in reset. At the specified clocks the
                             next start comes after the access ends, so each
                             reload writes the same values.
``table_access.sv:92``       Every write enables both table copies in the same
(``command_copy`` at 1)      cycle and both lanes share one reset, so the
                             copies always hold the same word; only words
                             never written could differ, and their content is
                             undefined.
``candidate_store.sv:35``,   After every reset the frame count restarts at 0,
slot 0                       so the first live sample rewrites slot 0 at edge
                             6, before the earliest comparison at edge 10.
``candidate_store.sv:36``,   The valid bit is still cleared by reset, and the
slot 11, inner gate          sectors that could read the old inner prediction
                             in the two edges before the new one arrives (8 and
                             9) do not compare slot 11.
============================ ==================================================

Each mutant was also applied to a scratch copy of the RTL and run through
all twelve bench cases. The two killed ones failed only on the new cases;
the five above passed every case.

Result
------

``signoff run --only bench,mutants`` on commit 44562a8, with folders of
its own::

    tse_station  PASS bench    15 of 15 items passed
                 PASS mutants  all: 100 %, 30 of 30 caught, 1 proved equivalent
                               control: 85 %, 17 of 20 caught
    tse          PASS bench    16 of 16 items passed
                 PASS mutants  all: 96.667 %, 29 of 30 caught, 8 proved equivalent, 1 set aside
                               control: 90 %, 18 of 20 caught, 9 proved equivalent, 1 set aside

============ ========================= =========================
Level        Before (12e061f)          After (44562a8)
============ ========================= =========================
partition    29 of 30, control 16/20   30 of 30, control 17/20
top          29 of 30, control 18/20   29 of 30, control 18/20
============ ========================= =========================

The twelve bench cases take 16.2 s together (``core_reset`` 0.45 s,
``latency_crossings`` 1.24 s).

Reading the sequencer for ``cfg_sequencer.sv:56`` also found a case that no
run covers: if ``presetn`` falls during a table access and a new request
arrives before that access ends, the sequencer waits for the request to drop
while the APB side waits for the acknowledge. At the specified 10 ns pclk
and four-period ``presetn`` minimum the access always ends first; at a
2 ns pclk it would not. It is listed in the design review (C9).

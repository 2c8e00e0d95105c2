Run 123: make signoff from an empty build folder on a new machine, at 6c34fbe
=============================================================================

The machine of runs 120 to 122 was replaced, and with it every build folder. On the new one
(15 cores, 48 GiB), with build/ a link to an empty folder, the partitions were built first with
``make -k -j 3 handoff-partitions`` at 266313b (08:32 UTC, 2026-12-22), the first step of
``make signoff``; ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` followed at 6c34fbe (12:45
UTC), which changes only the README. CI ran beside the partitions' first 22 minutes.

Partitions
----------

All three built from the repository to GDS and views, 4 threads each side by side, then the
slice's closing ECO on 8. Detailed routing ended with 0 violations in each, and took longer than
in run 023 (1 h 10 to 1 h 26), with CI and the other two partitions beside it:

==============  ====================  =====================  ==========================
Level           Detailed routing      Final report, setup    Against run 023
==============  ====================  =====================  ==========================
tlu_slice       6,232 s               +32.00 ps              the same
tlu_fetch       6,656 s               +24.03 ps              the same
tlu_fetch_r2    6,942 s               +14.85 ps              (run 302's base flow)
==============  ====================  =====================  ==========================

The slice's ECO repeated run 022's rounds: 1,018 hold cells in the first round and 24 in the
check round, both routed to 0 violations.

Sign-off of the partitions, in ``make signoff`` (build/signoff, ``--record``), the tool's last
lines::

   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tlu_fetch_r2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Their record checks wrote 22 figures each to runs/signoff.csv, and the file came out unchanged:
the same figures as runs 023 and 120 (fetch setup +40.1 ps, hold +4.4 ps, 146.38 mW; revision
two +14.3 / +12.5 ps, 146.67 mW). DRC passes on the GDS with M4 over the register files'
supply pins (3 of 3 items; 1,253 s and 1,542 s), as do IR, LVS, slack (36 of 36) and mutants.
Two more runs without ``--record`` went into build/signoff_s11 while the slice's ECO ran: the
fetch partition's gave SIGNOFF PASS with 28 passed (record 24 of 24), and revision two's the
same (28 passed).

The slice, after them in the same make signoff::

   SIGNOFF PASS tlu_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

with the figures of runs 023 and 118 (setup +31.7 ps, hold +7.3 ps, 47.07 mW, cell area
5,652.6 um2); runs/signoff.csv came out unchanged after all three.

The tops
--------

Both tops started from their synthesis at 12:45 UTC, on 8 threads (revision one) and 4
(revision two), with the grid of run 121 in their ECO report stage. Their global routes
repeated runs 115 and 405 (``5_report.log``):

==============================  ======================  ======================
Global route                    Revision one            Revision two
==============================  ======================  ======================
Overflow                        181                     705
Setup, SS                       -0.9 ps                 +11.2 ps
Hold, FF                        -20.7 ps                -16.9 ps
Insertion and skew, SS          552.4 ps, 107.9 ps      555.6 ps, 106.2 ps
==============================  ======================  ======================

The skew and hold figures are those before the closing ECO, which trims the clock and repairs
hold (runs 116 and 405). When this record was written both tops were in detailed routing
(revision one from 13:14 UTC, revision two from 13:20). A session's end stops every run, so their closing ECOs, hand-off entries, sign-off
runs and the project's own checks of this make signoff are not in this record.

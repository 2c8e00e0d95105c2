Run 023: every partition rebuilt from the repository by ``make signoff``
=========================================================================

On a new machine with an empty build folder, ``make signoff`` was started at 2b70c3a. Its first
step, ``make -k -j 3 handoff-partitions``, built the three partitions side by side from the
committed files: the slice with its closing ECO (``eco-tlu_slice``), the fetch partition of
revision one and that of revision two, each to GDS and its LEF and Liberty views, 4 threads a
level and 8 for the slice's ECO rounds. It was the first build with the partitions' stage chain
passing its placement database on (3543535).

Detailed routing converged to 0 violations in every partition, all three at once on 4 threads
each: the slice in 1 h 10 min, the fetch partition in 1 h 19 min and revision two's in 1 h 26 min.
The final reports repeat the earlier runs: the slice's base flow +32.00 ps (run 022: +32.0), the
fetch partition +24.03 ps (run 021: +24.0).

The slice's closing ECO (8 threads) repeated run 022's rounds: round one split its clock leaves
and added 1,018 hold cells, and routed in 42 minutes; the check round found 24 hold endpoints on
its routed extraction, added 24 cells, and routed to 0 violations::

   [INFO RSZ-0032] Inserted 1018 hold buffers.
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The partitions' clock arrival at SS, driven by the top's tap cell, is what the specification
gives (flow/tlu_top/partition_latency.tcl): slice 215.0 to 288.3 ps, fetch partition 236.9 to
301.9 ps.

Sign-off of the fetch partitions
--------------------------------

While the slice's ECO ran, the two fetch partitions were signed off into folders of their own
(``signoff run signoff/tlu_fetch.toml -j 3 --out build/fetch/signoff_s7``, and
``signoff/tlu_fetch_r2.toml`` into ``build/fetch/signoff_r2_s7``; ``make signoff`` runs them
again into build/signoff)::

   SIGNOFF PASS tlu_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tlu_fetch_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Both runs compared their figures with runs/signoff.csv (``record``, 24 of 24 items) and passed.

==========================  ================  ================  =====================  =====================
Figure                      Fetch, run 022    Fetch, run 023    Fetch rev. 2, run 302  Fetch rev. 2, run 023
==========================  ================  ================  =====================  =====================
Setup slack at SS           +40.1 ps          +40.1 ps          +14.3 ps               +14.3 ps
Hold slack at FF            +4.4 ps           +4.4 ps           +12.5 ps               +12.5 ps
Port registers from mean    32.6 ps           32.6 ps           26.7 ps                26.7 ps
Clock pin slew at TT        30.3 ps           30.3 ps           30.0 ps                30.0 ps
IR drop VDD / VSS           0.62% / 0.58%     0.60% / 0.57%     0.54% / 0.54%          0.54% / 0.54%
Cell area (without macros)  4,240.1 um2       4,240.1 um2       4,402.7 um2            4,402.7 um2
==========================  ================  ================  =====================  =====================

The fetch partition's IR figure on VDD is 0.02 points lower than run 022's, with every other
figure and the power (146.38 mW) the same; the cause was not looked into, since both are well
inside the 1% limit.

Sign-off of the slice
---------------------

``signoff run signoff/tlu_slice.toml -j 3 --out build/slice/signoff_s7``, beside the tops'
builds::

   SIGNOFF PASS tlu_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

==========================  ================  ================
Figure                      Slice, run 022    Slice, run 023
==========================  ================  ================
Setup slack at SS           +31.7 ps          +31.7 ps
Hold slack at FF            +7.3 ps           +7.3 ps
Port registers from mean    25.1 ps           25.1 ps
Clock pin slew at TT        49.9 ps           49.9 ps
Worst data slew at SS       0.284 ns          0.284 ns
IR drop VDD / VSS           0.94% / 0.95%     0.94% / 0.95%
Cell area (without macros)  5,652.6 um2       5,652.6 um2
==========================  ================  ================

With the same thread counts, all three partitions repeat the figures of their recorded runs (the
slice run 022, the fetch partition runs 021 and 022, revision two's run 302), but for the fetch
partition's IR figure on VDD noted above.

``make signoff`` then signed off the three partitions again itself, one after another on 4
threads while the tops built (``build/signoff/tlu_fetch``, ``tlu_fetch_r2``, ``tlu_slice``)::

   SIGNOFF PASS tlu_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tlu_fetch_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tlu_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

The top of revision one that it then built repeats run 115 up to its ECO: the same final
report (setup -106.2 ps and -239.2 ps of total slack at SS before the ECO, hold +3.2 ps at FF)
and the same 4 router violations at ``u_fetch/scan_en``, in 33 minutes of detailed routing on 8
threads.
The top of revision two, built beside it on 4 threads, repeats run 402 up to its ECO: setup
-43.1 ps and -92.0 ps of total slack at SS before the ECO, hold +2.4 ps at FF, and the same 12
router violations, in 67 minutes of detailed routing.

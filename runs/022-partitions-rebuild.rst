Run 022: partitions of revision one rebuilt from the repository
===============================================================

Both partitions of revision one were built again from committed files on a new machine, with
nothing carried over (``make eco-tlu_slice views-tlu_fetch``, 4 threads a level, side by side
with revision two's fetch partition). The fetch partition repeats run 021 to the picosecond.
The slice's base flow came out close to run 016 (final report setup +32.0 ps against +34.4),
and its closing ECO was run on 8 threads instead of 4, because each of its two rounds routes the
whole slice again (``ECO_CORES`` in flow/stages/slice_eco.mk). Round one split 3 clock leaves
(7 in run 019) and added 1,018 hold cells; it routed in 50 minutes, and the check round, which
added 24 more, in 60 minutes, both to 0 violations::

   [INFO RSZ-0032] Inserted 1018 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

::

   signoff run signoff/tlu_fetch.toml -j 4 --out build/fetch/signoff_s3
   SIGNOFF PASS tlu_fetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run signoff/tlu_slice.toml -j 4 --out build/slice/signoff_s3
   SIGNOFF PASS tlu_slice: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

Both runs compared their figures with the records of runs 019 and 021 and passed.

===========================  ===============  ===============  ===============  ===============
Figure                       Slice, run 019   Slice, run 022   Fetch, run 021   Fetch, run 022
===========================  ===============  ===============  ===============  ===============
Setup slack at SS            +34.9 ps         +31.7 ps         +40.1 ps         +40.1 ps
Hold slack at FF             +6.7 ps          +7.3 ps          +4.4 ps          +4.4 ps
Port registers from mean     20.9 ps          25.1 ps          32.6 ps          32.6 ps
Clock pin slew at TT         44.5 ps          49.9 ps          30.3 ps          30.3 ps
Worst data slew at SS        0.287 ns         0.284 ns
IR drop VDD / VSS            0.95%            0.94% / 0.95%    0.62% / 0.58%    0.62% / 0.58%
Cell area (without macros)   5,691.8 um2      5,652.6 um2      4,240.1 um2      4,240.1 um2
Utilization                  44.79%           44.5%            48.1%            48.1%
===========================  ===============  ===============  ===============  ===============

The slice's figures differ from run 019 because the ECO's routes changed with the thread count,
and its base flow already differed slightly in the final report. Hold at FF stays short of the
8 ps aimed at for flat timing in both partitions; sign-off passes both. Utilization is from
``scripts/floorplan_check.py`` on the final databases.

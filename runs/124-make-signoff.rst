Runs 124 and 408: make signoff from an empty build folder, every level judged
==============================================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` at e86d617 (2026-12-22), on a new machine (15
cores, 48 GiB) with build/ a link to an empty folder. Run 124 is the whole run and revision one's
top in it; run 408 is revision two's top in it. The README and run records of commit 9d4c705 and
after change no input of the build. Its table of verdicts (``build/signoff/summary.tsv``)::

   signoff: FAIL (2 of 32 rows)

The two failing rows are the tops, SIGNOFF OPEN on the throughput goal alone, which is on the
pending list; the other 30 rows pass (below).

It was first started at 15:57 UTC at af8213c, and stopped by hand at 16:01, with the partitions
in their floorplans, to start again at e86d617, whose only change is the scheduling of the tops'
sign-off runs (below). At 16:31 a probe of detailed routing at another thread count, run beside
it on a copy of the slice, took the machine's memory, and the kernel killed the slice's own
detailed routing (``Out of memory: Killed process ... openroad.bin``, 13.1 GB resident). The
three partitions' detailed routing takes 13.2 to 13.7 GB each, so nothing else large may run
beside them. ``make signoff`` was stopped and started again at 16:37, and resumed from the
finished stages (every partition through global routing); the times below are from that start.
The probe was stopped and not repeated: whether detailed routing comes out the same at another
thread count was not learnt. Before it, the slice's global placement, run again on a copy at 3
threads, gave a database byte for byte equal to the 4-thread one.

Build
-----

From the stage files' times (``build/flow/LEVEL/*.done``), UTC:

==============================  =========================================================
Stage                           Time
==============================  =========================================================
Partitions, detailed routing    16:37 to 17:13 (slice), 17:16 (fetch), 17:18 (fetch r2):
                                35 min 40 s to 40 min 13 s on 4 threads each (``Elapsed`` in
                                ``5_2_route.log``), 0 violations in each
Slice's closing ECO             17:15 to 17:57, both rounds; its views at 17:58
Revision one's top              17:58 synthesis to 18:52 views and hand-off entry (detailed
                                routing 18:12 to 18:24, ECO 18:26 to 18:51)
Revision two's top              17:59 to 19:12 (its ECO from 18:38)
==============================  =========================================================

Detailed routing took about a third of the time of run 123 (6,232 to 6,942 s there), on a machine
of the same kind with CI beside it for the first 22 minutes; whether that machine was slower
was not measured. The whole run took 3 h 31 min from the second start to the table of verdicts
(20:08).

What each level repeated:

- Partitions: runs/signoff.csv came out unchanged for the slice and both fetch partitions after
  their ``--record`` runs, so every recorded figure is that of runs 023, 120 and 123.
- Revision one's top: global route with overflow 181, setup -0.9 ps and hold -20.7 ps before its
  ECO, detailed routing with 4 violations (run 115's figures), then the ECO report stage with the
  grid of 54dd09e: setup +10.0 ps at SS, hold +8.7 ps at FF (``eco_report.log``), as in run 122.
- Revision two's top: overflow 705 and the clock of run 405; after its ECO with the grid, setup
  +24.5 ps, hold +9.2 ps, as in run 407.

Sign-off of the partitions
--------------------------

Each on 4 jobs, one after another beside the tops' build::

   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tlu_fetch_r2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tlu_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

DRC passes in each, the fetch partitions' on their GDS with M4 over the register files' supply
pins.

Sign-off of the tops
--------------------

Each started as soon as its own hand-off entry and the partitions' reports were written (the
scheduling of e86d617), on 7 jobs: revision one's at 18:52, beside revision two's ECO; revision
two's at 19:13. The tool's last lines::

   SIGNOFF OPEN tlu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN tlu_top_r2 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

This is the first run in which the tops' DRC and IR pass. From each ``report.json``:

==============================  ==================================  ==================================
Group                           Revision one (124)                  Revision two (408)
==============================  ==================================  ==================================
drc                             PASS, 3 of 3, 1,970 s: 0 markers    PASS, 3 of 3, 1,804 s: 0 markers
                                beyond the stock ones in 212 of     beyond the stock ones in 202 of
                                1,056 windows (138,112 stock        1,008 windows (132,376 stock
                                markers in 19 rules, not judged)    markers in 19 rules, not judged)
ir                              PASS, VDD 1.3506 %, VSS 1.6746 %    PASS, VDD 1.7543 %, VSS 1.4373 %
                                (at most 2)                         (at most 2)
slack                           setup +10.0 ps at SS, hold +8.7 ps  setup +24.5 ps at SS, hold +9.2 ps
                                at FF                               at FF
clocks                          16 of 16; port skew at most 35.6    16 of 16; port skew at most 29.6
                                ps (FF), clock-pin slew 31.9 ps     ps (FF), clock-pin slew 36.2 ps
routing                         0 violations, 0 of 14,089 nets      0 violations, 0 of 14,129 nets
                                open                                open
levels                          tlu_fetch and tlu_slice say PASS    tlu_fetch_r2 and tlu_slice say PASS
goals                           OPEN: bench_tile_cycles 32.14       OPEN: the same
                                (at most 32), the pending row
==============================  ==================================  ==================================

The DRC's passing of the M4.W.3 rule at the register files confirms what run 120's clips showed:
with the fetch partitions' GDS drawing M4 over those supply pins (8887464), the 1,755 and 1,496
markers of runs 118 and 405 are gone, and the grid of 54dd09e added none. The IR figures are
those of run 121's probe and runs 122 and 407. LVS, electrical, equivalence, bench, gate-level
simulation, coverage and mutants (28 of 30 and 19 of 20 caught, the three survivors of run 202)
pass as before. The record check wrote 23 figures of each top to runs/signoff.csv; against runs
118 and 405 only these changed, by the grid: hold slack 8.763 to 8.738 ps and power 343.494 to
343.495 mW (revision one); setup slack 22.107 to 24.526 ps, hold 9.380 to 9.247 ps and power
344.099 to 344.101 mW (revision two).

The project's own checks
------------------------

All 23 pass (``build/signoff/summary.tsv``):

==============================  ==================================  ==================================
Check                           Revision one                        Revision two
==============================  ==================================  ==================================
scan_shift                      PASS, 24 chains, 32,509 flops       PASS, 24 chains, 32,509 flops
reset_x                         PASS, 0 unknown control outputs     PASS, the same
                                in 256 cycles after reset
flat_timing, func               setup +10.0 / +176.7 ps, hold       setup +24.5 / +185.7 ps, hold
(SS / FF)                       +0.8 / +6.7 ps                      +15.5 / +5.1 ps
flat_timing, shift              hold +43.8 / +8.7 ps                hold +47.7 / +15.3 ps
clock_insertion (SS / FF)       539.7 / 342.3 ps, skew 95.8 /       538.5 / 345.0 ps, skew 87.8 /
                                98.4 ps                             79.1 ps
ir_spread                       VDD 0.49 %, VSS 1.62 %              VDD 0.51 %, VSS 1.06 %
floorplan_check                 PASS: slice, fetch, top             PASS: fetch r2, top r2
slvt_share                      slice 0.2 %, fetch 0.4 %, top       fetch r2 0.4 %, top r2 2.1 %
                                1.0 %
channel_width                   13 plain channels, 0 over 10 um     the same
blackbox_clearance              PASS                                PASS
pin_compare                     (the reference)                     PASS, 0 pins moved or reordered
==============================  ==================================  ==================================

Picture
-------

runs/124-tlu_top-layout.png: revision one's top from its final GDS
(``flow/common/layout_picture.py``; M3 to M5 and the outline, so the grid above M6 is not drawn).

The build folder of this run is not committed; it holds 12 GB of sign-off output under
build/signoff alone.

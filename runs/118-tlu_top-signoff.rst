Run 118: make signoff at f1d5a69, both tops recorded
====================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` (``scripts/signoff_all.sh``), started at f1d5a69
on 2026-12-22 at 00:27 UTC on the build folder of the previous session, ended at 04:08 UTC with
``signoff: FAIL (2 of 32 rows)``; its table is build/signoff/summary.tsv. ``SIGNOFF_RECORD=1``
is new at f1d5a69: every ``signoff run`` of the table writes its level's figures to
runs/signoff.csv (``--record``).

What was built
--------------

- Partitions: nothing to rebuild; ``make handoff-partitions`` found every stage up to date.
- Revision one's top: its clock stage's script had changed at 4920e8c (revision two's SLVT
  chains), so make ran the clock stage again on 8 threads. Its database came out with the same
  checksum as run 117's, so route, detail route, final and the first ECO round stood; the ECO
  check round ran again, since ``eco_fast_trim.tcl`` had changed too, and its database also
  came out with run 117's checksum (``48795a58...`` of ``6_1_check.odb``), so the report, the
  GDS and the views stood. Run 118 is therefore run 117's database, rebuilt from the repository
  at this commit.
- Revision two's top: run 405's folder, which the previous session had built in a separate
  checkout of 4920e8c and copied in, up to date at every stage.
- ``make handoff``: 60 files, none absent (the ``handoff`` row, which failed at f94500c for want
  of the tops' views, passes).

Sign-off
--------

The three partitions: SIGNOFF PASS, as in run 023 and the previous ``make signoff``. The
slice's recorded figures were renewed by ``--record`` (cell area 5,691.75 to 5,652.58 um2,
setup slack 34.9 to 31.7 ps, hold 6.7 to 7.3 ps, power 47.11 to 47.07 mW, wire length 221,579 to
221,143 um: the slice's ECO database against the figures first recorded before its ECO, each
within the record's 2%); the two fetch partitions' figures came out unchanged.

Both tops, the tool's last lines::

   SIGNOFF FAIL tlu_top (not signed off): 26 passed; failed: record; open: ir, drc, goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL tlu_top_r2 (not signed off): 26 passed; failed: record; open: ir, drc, goals; not applicable: frozen, antenna, rebuilt, faults

Each top's record check wrote its 23 figures to runs/signoff.csv and then failed on the pending
row that had waited for them::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row tlu_top*:record:run: remove the row
           note: 23 figures were written to runs/signoff.csv, not compared

The row is removed, so both tops' verdict under the pending list as it stands is SIGNOFF OPEN
on IR, DRC and the goal. The 26 groups that passed in each: lock, placement, grid, size,
structure, crossings, design, equiv, parasitics, electrical (13 of 13), slack (30 of 30),
corners, rtl, macros, bench, clocks (16 of 16), constrained, exceptions, routing, gatesim (24
of 24), sdc, coverage, power, mutants, lvs, levels.

The open groups, under their rows, tried again with signoff 1.6d::

   tlu_top     OPEN  ir     fail drop/VDD: 6.6344 % (at most 2), 46.4 mV at u_fetch (109.512, 422.637)
                            fail drop/VSS: 3.0231 % (at most 2), 21.2 mV at u_fetch (109.512, 422.253)
               OPEN  drc    fail rule/M4.W.3: 1755 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
                            note: the deck ran on 212 of the die's 1056 windows; --seed draws others
               OPEN  goals  fail bench_tile_cycles: 32.14 (at most 32)
   tlu_top_r2  OPEN  ir     fail drop/VDD: 5.9597 % (at most 2), 41.7 mV at u_fetch (104.112, 422.637)
                            fail drop/VSS: 4.2377 % (at most 2), 29.7 mV at u_fetch (104.112, 422.253)
               OPEN  drc    fail rule/M4.W.3: 1496 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
                            note: the deck ran on 202 of the die's 1008 windows; --seed draws others
               OPEN  goals  fail bench_tile_cycles: 32.14 (at most 32)

``scripts/blackbox_markers.py`` on each top's ``drc/violations.txt`` with its ECO GDS:
``32 black boxes; M4.W.3: 1755 markers within 0.2 um of one, 0 elsewhere`` and ``... 1496
markers ...``, PASS on both. The DRC took 5,946 s and 5,937 s on 6 threads, the mutants 1,425 s
(28 of 30 and 18 of 20 caught, the bench before run 202).

Figures from the reports (report.json of each):

==============================  =======================  =======================
Figure                          Revision one (run 118)   Revision two (run 405)
==============================  =======================  =======================
Setup slack, func, SS           +10.0 ps                 +22.1 ps
Hold slack, func, FF            +8.8 ps                  +9.4 ps
Port registers from the mean    34.7 ps                  29.4 ps
Clock pin slew at TT            31.9 ps                  36.2 ps
Power                           343.5 mW                 344.1 mW
Utilization                     81.7%                    85.1%
Router violations               0                        0
==============================  =======================  =======================

The project's own checks (build/signoff/summary.tsv), all PASS::

   revision one                                          revision two
   flat_timing: func SS setup +10.0 ps, hold +0.2 ps      func SS setup +22.1 ps, hold +14.3 ps
   flat_timing: func FF setup +177.4 ps, hold +6.7 ps     func FF setup +187.8 ps, hold +6.5 ps
   flat_timing: shift SS hold +43.9 ps, FF hold +8.8 ps   shift SS hold +47.7 ps, FF hold +15.3 ps
   clock_insertion: SS 539.6 ps, skew 96.3 ps             SS 537.1 ps, skew 90.0 ps
   clock_insertion: FF 341.6 ps, skew 97.8 ps             FF 342.1 ps, skew 76.3 ps
   ir_spread: VDD 0.49%, VSS 1.62%                        VDD 0.51%, VSS 1.06%
   scan_shift: 24 chains, 32509 flops                     24 chains, 32509 flops
   reset_x: 0 unknown control outputs in 256 cycles       the same

and for each level: the floorplan check of all five, SLVT share (slice 0.2%, fetch 0.4%, top
1.0%, fetch revision two 0.4%, top revision two 2.1%), channel widths (13 plain channels, none
over 10 um, both tops), black-box clearance (both tops) and the pin comparison of the two tops
(0 moved or reordered). Thirty of the 32 rows pass; the two that fail are the tops' sign-off
rows above.

Runs 127 and 411: make signoff from a fresh clone at b8ba299, unfinished
=========================================================================

The third attempt at release 1.0's run: ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` from a
fresh clone (/var/cache/saola-tlu/rel4) with build/ a link to an empty folder, on the machine of
2026-12-23's second session (15 cores, 48 GiB). Run 127 is the whole run and revision one's top
in it; run 411 is revision two's top in it. b8ba299 holds the HOLD mend of the descriptor port
(89b0dc7) and two changes to the top's ECO (b8ba299): a repeater part way to the far loads of
the nets that the check round's slew repair makes (``flow/tlu_top/far_repeaters.tcl``), and the
partitions' views derated early by 15% for the ECO's hold repair.

The run did not end within the session: the partitions took 3 h 45 min to their views, against
1 h 35 min in run 126 from the same scripts, and when this record was written, at the
session's six hours, revision one's top was in its ECO's first round and revision two's in
detailed routing; the end of the session stops the run. It makes no release and no verdict on either top; the tops' figures of
the README remain those of runs 126 and 410, which were built from the RTL before the HOLD mend.

Timeline (UTC)
--------------

- 18:53, start at b8ba299 from the new clone and an empty folder. CI ran beside it from 19:02 to
  19:27 (25 min, against 9 min alone).
- Partitions, the three side by side (stage ends from the build folder's ``.done`` files):

  ============== ======= ======= ============== ================ ======================
  Stage end      slice   fetch   fetch, rev. 2  Run 126, slice   Note
  ============== ======= ======= ============== ================ ======================
  synthesis      18:54   18:54   18:55          \                fetch r2: netlist
  legal place    19:08   19:06   19:07          \
  clock tree     19:13   19:16   19:19          \
  global route   19:26   19:28   19:43          \
  detail route   20:46   20:55   21:16          05:22 (0 h 49)   slice: 1 h 53 from start
  final          20:52   21:02   21:22          \
  views          22:38   21:04   21:25          06:08 (1 h 35)   slice: after its ECO
  ============== ======= ======= ============== ================ ======================

  The slice's closing ECO ran from 20:52 to 22:35 (first round to 21:44, check round to
  22:33): its first round's detailed routing ended with 0 violations, and its report gives
  setup +37.7 ps and hold +7.3 ps.
- Partition sign-off runs, one after another on 4 jobs: ``tlu_fetch`` SIGNOFF PASS (27 passed;
  setup +40.1 ps, hold +4.4 ps, as in runs 125 and 126), ``tlu_fetch_r2`` SIGNOFF PASS (27
  passed), then ``tlu_slice`` SIGNOFF PASS (28 passed; setup +31.7 ps, hold +7.3 ps), ending
  at 23:52. Their figures in runs/signoff.csv are the same as run 126's.
- Tops from 22:38: both through the clock stage and global routing by 23:28. Revision one's
  detailed routing ended at 23:37 with 4 violations, which its ECO's reroute takes up, and its
  final report at 23:41 gives setup +11.4 ps at SS and hold +6.1 ps at FF on the views; its
  ECO's first round was running when this record was written. Revision two's detailed routing
  was then at 24 violations.

Peak memory, sampled every 30 s with ``free``: 40,448 MB in use at 20:21, with the three
partitions in detailed routing.

The tops before their ECO
-------------------------

From the clock stage's log (``Clock:`` lines, placement estimate at SS) and the global route's
report (``5_report.log``), both with the mended RTL:

==============================  ==================================  ==================================
Figure                          Revision one (127)                  Revision two (411)
==============================  ==================================  ==================================
insertion, skew at SS,          530.8 ps, 77.2 ps                   537.1 ps, 80.1 ps
estimated at the clock stage
global route, wire overflow     192 (run 126: 201)                  585 (run 410: 921)
global route, setup at SS       -5.2 ps (-5.2 in all)               -51.9 ps (-116.8 in all)
global route, hold at FF        -13.5 ps (-42.0 in all)             -21.8 ps (-75.2 in all)
==============================  ==================================  ==================================

The ECO rounds, which repair setup and hold on the routed extraction and where the two changes of
b8ba299 act, did not end in either top.

What was not run
----------------

- Revision two's detailed routing to its end; both tops' ECO rounds, ECO reports, views,
  hand-off entries and sign-off runs, and every own check (flat timing, clock insertion, scan shift, reset run, IR
  spread, floorplan, SLVT share, channels, clearance, pin comparison).
- So neither change of b8ba299 has been seen to act on the design, and the HOLD mend has been
  laid out only as far as revision one's routed top before its ECO and revision two's global
  routing.

Open after this run
-------------------

- Release 1.0: one whole ``make signoff`` from an empty folder at one commit. On this machine
  the partitions alone took 3 h 45 min, so the whole run needs more than one session's six
  hours, unless the machine is as fast as run 126's.
- Revision two's slew miss, flat hold at FF and skew at SS of run 410 remain open until a run
  reaches the tops' sign-off.

Later in the session (after the landing above)
----------------------------------------------

The run went on after this record was first committed. At 01:39:

- Revision one's top: ECO rounds to 00:06 and 00:31, final report 00:38 (setup +35.8 ps at SS,
  hold +12.4 ps at FF on the views, 0 clock pins over 60 ps at TT), views 00:40. Its sign-off run
  from 00:40 had passed 25 groups (placement, size, grid, structure, design, equiv, rtl,
  crossings, parasitics, electrical, slack, corners, macros, routing, bench, clocks,
  exceptions, constrained, gatesim, sdc, power, coverage, ir, mutants, lvs) and was in DRC.
- Revision two's top: ECO rounds to 00:34 and 01:10, final report 01:15 (setup +27.8 ps at SS,
  hold +12.5 ps at FF on the views, against +2.1 / +7.9 ps in run 410), views 01:17. Its
  sign-off run had passed 24 groups, electrical among them: run 410's slew miss does not recur.
  lvs, drc and the goals were still running.
- In both check rounds ``far_repeaters`` inserted no buffer (``ECO check round, far repeaters:
  0``): the slew repair made no net with a load beyond 120 um, so the far-repeater step did not
  act, and the slew result above does not test it. ``eco_hold_routed.tcl`` added no delay cell.
- The project's own checks (flat timing, clock insertion and the rest) run after both sign-off
  runs and had not started; revision two's flat hold and skew are therefore not yet measured
  with the views' early derate.
- 02:09: revision one's top is **SIGNOFF OPEN** on the throughput goal alone (27 passed; DRC
  passed), the same verdict as run 126, now with the HOLD mend. Revision two's sign-off run was
  still running at 02:11, and the own checks had not started.

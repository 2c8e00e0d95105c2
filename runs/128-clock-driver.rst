Run 128: revision one's top from its ECO check round at b6da32c, with slice_rst_n[0]'s clock driver in SLVT
===========================================================================================================

Run 127 left revision one's skew at SS at 108.0 ps against 100, on flat timing through the
partitions: ``slice_rst_n[0]`` sits alone behind ``clock_split_0`` at the west end of the
distribution strip, 135 um from its parent buffer, and its clock came at 550.9 ps
(runs/127-make-signoff.rst). b6da32c adds a step to the top's ECO check round: a level whose flow
folder has ``clock_drivers.txt`` swaps the buffers named there to another cell of the same
footprint (``flow/tlu_top/eco_clock_drivers.tcl``). Revision one's file swaps that register's
driver to the SLVT BUFx8; revision two has no such file, so its check round's inputs change only
by the far-repeater script's error message of 3f5e573.

The run is ``make -k -j 2 handoff-entries`` on run 127's folder after the clone was brought to
b6da32c, then ``make signoff SIGNOFF_KEEP="tlu_slice tlu_fetch tlu_fetch_r2 tlu_top_r2"
TOP_JOBS=12``. The make rebuilt both tops' check rounds, since far_repeaters.tcl is an input of
both, and revision one's report, GDS and views after it. Revision two's check round wrote a
database with the same SHA-256 as in run 411
(``0c7085706ab256b68f790d1690cf68d2100b3ab529c06c6d8ebb7fb7b8de7f1b``), so nothing after it was
made again, and its sign-off run of run 411 was kept. The partitions' sign-off runs were kept too.

The check round's log::

   Clock drivers: clock_split_0 from BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_SL, slice_rst_n[0]$_DFF_P_ clock 551.6 to 516.1 ps

(timed on the top with the partitions' views at SS, on the first round's extraction).

Timeline (UTC, 2026-12-24)
--------------------------

- 04:10 to 04:49, the make: both check rounds (revision one on 8 threads, revision two on 6),
  then revision one's report, GDS and views. Largest process 10.1 GB.
- 04:57 to 05:54, revision one's sign-off run on 12 jobs.
- 05:54 to 07:03, the own checks of both revisions. The whole ``make signoff`` took 2 h 7 min
  (``/usr/bin/time``; largest single process 9.0 GB, 13,175 MB in use at most).
- CI ran beside the own checks at b6da32c from 05:59: 19 checks pass, in 22 min 9 s.

Results
-------

The tool's last line for revision one's top::

   SIGNOFF OPEN tlu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

As in run 127, the goal alone is open (``fail bench_tile_cycles: 32.14 (at most 32)``).

==============================  ==================================  ==================================
Revision one's top              Run 127 (b8ba299)                   Run 128 (b6da32c)
==============================  ==================================  ==================================
ECO report, setup SS / hold FF  +35.8 / +12.4 ps                    +34.4 / +12.5 ps
sign-off setup, func, SS        +34.1 ps                            +32.6 ps
sign-off hold, func, FF         +12.4 ps                            +12.5 ps
port skew, func, SS / FF        21.6 / 26.5 ps                      21.5 / 26.5 ps
clock-pin slew at TT            34.8 ps                             35.3 ps
IR, VDD / VSS                   1.35 % / 1.14 %                     1.35 % / 1.14 %
DRC stock markers               138,577 in 212 windows              138,632 in 212 windows
flat timing, func, SS           setup +12.4, hold +14.7 ps          setup +12.6, hold +11.1 ps
flat timing, func, FF           setup +189.5, hold +6.7 ps          setup +189.0, hold +6.7 ps
``scan_en``, top, SS            setup +3,181.1, tree 1,558.1 ps     setup +3,184.8, tree 1,555.3 ps
clock insertion, SS             550.9 ps, **skew 108.0 ps**         521.9 ps, skew 79.0 ps
clock insertion, FF             343.8 ps, skew 80.7 ps              343.0 ps, skew 79.9 ps
IR, power spread along pins     0.49 % / 0.66 %                     0.49 % / 0.66 %
==============================  ==================================  ==================================

The latest sink at SS is now ``u_half_scoreboard/half_freed`` at 521.9 ps, and
``slice_rst_n[0]`` no longer leads; the earliest is the same FIFO register of ``u_slice2`` at
442.9 ps. The placed cells are the same in number as in run 127, 12,789, and by the step that
added them (``scripts/cell_count.py``).

The table of verdicts of ``make signoff`` (``build/signoff/summary.tsv``)::

   signoff: FAIL (2 of 32 rows)

The two failing rows are ``tlu_top`` and ``tlu_top_r2``, SIGNOFF OPEN on the goal. The other 30
pass: build, hand-off (0 entries absent), the three partitions and revision two's top (kept from
run 127), scan shift, the reset run, flat timing, clock insertion and IR with the power spread
along the pins at both revisions, floorplan and SLVT share at all five levels (slice 0.2 %,
fetch 0.4 %, top 1.8 %, fetch r2 0.4 %, top r2 1.9 %), 13 plain channels none over 10 um and
black-box clearance at both tops, and the pin comparison::

   pin_compare: 1398 pins ({'north': 588, 'east': 123, 'south': 557, 'west': 130}), east edge moved -10.679 um
   pin_compare: PASS (0 moved or reordered)

Revision two's own checks ran here on run 411's database:

==============================  ==================================
Own check                       Revision two (411, checked in 128)
==============================  ==================================
flat timing, func, SS           setup +13.3, hold +17.0 ps
flat timing, func, FF           setup +194.0, hold +7.3 ps
``scan_en``, top, SS            setup +3,075.8, hold +48.8 ps,
                                tree 1,644.5 ps
clock insertion, SS             534.7 ps, skew 93.0 ps
clock insertion, FF             339.7 ps, skew 79.6 ps
IR, power spread along pins     0.51 % / 1.43 %
scan shift, reset run           PASS, PASS
==============================  ==================================

Revision two's VSS drop with the power spread along the pins is 1.43 %, within the 2 % of the
top, at the top's own cells at (127.4, 474.9) on the north edge; in run 410 it was 0.66 %, and
revision one's is 0.66 % at (130.7, 474.9). Sign-off's IR check on the same database gives
1.45 % for VSS. The cause of the rise was not looked into.

What was not run
----------------

- ``make signoff`` from an empty folder at b6da32c: the partitions and revision two's top are
  those of run 127 (b8ba299), kept on the strength of unchanged inputs and, for revision two's
  check round, the same SHA-256 of its database.


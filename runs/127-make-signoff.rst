Runs 127 and 411: make signoff from a fresh clone at b8ba299, finished on the same folder
=========================================================================================

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` from a fresh clone (/var/cache/saola-tlu/rel4)
with build/ a link to an empty folder, on the machine of 2026-12-23's second session (15 cores,
48 GiB). Run 127 is the whole run and revision one's top in it, and run 411 is revision two's
top in it. b8ba299 holds the mend of CTRL.HOLD in the descriptor port (89b0dc7) and two changes
to the top's ECO: a repeater part way to the far loads of the nets that the check round's slew
repair makes (``flow/tlu_top/far_repeaters.tcl``), and the partitions' views derated early by
15% for the ECO's hold repair.

The session ended while revision two's top was in its sign-off run's DRC, which stopped the
run. The next session finished it on the same folder at b8ba299 with ``make signoff
SIGNOFF_KEEP="tlu_slice tlu_fetch tlu_fetch_r2 tlu_top" TOP_JOBS=12``. Its make rebuilt nothing,
the four kept sign-off runs stood, and revision two's sign-off run and the own checks ran again.
That part was stopped once revision one's clock insertion check had failed and scan shift and
the reset run of revision two had passed, because the fix of that miss (run 128) changes
revision one's top. So this is not a whole run from empty at one commit.

Timeline (UTC)
--------------

- 2026-12-23 18:53, start at b8ba299 from the new clone and an empty folder.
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

- Partition sign-off runs, one after another on 4 jobs, to 23:52: ``tlu_fetch``,
  ``tlu_fetch_r2`` and ``tlu_slice`` SIGNOFF PASS, with the same figures in runs/signoff.csv as
  run 126.
- Tops from 22:38. Revision one: detailed routing to 23:37 (4 violations, taken up by the ECO's
  reroute), ECO rounds to 00:06 and 00:31, views 00:40, sign-off run 00:40 to 01:54. Revision two:
  ECO rounds to 00:34 and 01:10, views 01:17, sign-off run from 01:17, in DRC when the session
  ended.
- 2026-12-24 02:34, finished on the same folder: revision two's sign-off run 02:35 to 03:21 (12
  jobs), then the own checks from 03:21. Stopped at 04:10.

Peak memory, sampled every 30 s with ``free``: 40,448 MB in use at 20:21, with the three
partitions in detailed routing, and 14,453 MB in the finishing part.

Verdicts
--------

The tool's last lines::

   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlu_fetch_r2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlu_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tlu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN tlu_top_r2 (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both tops are open on the throughput goal alone (``fail bench_tile_cycles: 32.14 (at most
32)``). Run 410's slew miss on revision two's scan enable tree did not recur: the worst slew at
SS is 0.3136 ns at ``u_distribution/_1237_/Y``. In both check rounds ``far_repeaters`` inserted no
buffer (``ECO check round, far repeaters: 0``), since the slew repair made no net with a load
beyond 120 um, so that step did not act in this run.

==============================  ==================================  ==================================
Top (each ``report.json``)      Revision one (127)                  Revision two (411)
==============================  ==================================  ==================================
setup, func, SS                 +34.1 ps, desc_valid to             +26.4 ps, flush_rd_target to
                                u_descriptor_port/passes[0]         u_flush_port/read_target[0]
hold, func, FF                  +12.4 ps                            +11.8 ps, desc_data[127] to
                                                                    u_descriptor_port/pass_first
setup, shift, SS                +3,181.1 ps                         +3,075.8 ps
port skew at port registers,    21.6 / 26.5 ps (at most 46.85)      27.1 / 30.4 ps (at most 46.85)
func, SS / FF
clock-pin slew at TT            34.8 ps                             38.4 ps
IR (sign-off's), VDD / VSS      1.35 % / 1.14 %                     1.77 % / 1.45 %
DRC                             PASS, 212 of 1,056 windows,         PASS, 202 of 1,008 windows,
                                138,577 stock markers               132,899 stock markers
placed cells                    12,789                              12,679
power                           343.8 mW                            344.1 mW
==============================  ==================================  ==================================

Global routing before detailed routing had 192 overflowing edges in revision one (run 126: 201)
and 585 in revision two (run 410: 921).

The project's own checks
------------------------

The rows of ``build/signoff/summary.tsv`` that ended before the stop, with flat timing and clock
insertion of revision two from ``scripts/flat_timing.sh`` and ``scripts/clock_insertion.sh`` run
by hand on the same sign-off folders beside it:

==============================  ==================================  ==================================
Own check                       Revision one (127)                  Revision two (411)
==============================  ==================================  ==================================
flat timing, func, SS           setup +12.4, hold +14.7 ps          setup +13.3, hold +17.0 ps
flat timing, func, FF           setup +189.5, hold +6.7 ps          setup +194.0, hold +7.3 ps
flat timing, shift, SS / FF     hold +14.7 / +6.7 ps                hold +17.0 / +7.3 ps
``scan_en``, top, SS            setup +3,181.1, hold +99.0 ps,      setup +3,075.8, hold +48.8 ps,
                                tree 1,558.1 ps                     tree 1,644.5 ps
clock insertion, SS             550.9 ps, **skew 108.0 ps**         534.7 ps, skew 93.0 ps
clock insertion, FF             343.8 ps, skew 80.7 ps              339.7 ps, skew 79.6 ps
IR, power spread along pins     0.49 % / 0.66 %                     not run
scan shift                      PASS, 24 chains, 32,509 flops       PASS, 24 chains, 32,509 flops
reset run                       PASS                                PASS
==============================  ==================================  ==================================

Revision two's flat hold miss of run 410 (-8.6 ps at FF from the slices' flush data registers to
the top's flush strip registers) is gone with the views' early derate: flat hold at FF is +7.3
ps, on a shift path inside ``u_slice1``'s FIFO. Its skew at SS is 93.0 ps (run 410: 101.6).

Revision one's skew at SS fails, 108.0 ps against 100 (run 126: 90.7). The latest sink is
``slice_rst_n[0]`` at 550.9 ps and the earliest a FIFO register of ``u_slice2`` at 442.9 ps; the
next latest sink is ``u_half_scoreboard/half_freed`` at 522.2 ps. The end of the clock path to
that register, from sta on flat timing at SS, as the capture clock of a setup check (one period
later, early, with the 5% derate)::

    Cap   Slew  Delay   Time   Description
   35.7   80.1   50.9 1310.0 ^ clkbuf_1_1_0_clock_branch_distribution_strip_clock/Y (BUFx8_ASAP7_75t_R)
         168.5   46.9 1356.9 ^ clock_split_0/A (BUFx8_ASAP7_75t_R)
    0.3   19.5   67.4 1424.3 ^ clock_split_0/Y (BUFx8_ASAP7_75t_R)
          19.5    0.0 1424.4 ^ slice_rst_n[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The ECO's first round splits clock leaves whose far pins see over 50 ps of slew at TT and gives
each group a buffer at its centre on the leaf's parent net (``flow/tlu_slice/eco_clock.tcl``).
Here that left ``slice_rst_n[0]``, at x = 9.0 um at the west end of the distribution strip, alone
behind ``clock_split_0`` beside it, 135 um from the parent ``clkbuf_1_1_0`` at x = 143.6 um. The
split buffer's input then sees 168.5 ps of slew, and the RVT BUFx8 takes 67.4 ps. In sta on the
same netlists and extraction (``replace_cell``), the register's clock came at:

==============================  ==============  ==============
``clock_split_0`` as            SS (ps)         FF (ps)
==============================  ==============  ==============
BUFx8_ASAP7_75t_R (as built)    550.9           343.8
BUFx8_ASAP7_75t_L               528.0           332.9
BUFx8_ASAP7_75t_SL              515.8           328.1
==============================  ==============  ==============

With the SLVT cell, the hold slack of the paths from the register falls from 99.8 to 68.8 ps at
SS and from 65.0 to 52.1 ps at FF (a shift path to ``u_distribution/in_data[2]``). The SLVT cell
has the same footprint, so the swap keeps the placement and the wires. That is run 128.

What was not run
----------------

- The own checks after scan shift and the reset run of revision two: its IR with the power
  spread along the pins, and at both revisions the floorplan check, SLVT share, channel widths,
  black-box clearance and the pin comparison. Flat timing and clock insertion of revision two
  were run by hand on the same folders, not through ``make signoff``. Run 128 ran all of them
  through ``make signoff``, on revision two's database of this run
  (runs/128-clock-driver.rst).
- ``make signoff`` at one commit from an empty folder to its end: the partitions and revision
  one's top come from the first session's part, and revision two's sign-off run and the own
  checks from the finishing part, all at b8ba299.

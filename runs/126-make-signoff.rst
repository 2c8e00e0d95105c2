Runs 126 and 410: make signoff from a fresh clone at 12d58bd, finished at 2414d62
=================================================================================

The second attempt at release 1.0's run: ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` from a
fresh clone (/var/cache/saola-tlu/rel3) with build/ a link to an empty folder, on the machine of
2026-12-23 (15 cores, 48 GiB). Run 126 is the whole run and revision one's top in it; run 410 is
revision two's top in it. It did not make a release: revision two's top stopped in its ECO check
round on a fault of the flow, and after two fixes of that script the run was finished on the same
build folder, not run again from empty. Release 1.0 therefore still needs one whole ``make
signoff`` at one commit from an empty folder, and revision two's top is SIGNOFF FAIL.

Timeline (UTC)
--------------

- 04:33, start at 12d58bd from the new clone and an empty folder.
- 04:34 to 06:08: the three partitions through GDS and views; detailed routing ended at 05:22
  (slice), 05:25 (fetch) and 05:32 (fetch, revision two); the slice's closing ECO and views to
  06:08. Their sign-off runs (4 jobs, one after another) ended at 06:20 (fetch), 06:35 (fetch,
  revision two) and 06:52 (slice).
- 06:08 to 07:15: both tops from synthesis; revision one's top to its views at 07:15.
- About 07:28, revision two's ECO check round stopped in ``flow/tlu_top/eco_hold_routed.tcl``::

     ECO hold on the routed extraction read again:
     worst slack min 0.8
     [ERROR STA-0125] instance 'hold_routed_1' not found.
     Error: eco.tcl, 57 STA-0125

  It was the first check round with an endpoint under the hold margin that one HB1xp67 did not
  bring within it, so the first to call ``replace_cell``. ``insert_buffer`` takes
  ``-buffer_name`` as a stem and adds a number of its own (``hold_routed_110845`` on a test on
  the fetch partition's database), so the name that the script kept named no cell.
- 07:32, stopped by hand (revision one's sign-off run, which had started at 07:15, with it);
  b3b54a6 names the cell by what ``insert_buffer`` returns. The make resumed at b3b54a6 on the
  same folder, keeping the partitions' sign-off runs (``SIGNOFF_KEEP="tlu_slice tlu_fetch
  tlu_fetch_r2"``). Revision two's check round then put one HB1xp67 for
  ``u_slice3/scan_in[2]`` (hold 0.8 ps) at the instance's origin, the slice's south-west
  corner, and kept it although setup fell to -551.4 ps on the estimate::

     ECO hold: u_slice3/scan_in[2] from 0.8 ps to 377.0 ps with HB1xp67_ASAP7_75t_R hold_routed_114264 (setup -551.4 ps)

- 07:43, stopped by hand again. 2414d62: the delay cell goes beside the endpoint's pin; where
  even HB1xp67 takes setup under 5 ps the cell is taken out again and the endpoint left; the
  endpoints are collected before the first edit, since an edit invalidates the path ends that
  STA found (the second endpoint's ``[$end path]`` was NULL on the probe); top cells are found by
  their object, since the database escapes brackets in names. ``runs/126-eco-hold-probe.tcl``
  is the probe on the fetch partition's final database: three HB4xp67 cells on three SI pins
  with the margin set to 1e6, and all three taken out again with the setup bound forced.
- 07:46, resumed at 2414d62 on the same folder with the same ``SIGNOFF_KEEP``. Both tops' check
  rounds ran again (revision one's script input had changed): revision one's found no endpoint
  under the margin and wrote the same database, so its later stages were not rebuilt; revision
  two's::

     ECO hold: u_slice3/scan_in[2] from 0.8 ps to 28.3 ps with HB1xp67_ASAP7_75t_R hold_routed_114264 (setup 142.6 ps)

  Both tops' views and hand-off entries by 08:05; their sign-off runs (7 jobs each, side by
  side) to 08:29 and 08:34; the project's own checks after them.

Peak memory, sampled every 30 s with ``free``: 39,750 MB in use at 05:10, with the three
partitions in detailed routing.

Verdicts
--------

The tool's last lines::

   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlu_fetch_r2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlu_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tlu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL tlu_top_r2 (not signed off): 26 passed; failed: electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Failing and open items in the tool's words::

   tlu_top, tlu_top_r2  OPEN goals       fail bench_tile_cycles: 32.14 (at most 32) [open: ...]
   tlu_top_r2           FAIL electrical  fail slew/func/SS: 1 pins over; worst wire11544/A 0.3226 ns (at most 0.32)
                                         fail slew/func/TT: 1 pins over; worst wire11544/A 0.3236 ns (at most 0.32)
                                         fail slew/func/FF: 1 pins over; worst wire11544/A 0.3304 ns (at most 0.32)
                                         (and the same three in mode shift)

``lock`` is N/A in the clone, which has no lock beside it. The partitions' figures in
runs/signoff.csv are unchanged from run 125; the tops' changed figures are renewed there.

Revision two's slew miss is on the scan enable's tree. ``wire14263``, a BUFx24 that the check
round's repair put at (199.9, 189.5) in channel 2, 0.5 um from the buffer that drove the net
before, drives ``u_slice2/scan_en``, ``u_slice3/scan_en``, ``wire11530`` and ``wire11544``; the
last sits at (199.9, 10.5) in the south strip, 179 um down the east column, which is 3.3 um wide
in revision two. A buffer at the driver does not shorten that wire, and on the routed extraction
the far pin's slew is 0.3226 ns at SS. Run 409's top had no slew miss on the same tree.

Tops (from each ``report.json``):

==============================  ==================================  ==================================
Figure                          Revision one (126)                  Revision two (410)
==============================  ==================================  ==================================
setup, func, SS                 +7.8 ps, flush_rd_valid to          +2.1 ps, flush_rd_word[0] to
                                u_flush_port/read_valid[0]          u_flush_port/read_word[0]
hold, func, FF                  +5.1 ps                             +7.9 ps
setup, shift, SS                +3,036.5 ps                         +3,204.0 ps
port skew at port registers,    25.3 / 32.1 ps (at most 46.85)      42.6 / 46.1 ps (at most 46.85)
func, SS / FF
clock skew (sign-off's)         71.6 ps                             72.8 ps
clock-pin slew at TT            38.2 ps                             43.4 ps
IR (sign-off's), VDD / VSS      1.48 % / 1.60 %                     1.76 % / 1.46 %
DRC                             PASS, 212 of 1,056 windows,         PASS, 202 of 1,008 windows,
                                137,766 stock markers               132,863 stock markers
router violations               0                                   0
placed cells                    12,865                              12,567
power                           343.9 mW                            344.1 mW
==============================  ==================================  ==================================

The project's own checks
------------------------

The table of verdicts (``build/signoff/summary.tsv``) of the resumed part, 1 h 14 min 4 s from
07:46 to 09:00 (``/usr/bin/time``; largest single process 10.0 GB)::

   signoff: FAIL (4 of 32 rows)

The four failing rows: ``tlu_top`` (SIGNOFF OPEN, the goal), ``tlu_top_r2`` (SIGNOFF FAIL),
``flat_timing_r2`` and ``clock_insertion_r2``. The other 28 pass: build, hand-off (0 entries
absent), the three partitions (kept from the first part), scan shift and the reset run of both
revisions, flat timing and clock insertion of revision one, IR with the partitions' power spread
along their pins, floorplan and SLVT share at all five levels (slice 0.2 %, fetch 0.4 %, top
2.1 %, fetch r2 0.4 %, top r2 1.9 %), 13 plain channels none over 10 um at both tops, black-box
clearance at both tops, and the pins of revision two against revision one (0 moved or
reordered).

==============================  ==================================  ==================================
Own check                       Revision one (126)                  Revision two (410)
==============================  ==================================  ==================================
flat timing, func, SS           setup +21.8, hold +5.1 ps           setup +16.5, hold +8.6 ps
flat timing, func, FF           setup +194.3, hold +0.7 ps          setup +180.9, **hold -8.6 ps**
                                                                    (-319.2 ps in all)
flat timing, shift, SS / FF     hold +5.1 / +0.7 ps                 hold +8.6 / **-8.6 ps**
``scan_en``, top, SS            setup +3,036.5, hold +48.5 ps,      setup +3,204.0, hold +38.0 ps,
                                tree 1,671.5 ps                     tree 1,508.8 ps
``scan_en``, top, FF            setup +3,640.4, hold +23.0 ps,      setup +3,785.2, hold +19.6 ps,
                                tree 1,207.5 ps                     tree 1,065.3 ps
clock insertion, SS             536.4 ps, skew 90.7 ps              553.5 ps, **skew 101.6 ps**
clock insertion, FF             347.9 ps, skew 80.2 ps              368.0 ps, skew 98.2 ps
IR, power spread along pins     worst 0.58 % (VSS)                  0.52 % / 0.66 %
scan shift                      PASS, 24 chains, 32,509 flops       PASS, 24 chains, 32,509 flops
reset run                       PASS                                PASS
==============================  ==================================  ==================================

Revision one passes every own check: run 125's flat hold miss at SS (-5.1 ps on the read-data
inputs) and its skew of 105.1 ps at FF are gone with the SLVT chains and the fast trim of
cf1b703. Its latest sink at SS is ``slice_rst_n[0]`` (536.4 ps), its earliest a flop of
``u_slice0`` (445.6 ps).

Revision two's three own misses:

- Flat timing, func, FF: hold -8.6 ps from ``u_slice2/u_memory/flush_data[4]`` (clock at
  262.0 ps) to ``u_flush_port/strip_data[260]`` (clock at 328.7 ps): 66.7 ps of skew between the
  slice's output register and the top's flush strip register against 55.8 ps of data path. The
  top's sign-off times the crossing by the slice's Liberty view, which leaves out the derate,
  and finds hold +7.9 ps at FF.
- Clock insertion, SS: skew 101.6 ps, from a write clock pin of a register file in
  ``u_slice3`` (553.5 ps) to a flop of ``u_slice1`` (451.8 ps), against 100.
- The slew miss of sign-off above is not an own check, but the own checks do not cover it.

Hand-off
--------

``make signoff`` wrote every hand-off entry; the excerpt of ``build/handoff/manifest.txt`` and
of the build log (file, size in bytes, stage, SHA-256)::

   handoff: build/handoff/r1/tlu_fetch: 10 files, 0 absent, 0 missing
   handoff: build/handoff/r1/tlu_slice: 10 files, 0 absent, 0 missing
   handoff: build/handoff/r2/tlu_slice: 10 files, 0 absent, 0 missing
   handoff: build/handoff/r2/tlu_fetch_r2: 10 files, 0 absent, 0 missing
   handoff: build/handoff/r1/tlu_top: 10 files, 0 absent, 0 missing
   handoff: build/handoff/r2/tlu_top_r2: 10 files, 0 absent, 0 missing
   handoff: 60 files, 0 absent (see build/handoff/manifest.txt)
   ## r2/tlu_top_r2
   # tlu_top_r2 from build/flow/tlu_top_r2/results/asap7/tlu_top_r2/eco
   tlu_top_r2.gds  127301966  eco-tlu_top_r2  a129abbb5f335f41564de08f2bcc544163f90ae2c9847fc6f134c2d7a7d34049
   tlu_top_r2.v  1966120  eco-tlu_top_r2  a884fcbc5c8c8a2aefec11dfb924b6a8d14109aa3f2a2125b84b60b241dfd2af
   tlu_top_r2.spef  17236198  eco-tlu_top_r2  b82c15dbec8c5ada9d3cbadf2a73dfccf4e17b6e706de2d36a6f684689b7c303
   tlu_top_r2.lef  226464  views-tlu_top_r2  5972a09810273995fd34bd3e2be2f3bc46e92524dc3e465ca0afd24f332e2d56
   tlu_top_r2.slow.lib  1117118  views-tlu_top_r2  c1a833367d33a67382c269c4a1dbbb2cb448158dbe2261010653ad93c04a0ad9
   tlu_top_r2.typical.lib  1115223  views-tlu_top_r2  8ef068b427a4b12f4b06ebfca755f0615afb8c2ec1555d6aa974119602ec4bf2
   tlu_top_r2.fast.lib  1114538  views-tlu_top_r2  6cf48e8d1e299001c0c15a141748f2540bf5835406a762749c36fbead1451585
   tlu_top_r2.pins  56266  eco-tlu_top_r2 (scripts/pin_order.tcl)  73e71fbf3e75d9fb696db029d02f69f2010e5f6ec98629536bde9d8087942e38
   tlu_top_r2.func.sdc  6001  signoff/tlu_top_r2.toml  d279be17a7f2595c5bdcb8ff0ad2b7522061a06ecc00a2e45a078b49f8fbc381
   tlu_top_r2.shift.sdc  6562  signoff/tlu_top_r2.toml  a45adfe167e9c614e2190f47e7c1931920f89f93f667657028f9b998da1813e1

``runs/126-floorplan.png`` is ``make floorplan-picture`` on this run's routed databases.

What was not run
----------------

- ``make signoff`` from an empty folder at one commit to its end: the run was finished on the
  same folder at 2414d62 after the two fixes, so its partitions come from 12d58bd and its tops'
  check rounds from 2414d62. Between the two commits only ``flow/tlu_top/eco_hold_routed.tcl``
  and the probe changed.
- ``make handoff`` was not run on its own: ``make signoff`` writes every hand-off entry.
- The first part's sign-off run of revision one's top (07:15 to 07:32) was stopped unfinished;
  the table's row is from the resumed part's run on the same database.

Open after this run
-------------------

- Revision two's slew miss: the check round's repair buffers the scan enable's net at its
  driver, where only a repeater part way down the 179 um of the east column shortens the wire;
  the check round reads the routed extraction for hold (``eco_hold_routed.tcl``) but times the
  nets that its slew repair makes on the placement estimate. In the final DEF the net
  (``net14262``) runs from y = 10.8 to 189.6 um on M3 along the column, with short M2 and M4
  pieces; the platform's estimate (``setRC.tcl``) takes 3.23e-2 for the signal wire's
  resistance and M3 has 3.63e-2, 12 % more, which with the 10 % slew margin of the repair
  leaves the far pin over the limit. Estimating the check round's new nets with M3's wire
  made the same database (runs/410-eco-slew-probe.rst), so that is not the whole cause; what
  remains to try is a repeater part way along a net whose routed extraction shows the slew over
  the limit, before the round's own repair, or the scan enable's tree on the upper layers.
- Revision two's flat hold at FF: the slices' flush data registers reach the top's flush strip
  registers with 66.7 ps of clock skew against them; the top's sign-off, on the slice's view,
  does not see it.
- Revision two's skew at SS, 101.6 ps: the latest sink is a write clock pin of a register file
  in ``u_slice3`` (run 409's was ``slice_rst_n[0]``).
- A whole ``make signoff`` from an empty folder at one commit.

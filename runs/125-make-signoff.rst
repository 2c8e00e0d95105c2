Runs 125 and 409: make signoff from a fresh clone at 639d9dc, finished at 9bde4ba
==================================================================================

The first release run, meant to be run 1.0's record, of ``make signoff SIGNOFF_JOBS=4
SIGNOFF_RECORD=1`` from a fresh clone (/var/cache/saola-tlu/rel) with build/ a link to an empty
folder, on the machine of 2026-12-22 (15 cores, 48 GiB). Run 125 is the whole run and revision
one's top in it; run 409 is revision two's top in it. It did not make a release: two faults
stopped it at the tops, and after their fixes it was finished on the same build folder, not
run again from empty. Release 1.0 therefore still needs one whole ``make signoff`` at one commit
from an empty folder.

Timeline (UTC)
--------------

- 21:59, start at 4fa2175; stopped by hand at 22:23 with the partitions in detailed routing,
  to take 639d9dc, the top's Liberty views with the partitions' clock latency in their clock
  tree path arcs.
- 22:23, start again at 639d9dc from a new clone and an empty folder.
- 22:24 to 23:29: the three partitions through GDS and views; detailed routing ended at 23:13
  (slice), 23:17 (fetch) and 23:25 (fetch, revision two); the slice's closing ECO to 23:59.
- 00:01 to 01:12: both tops from synthesis. Revision one's top to its views and hand-off entry
  at 01:12; revision two's ECO check round at 01:14.
- Revision two's ECO report stage stopped in ``flow/tlu_top/eco_grid.tcl``::

     Error: eco_report.tcl, 11 grid: no room for an M7 piece at x 104.112 y 180.573 um

  Signal M7 covered the 1.5 um that the script searched beside the middle of ``u_slice2``'s
  supply pin row.
- Revision one's sign-off run (7 jobs, from 01:12) ended::

     SIGNOFF FAIL tlu_top (not signed off): 26 passed; failed: crossings; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
     fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset_sync.stage1 (cfg_clk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk).

  With ``scan_en`` free in shift (ecfb4d5), the reset pins reach their synchronisers' first
  stages through the scan flops' functional inputs in that mode too, and the reset entry named
  mode func alone.
- 01:42, the table of verdicts: ``signoff: FAIL (11 of 27 rows)``, kept in
  build/signoff-first. 3 h 19 min 16 s from 22:23 (``/usr/bin/time``).
- b9dcd6d mends both: the grid script searches 3 and then 6 um when 1.5 um is covered, and the
  tops list the reset synchronisers in mode shift. 9bde4ba adds ``SIGNOFF_KEEP``.
- 01:39, revision two's ECO report stage by ``make eco-tlu_top_r2`` at b9dcd6d in the clone.
- 01:44, ``make signoff ... SIGNOFF_KEEP="tlu_slice tlu_fetch tlu_fetch_r2"`` at 9bde4ba on the
  same folder: revision one's ECO report stage again (its grid script had changed; the same
  slack, +18.0 / +10.4 ps), both tops' views and hand-off entries, the tops' sign-off runs
  (7 jobs each, side by side), and the project's own checks. The partitions' sign-off runs of
  the first part were kept, as their rows say.

Peak memory, sampled every 30 s with ``free``: 39,967 MB in use at 23:01, with the three
partitions in detailed routing; the largest single process 16.6 GB (``/usr/bin/time``).

Verdicts
--------

The tool's last lines::

   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlu_fetch_r2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlu_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tlu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL tlu_top_r2 (not signed off): 26 passed; failed: slack; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Failing and open items in the tool's words::

   tlu_top, tlu_top_r2  OPEN goals  fail bench_tile_cycles: 32.14 (at most 32) [open: ...]
   tlu_top_r2           FAIL slack  fail setup/func/SS: -0.003793 ns (at least 0),
       south_rst_n$_DFF_P_/QN to u_flush_port/flush_tile[24]$_SDFF_PN0_/D; 2 of 7972 endpoints miss, by 0.004582 ns in all

``lock`` is N/A in the clone ("there is no ../shared/lock, so nothing was compared"), since
the clone has no lock beside it; ``signoff lock`` in the working checkout reads LOCK PASS
(5 locked files). The goals group now holds ``die_area_um2`` at every level, and it passes at
every level:

==============  ==================  ==================  =====================================
Level           die_area_um2        Goal, at most       Goals group
==============  ==================  ==================  =====================================
tlu_slice       15,672.68           15,672.7            PASS, 1 of 1
tlu_fetch       17,866.45           17,866.5            PASS, 1 of 1
tlu_fetch_r2    16,910.00           16,910.1            PASS, 1 of 1
tlu_top         101,495.12          101,495.2           OPEN, 1 of 2 (bench_tile_cycles)
tlu_top_r2      96,420.46           96,420.5            OPEN, 1 of 2 (bench_tile_cycles)
==============  ==================  ==================  =====================================

Partitions: every recorded figure in runs/signoff.csv as in runs 023, 120 and 123; only
``timed_endpoints`` (slice 32,719 to 39,071, each fetch 26,317 to 30,825) and ``exceptions``
(2 to 1) changed, since mode shift no longer holds ``scan_en``.

Tops (from each ``report.json``):

==============================  ==================================  ==================================
Figure                          Revision one (125)                  Revision two (409)
==============================  ==================================  ==================================
setup, func, SS                 +18.0 ps                            **-3.8 ps**
hold, FF                        +10.5 ps                            +9.0 ps
setup, shift, SS                +3,217.0 ps (``scan_en``)           +3,096.8 ps
IR (sign-off's)                 1.35 % worst rail                   1.79 % worst rail
DRC                             PASS, 212 of 1,056 windows          PASS, 202 of 1,008 windows
clock skew / port skew          61.7 / 41.8 ps                      89.1 / 76.1 ps (as reported)
placed cells                    12,413                              12,497
==============================  ==================================  ==================================

Revision two's setup miss is the south strip's reset to the flush port's registers, the path
that runs 115 and 402 name: ``south_rst_n`` through five BUFx16f repeaters and an AND2x4 to
``u_flush_port/flush_tile[24]``, whose last repeater, a BUFx6f, drives 145.9 ps of slew into
the D pin. The ECO's check round repaired it to +3.1 ps on its estimate; the whole top was then
routed again from its guides, and it came out at -3.8 ps. The top's own flow and constraints
changed since run 408 (+24.5 ps) only by the scan enable's budget on cfg_clk, which moved the
placement and every route. An ECO round that routes again only the nets of resized cells was
tried on a copy of the check round's database (``runs/409-eco-trim-probe.tcl``): its resizing
reached +2.7 ps, and its detailed routing reported 301,697 violations after the first pass and
then stopped with a segmentation fault after ``checkConnectivity break, net scan_in[0]``. It
is not part of the flow.

The project's own checks
------------------------

The second part's table of verdicts (``build/signoff/summary.tsv``), 1 h 07 min 10 s from
01:44 to 02:51::

   signoff: FAIL (6 of 32 rows)

The six failing rows: ``tlu_top`` (SIGNOFF OPEN, the goal), ``tlu_top_r2`` (SIGNOFF FAIL),
``flat_timing_r1``, ``clock_insertion_r1``, ``flat_timing_r2`` and ``clock_insertion_r2``. The
other 26 pass: build, hand-off (0 entries absent), the three partitions (kept), scan shift (24
chains, 32,509 flops) and the reset run of both revisions, IR with the partitions' power spread
along their pins (VDD 0.49 % / VSS 0.57 %, revision two 0.52 % / 0.69 %), floorplan and SLVT
share at all five levels (slice 0.2 %, fetch 0.4 %, top 1.0 %, fetch r2 0.4 %, top r2 2.1 %),
13 plain channels none over 10 um at both tops, black-box clearance at both tops, and the pins
of revision two against revision one (0 moved or reordered).

==============================  ==================================  ==================================
Own check                       Revision one (125)                  Revision two (409)
==============================  ==================================  ==================================
flat timing, func, SS           setup +18.0, **hold -5.1** ps       **setup -3.8**, hold +16.2 ps
flat timing, func, FF           setup +182.0, hold +6.7 ps          setup +186.8, hold +3.8 ps
flat timing, shift, SS / FF     hold -5.1 / +6.7 ps                 hold +16.2 / +3.8 ps
``scan_en``, top, SS            setup +3,217.0, hold +79.6 ps,      setup +3,096.8, hold +82.1 ps,
                                tree 1,481.1 ps                     tree 1,632.4 ps
``scan_en``, top, FF            setup +3,763.0, hold +59.6 ps,      setup +3,768.1, hold +42.0 ps,
                                tree 1,080.1 ps                     tree 1,083.5 ps
clock insertion, SS             521.4 ps, skew 84.7 ps              556.1 ps, **skew 111.5 ps**
clock insertion, FF             345.1 ps, **skew 105.1 ps**         343.1 ps, skew 77.1 ps
==============================  ==================================  ==================================

Revision two's latest sink at both corners is ``slice_rst_n[0]``, one of the top's reset
registers, and its earliest at SS a flop of ``u_slice3``. Flat timing's setup miss is the path
that sign-off names. Each partition instance's ``scan_en`` lines are in
``build/signoff/flat_timing_r1`` and ``_r2`` (the slices' trees 520 to 779 ps at SS in revision
one). Revision one's own checks found two misses that runs 124 and 502 did not have:

- flat timing, func, SS: hold -5.1 ps (160.9 ps in all) on input-port paths such as
  ``m_axi_rdata[294]`` to ``u_read_data_port/r_data[294]``. The constraints count a port's
  budget from the mean clock arrival that they find in the flat design (391.2 ps there), not
  from the top's registers as the top's sign-off does, where these paths pass (run 500 names
  the same difference).
- clock insertion at FF: skew 105.1 ps against at most 100 (insertion 345.1 ps; earliest
  240.0 ps at ``north_rst_n``).

Not run
-------

Nothing of ``make signoff`` was left out, but the partitions' sign-off runs are those of the
first part (22:23 start, at 639d9dc), and revision two's ECO report stage was made by hand at
b9dcd6d before the second part. ``make handoff`` was not run separately: ``make signoff``
writes every hand-off entry (``handoff: 60 files, 0 absent``). CI ran at 9bde4ba: 19 passed,
0 failed, 10 min 27 s, in a clean clone with an empty environment.

Run 115: top of revision one with a denser grid above M7 and repair to flat timing
=================================================================================

Run 115 builds the top of revision one again from the pdn stage on (``make eco-tlu_top
TOP_CORES=8`` in ``build/flow/tlu_top``; synthesis and floorplan were unchanged), on the same
partitions as run 113. Against run 113 it has:

- M8 straps 0.8 um every 5.4 um and M9 1.6 um every 10.8 um for each net, where both had
  1.6 um every 21.6 um (run 114);
- the partitions' setup arcs derated by 16% wherever the top repairs timing (clock stage, both
  ECO rounds), since their views leave out the partitions' own 5% derate and the top's input
  slew;
- setup repaired by sizing in the ECO's check round as well, on round one's routed extraction;
- east-edge guides that move upright M3/M5 runs out of the routing column that straddles a
  partition's edge instead of dropping them (for revision two; here one net gains two guides).

Why the crossings needed the derate
-----------------------------------

Run 501 found flat setup at -58.3 ps on the crossing from the distribution strip's
``slice_pop[3]`` register into the fetch partition's tracker, which the top's own sign-off passed
at +6.3 ps. Split term by term, both analyses agree on everything (top tree, launch, top wires,
the fetch partition's netlist, tree and parasitics) except the fetch view's setup arc on
``slice_pop[3]``: 401.8 ps, where flat timing needs 466.4 ps. The arc is computed from underated
delays, since ``write_timing_model`` ignores ``set_timing_derate`` (5% late data over 619.9 ps
and early clock over 239.5 ps: 42 ps), and with no driver on the input (the top's INVx1 brings
112 ps of slew, and the partition's input buffer takes 51.9 ps instead of 29.6: 23 ps). The views
were written from the same database and at SS, as they should be.

With ``set_timing_derate -cell_check -late 1.16`` on the two partition cells, the top's own
timing of that database gives -58.0 ps on the same path, so the top's repair now sees the
crossings as flat timing does. In the clock stage::

   0* | ... |  -49.398 | ... | u_fetch/slice_pop[3]
   final | ... |  10.674 | ... | u_read_data_port/u_data_gate/u_icg/ENA

Route stage, detailed routing and the ECO
-----------------------------------------

::

   Total wire overflow:   181
   Route: slow setup wns_ps -0.9 tns_ps -0.9
   Route: fast hold wns_ps -20.7 tns_ps -44.1
   [INFO DRT-0199]   Number of violations = 4.        (34 min on 8 threads)
   Final: slow setup wns_ps -106.2 tns_ps -239.2
   Final: fast hold wns_ps 3.2 tns_ps 0.0

The four violations are the shorts at ``u_fetch/scan_en`` of run 113, which the ECO mends. The
setup miss is the south strip's ``south_rst_n`` register to eight of the flush registers beside
slice 0, 360 um up the east column, with the same placement as run 113 but in RVT where run 113's
cells had come out in SLVT. ECO round one sized it to +3.2 ps with its changed nets timed without
wire, and on its routed extraction it was -87.5 ps again (``flush_tile[24]``). The check round,
which only repaired slew and hold, was stopped, given setup repair by sizing too, and run again::

   ECO start:            worst slack max -87.5  min 6.1
   [INFO RSZ-0051] Resized 22 instances: 6 up, 0 up match, 0 down, 16 VT
   [INFO DRT-0199]   Number of violations = 0.      (31 min on 8 threads)
   worst slack max 9.5   min 8.7   Clock pins over 60 ps at TT: 0

Sign-off
--------

``signoff run signoff/tlu_top.toml -j 4 -D fetch_report=build/fetch/signoff_s3/report.json
-D slice_report=build/slice/signoff_s3/report.json`` into ``build/top/signoff_s5``, and DRC on
its own (``--only drc -j 6``, ``build/top/signoff_s5_drc``)::

   OPEN  electrical   fail slew/func/SS: 1 pins over; worst wire12593/A 0.3258 ns (at most 0.32)
                      fail slew/shift/SS: the same pin
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed   (clock-pin slew 32.65 ps at TT, port registers within
                                                34.97 ps of the mean, build/top/signoff_s5_clocks)
   PASS  routing      6 of 6 items passed
   OPEN  ir           fail drop/VDD: 6.6344 % (at most 2), 46.4 mV at u_fetch (109.512, 422.637)
                      fail drop/VSS: 3.0231 % (at most 2), 21.2 mV at u_fetch (109.512, 422.253)
   PASS  lvs          7 of 7 items passed
   PASS  levels       2 of 2 items passed                      (build/top/signoff_s5_levels)

Every other check that ran passed: placement, grid, size, structure, design, equivalence,
parasitics, corners, crossings, macros, exceptions, constrained, sdc, power, bench, rtl,
coverage, gate-level simulation and mutants. Setup is +9.5 ps at SS, +134.8 ps at TT and
+190.0 ps at FF, and hold +8.7 ps at FF, in both modes. The whole run also started a DRC of its
own on 4 threads beside the separate one; it was stopped after LVS to leave the cores to the
separate DRC, so this run has no report.json, and levels and goals ran afterwards on their own.
The IR rows are open under the 'tool:' row; the slew pin stays open.

DRC, on its own (7,434 s on 6 threads, beside the other runs)::

   OPEN  drc          3 of 4 items passed
                      fail rule/M4.W.3: 1755 of 'M4 vertical width may not be an even integer
                      multiple of its minimum width' at (107.82, 465.70) ... [open: tool: ...]
                      note: 135542 markers lie in 16 rules that stock blocks break too

The same 1,755 markers as run 113 on the fetch partition's supply vias over its register files,
and nothing else: the denser M8 and M9 and their vias add no marker of a rule that stock blocks
keep.

The project's own checks on this run::

   flat_timing: func SS setup_wns_ps 9.5 setup_tns_ps 0.0 hold_wns_ps 16.7 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 172.6 setup_tns_ps 0.0 hold_wns_ps 6.7 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 4624.4 setup_tns_ps 0.0 hold_wns_ps 43.4 hold_tns_ps 0.0
   flat_timing: shift FF setup_wns_ps 4791.7 setup_tns_ps 0.0 hold_wns_ps 8.7 hold_tns_ps 0.0
   flat_timing: PASS
   clock_insertion: SS: insertion 540.5 ps, skew 97.5 ps: PASS
   clock_insertion: FF: insertion 340.8 ps, skew 102.9 ps: FAIL: skew 102.9 ps over 100
   ir_spread: VDD: worst 0.49%: PASS
   ir_spread: VSS: worst 1.62%: PASS
   blackbox_clearance: PASS

Flat timing and clock insertion ran on ``build/flat/levels_s5`` (links to the fetch partition
and slice of run 022 and to ``build/top/signoff_s5``), the IR analysis on ``build/top/signoff_s5``
(``build/own_s5/ir_spread``), and the clearance check on the ECO's GDS. The crossing that missed
by 58.3 ps in run 501 now passes, and no path of the hierarchy misses setup or hold. Skew at FF
is 1.4 ps worse than in run 501, from the same two ends.

The clearance check (``scripts/blackbox_clearance.py``) is new, and stands in for the top's DRC
where that reads the register files without their pins. On run 113's GDS it passes (32 black
boxes, no shape of the top within 0.2 um on M1 to M4 or V0 to V4), and on a copy of that GDS
with one M4 shape added over a register file it fails (``M4: 1 shapes of the top near a black
box``). Its first form, which looked for any shape of the top below M7 inside a partition,
found 112 along the partitions' west edges (M3 to M6 wires and strap ends up to 0.5 um inside
the outline). Run 113's DRC flagged none of them, and they lie far from any register file.

==========================================  ==================  ==================
Figure                                      Run 113             Run 115
==========================================  ==================  ==================
Setup / hold, top's sign-off (views)        +6.3 / +8.9 ps      +9.5 / +8.7 ps
Flat setup at SS (func)                     -58.3 ps            +9.5 ps
IR, sign-off's check (VDD / VSS)            14.09% / 9.77%      6.63% / 3.02%
IR, own check, current spread (VDD / VSS)   2.77% / 2.93%       0.49% / 1.62%
Slew pins over 0.32 ns                      1 (0.3244 ns)       1 (0.3258 ns)
Router violations after the ECO             0                   0
==========================================  ==================  ==================

Not run on this database: the scan shift and reset simulations, and DRC of revision two.

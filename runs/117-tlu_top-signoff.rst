Run 117: top of revision one rebuilt by make signoff, with its whole sign-off run
================================================================================

``make signoff`` (``scripts/signoff_all.sh``), started at f94500c on 2026-12-21 at 18:44 UTC on
the build folder that the previous session's ``make signoff`` had left (partitions built and
signed off, both tops through their first ECO round; runs 023, 116 and 403), went on from the
last finished stage: the top's ECO check round, its report and GDS (``eco_check``,
``eco_final``, 8 threads), the hand-off entries, then the partitions' sign-off runs again and both
tops' sign-off runs side by side (``signoff run signoff/tlu_top.toml -j 4 --out
build/signoff/tlu_top``), then the project's own checks. It is run 116 built again from the
repository at the same thread counts, and its first whole sign-off run with a report.

The check round and report repeat run 116::

   ECO check round:  [INFO RSZ-0034] Found 1 slew violations.  Inserted 2 buffers in 1 nets.
                     [INFO RSZ-0032] Inserted 1 hold buffers.
                     [INFO DRT-0199]   Number of violations = 0.
   eco_report.log:   worst slack max 10.0   worst slack min 8.8   Clock pins over 60 ps at TT: 0

Sign-off
--------

``build/signoff/tlu_top.log``, the tool's last line::

   SIGNOFF OPEN tlu_top (not signed off): 26 passed; open: ir, drc, goals, record; not applicable: frozen, antenna, rebuilt, faults

- PASS: lock, placement, grid, size, structure, design, equiv, crossings, routing, rtl,
  parasitics, electrical (13 of 13), slack (30 of 30), corners, bench, macros, power, coverage,
  exceptions, clocks (16 of 16), gatesim, constrained, sdc, lvs, mutants, levels.
- OPEN, under their pending rows:

  ::

     OPEN  ir    fail drop/VDD: 6.6344 % (at most 2), 46.4 mV at u_fetch (109.512, 422.637)
                 fail drop/VSS: 3.0231 % (at most 2), 21.2 mV at u_fetch (109.512, 422.253)
     OPEN  drc   fail rule/M4.W.3: 1755 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... stock blocks have none
                 note: the deck ran on 212 of the die's 1056 windows; --seed draws others
     OPEN  goals fail bench_tile_cycles: 32.14 (at most 32)
     OPEN  record error run: runs/signoff.csv has no row for tlu_top

Figures from its report.json: setup +10.0 ps at SS, hold +8.8 ps at FF (both modes), port
registers at most 34.7 ps from the mean, clock pin slew 31.9 ps at TT, power 343.5 mW, the IR
check's 6.63% / 3.02% ('tool:' row). The DRC took 7,112 s on 4 threads; its 1,755 M4.W.3
markers are run 115's, and every one lies within 0.2 um of one of the 32 black-box register
files (``scripts/blackbox_markers.py`` on ``build/signoff/tlu_top/drc/violations.txt``: PASS),
which is what the 'tool:' row says.

The project's own checks (``build/signoff/summary.tsv``)::

   flat_timing: func SS setup_wns_ps 10.0 setup_tns_ps 0.0 hold_wns_ps 0.2 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 177.4 setup_tns_ps 0.0 hold_wns_ps 6.7 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 4624.5 setup_tns_ps 0.0 hold_wns_ps 43.9 hold_tns_ps 0.0
   flat_timing: shift FF setup_wns_ps 4791.4 setup_tns_ps 0.0 hold_wns_ps 8.8 hold_tns_ps 0.0
   clock_insertion: SS: insertion 539.6 ps, skew 96.3 ps: PASS
   clock_insertion: FF: insertion 341.6 ps, skew 97.8 ps: PASS
   ir_spread: VDD: worst 0.49%: PASS
   ir_spread: VSS: worst 1.62%: PASS
   scan_shift: PASS (24 chains, 32509 flops)
   reset_x: PASS (0 unknown control outputs in 256 cycles after reset)

These are the figures that were noted for run 116, whose files were lost; run 117 gives them
again with its files and report. Open on revision one: the IR and DRC 'tool:' rows, the
throughput goal and the record row. The floorplan, SLVT share, channel width and black-box
clearance checks of this run are in ``build/signoff/summary.tsv`` (runs/runs.csv, row 117).

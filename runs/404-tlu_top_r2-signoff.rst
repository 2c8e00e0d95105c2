Run 404: top of revision two rebuilt by make signoff, with its whole sign-off run
================================================================================

The same ``make signoff`` as run 117 (started at f94500c) went on with revision two's top from
its first ECO round: the round again (``eco``, 6 threads), the check round with run 403's
fast-corner trim (floor 244.0 ps for the read data port's registers), the report and GDS, then
``signoff run signoff/tlu_top_r2.toml -j 4 --out build/signoff/tlu_top_r2`` beside revision
one's, and the project's own checks. It is run 403 built again from the repository, with the
whole sign-off run that run 403 lost.

The ECO report repeats run 403::

   eco_report.log:   worst slack max 17.6   worst slack min 12.3   Clock pins over 60 ps at TT: 0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``build/signoff/tlu_top_r2.log``, the tool's last line::

   SIGNOFF FAIL tlu_top_r2 (not signed off): 24 passed; failed: drc, clocks, electrical; open: ir, goals, record; not applicable: frozen, antenna, rebuilt, faults

- Electrical and clocks fail only on their pending rows, which nothing failed under any more::

     FAIL  electrical   13 of 14 items passed
             fail pending/*: nothing fails under the pending row tlu_top_r2:electrical:*: remove the row
     FAIL  clocks       16 of 17 items passed
             fail pending/*: nothing fails under the pending row tlu_top_r2:clocks:*: remove the row

  So the check round that run 403 rebuilt closed run 402's three slew pins, its capacitance pin
  and its port skew: port registers at most 45.98 ps from the mean (limit 46.85 ps), clock pin
  slew 35.7 ps at TT. Both rows are removed from signoff/pending.
- DRC fails on 1,496 M4.W.3 markers in 202 of 1,008 windows, and nothing else that is judged::

     FAIL  drc          3 of 4 items passed, 7118 s
             fail rule/M4.W.3: 1496 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (106.46, 465.70) in tlu_top, ... stock blocks have none

  Every one of them lies within 0.2 um of one of the 32 black-box register files inside the
  fetch partition (``scripts/blackbox_markers.py`` on ``build/signoff/tlu_top_r2/drc/violations.txt``:
  ``32 black boxes; M4.W.3: 1496 markers within 0.2 um of one, 0 elsewhere``, PASS), the cause
  of revision one's 'tool:' row. Revision two had no such row, so the row
  ``tlu_top_r2:drc:rule/M4.W.3`` is added to signoff/pending with that reason.
- PASS: lock, placement, grid, size, structure, design, equiv, routing, parasitics, rtl, slack,
  corners, bench, crossings, macros, coverage, power, gatesim, exceptions, constrained, sdc,
  mutants, lvs, levels. OPEN: ir (5.9594% / 4.2374%, the 'tool:' row), goals (bench_tile_cycles
  32.14), record.

Setup +18.7 ps at SS and hold +12.3 ps at FF by sign-off (both modes), power 343.8 mW.

The project's own checks
------------------------

::

   flat_timing: func SS setup_wns_ps 22.9 setup_tns_ps 0.0 hold_wns_ps 10.4 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 169.0 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 4792.1 setup_tns_ps 0.0 hold_wns_ps 44.6 hold_tns_ps 0.0
   flat_timing: shift FF setup_wns_ps 4889.2 setup_tns_ps 0.0 hold_wns_ps 15.8 hold_tns_ps 0.0
   clock_insertion: SS: insertion 542.9 ps, skew 86.1 ps: PASS
   clock_insertion: FF: latest 359.5 ps at u_slice3/u_memory/g_macro[0].u_sram/g_128.u_macro/wclk
   clock_insertion: FF: earliest 244.2 ps at u_read_data_port/r_data[357]$_DFF_P_/CLK
   clock_insertion: FF: insertion 359.5 ps, skew 115.3 ps: FAIL: skew 115.3 ps over 100

The fast trim took the read data port's registers from 237.8 to 244.2 ps at FF; the skew went
from run 402's 122.1 ps to 115.3 ps, the rest of the top's registers (read request, descriptor
and distribution ports, from 248 ps) being still more than 100 ps before slice 3's register
files. Run 405 (runs/405-tlu_top_r2-clock.rst) builds revision two's chains of SLVT cells instead,
and is the record of revision two from here on. The scan shift, reset, IR spread, floorplan,
SLVT share, channel width, black-box clearance and pin comparison checks of this run are in
``build/signoff/summary.tsv`` (runs/runs.csv, row 404).

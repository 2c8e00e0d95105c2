Run 120: make signoff at 8887464, the fetch partitions with M4 on their register files' pins
===========================================================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=1`` (``scripts/signoff_all.sh``), started at
8887464 on 2026-12-22 at 05:30 UTC on the previous session's build folder; its table is
build/signoff/summary.tsv.

What changed
------------

At 8887464 the fetch partitions' final stage draws M4 over their 16 register files' supply
pins in the GDS (``scripts/blackbox_pins.py``). The register files are black boxes, empty cells
in the GDS, so every pad of the fetch grid's M4-M5 vias onto those pins (0.216 x 0.096 um)
stood alone wherever the GDS is read without the pins, and the top's DRC flagged each under
M4.W.3 (no vertical width of an even multiple of the minimum): 1,755 markers in revision one
and 1,496 in revision two (runs 113 to 118, 401 to 405). The shapes follow the kit's LEF pins
but stop 0.144 um short of each end, since the LEF puts the supply pins 24 nm from the signal
pins at the edge and a full-length copy broke M4.S.2 and M4.S.3 there. Before the flow change,
the kit's KLayout deck ran on 10 um clips of the fetch partition's GDS with and without the
shapes: every M4.W.3 marker went and no marker came (four clips, three of them with 24 to 104
M4.W.3 markers each). ``blackbox_pins.py`` fails on a LEF without a supply pin and on a
technology file without a layer map (both tried).

What was built
--------------

- The two fetch partitions' final stage ran again (the script is among its inputs): the
  database and its extraction came out with the same checksums, and the views stage that
  followed wrote the same LEF and Liberty files, so nothing after them changed. Only the GDS is
  new.
- Both tops' GDS merged again (``eco_final``, whose inputs now include the partitions' GDS): the
  same databases, setup +10.0 / hold +8.8 ps (revision one) and +22.1 / +9.4 ps (revision two)
  in the stage's report.
- The slice: nothing rebuilt.

Sign-off
--------

The three partitions, the tool's last lines::

   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tlu_fetch_r2: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tlu_slice: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The fetch partition's DRC passes on its new GDS (3 of 3 items, 38 windows, 881 s), as does its
LVS (7 of 7). With ``--record`` the record check writes the figures and counts as not
applicable.

The two tops' runs did not end. At 06:31 UTC a ``pkill -f`` whose pattern was meant for two
other sign-off runs, started from a second checkout (run 122), matched these two as well and
stopped them: revision one's after 13 groups had passed (lock, size, structure, parasitics,
electrical, slack, corners, design, grid, equiv, crossings, placement, rtl), revision two's
after 15 (the same with routing and macros). Their rows read 'no
verdict', and ``make signoff`` goes on to the project's own checks with what those runs had
written. Runs 122 and 407 then ran both tops' sign-off again, on databases that also carry
run 121's grid; the machine was shut down during their DRC, so they too ended with no verdict
(runs/122-tlu_top-grid-signoff.rst).

The run ended at 07:27 UTC with ``signoff: FAIL (3 of 32 rows)``: the two tops' rows, and
``ir_spread_r2``, which found no ``power/instances.tsv`` in revision two's stopped run. The
other 29 rows pass: the build, the hand-off (60 files, none absent), the three partitions, and
the project's own checks on the tops' databases of runs 118 and 405 with the new GDS (scan
shift, reset, flat timing, clock insertion and skew for both revisions; IR spread for revision
one; floorplan and SLVT share of all five levels; channel widths; black-box clearance; pin
comparison). Those checks are not repeated here. Runs 122 and 407 ran them again on the tops
with run 121's grid, and were cut off before all had ended.

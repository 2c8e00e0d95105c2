Run 405: top of revision two with its clock chains in SLVT
=========================================================

Run 405 addresses the one target of revision two's top that its ECO could not close: skew on
flat timing at FF, 122.1 ps in run 402 and 115.3 ps in its rebuild with the fast-corner trim
(run 404), against 100 ps.

Diagnosis
---------

Flat timing of run 402's routed database before its ECO, every flop and register-file clock pin
dumped at SS and FF and grouped (a diagnostic of this run, not committed), gave the same 86.1 /
121.9 ps and showed where the spread comes from. The slices are balanced at SS (457 to 543 ps)
but at FF they fan out from north to south: slice 0's flops from 261.2 ps, slice 3's register
files up to 359.8 ps, with the ratio of SS to FF arrival falling from 1.74 (slice 0) to 1.52
(slice 3). The top's groups near the ``clk`` pin, behind chains of 5 to 12 BUFx2 in RVT, have
ratios of 1.84 to 1.96 and come first at FF (the read data port's registers at 237.9 ps). The
trunk accounts for the difference; arrivals at its pins (SS / FF, ps)::

   clock_trunk_distribution_strip/Y    91.6 / 57.9
   clock_trunk_channel2/A             131.1 / 97.1    (slew 120.8 / 118.3)
   clock_trunk_channel2/Y             181.2 / 126.8
   clock_trunk_channel3/A             199.4 / 144.7

The hop from the distribution strip to channel 2 is 180 um of M7 (about 3 kohm and 28.6 fF in the
extraction), 39.5 ps of wire delay at SS and 39.2 ps at FF, and the next hops add 18 and 9 ps
more, the same at both corners. The clock stage balances at SS, so every group that reaches the
same arrival through cells instead of that wire comes early at FF. A repeater in channel 1 would
take only about 14 ps of that wire delay away and put a buffer's delay in its place (reckoned from
the extraction, not tried); trimming the early groups at FF costs three times as much at SS with
RVT cells (run 404). What remains is to give the chains cells that shrink less from SS to FF.

The change
----------

``TOP_CLOCK_DELAY_CELL`` (``flow/tlu_top/stages.mk``) names the chains' cell: BUFx4 in SLVT for
revision two, whose delay falls by 1.49 from SS to FF at a chain's light load against 1.74 for
BUFx2 in RVT (``scripts/corner_ratio.py 15 0.3``); revision one keeps BUFx2 in RVT. The clock
stage's trim of an SLVT chain tries every SLVT kin of its last cell and keeps the nearest: a
first try with only the two nearest slower cells left slice 0's group 9.5 ps early at SS, and was
stopped in its global routing. The ECO's fast trim takes, for such a chain, the kin that reaches its
floor earliest at SS (``flow/tlu_top/eco_fast_trim.tcl``). Built from 4920e8c in a checkout of
its own (``make eco-tlu_top TOP_REVISION=2``, 4 threads, 6 in the ECO), on run 404's partitions;
every stage up to placement gave the same result as run 404's (equal stage hashes).

Judged at each step:

- Clock stage, on the placement estimate (the same script on run 402's clock stage gave 90.1 /
  97.6 ps): skew 77.0 ps at SS and 76.2 ps at FF.
- Global route, the flow's own report at SS: skew 106.2 ps (run 402: 128.4), setup +11.2 ps
  (run 402: -10.7), hold -5.9 ps (run 402: -29.1); 5 slew pins (run 402: 6).
- Routed database before the ECO (57 min of detailed routing on 4 threads, 2 violations left
  for the ECO),
  flat timing: skew 83.3 ps at SS and 84.9 ps at FF, from the read data port's registers
  (265.7 ps) to slice 3's register files (350.6 ps). Revision two's fast-trim floor was set from
  this, 350.6 - 100 + 5 = 255.6 ps, before the check round read it; no group was under it, and
  the trim changed nothing.
- ECO: round one 80 hold buffers, 16 resized cells; the check round started at -97.1 ps of setup
  on the routed extraction and resized 36 cells; 0 router violations::

     worst slack max 22.1   worst slack min 9.4   Clock pins over 60 ps at TT: 0

Sign-off
--------

``signoff run signoff/tlu_top_r2.toml -j 4 -D results=... -D final=...`` on run 405's folders,
every group but drc and mutants (``build/top_r2_s8/signoff405``; the RTL is run 404's, whose
mutants passed), and its DRC on its own (``--only drc -j 6``, ``build/top_r2_s8/signoff405_drc``)::

   SIGNOFF PARTIAL tlu_top_r2 (not signed off): 25 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc, record

Electrical (13 of 13), slack, clocks (16 of 16), routing, LVS, equivalence, rtl, gate-level
simulation and levels pass. Setup +22.1 ps at SS, hold +9.4 ps at FF, port registers at most
29.4 ps from the mean (run 404: 45.98), clock pin slew 36.2 ps at TT, power 344.1 mW. IR is the
'tool:' row (5.9597% / 4.2377%). The DRC run (5,029 s on 6 threads)::

   OPEN  drc          3 of 4 items passed, 5029 s
           fail rule/M4.W.3: 1496 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
           note: the deck ran on 202 of the die's 1008 windows; --seed draws others

the same 1,496 markers as run 404, every one within 0.2 um of one of the 32 black boxes
(``scripts/blackbox_markers.py``: PASS), under the 'tool:' row.

The project's own checks (``build/top_r2_s8/own``)::

   flat_timing: func SS setup_wns_ps 22.1 setup_tns_ps 0.0 hold_wns_ps 14.3 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 187.8 setup_tns_ps 0.0 hold_wns_ps 6.5 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 4790.7 setup_tns_ps 0.0 hold_wns_ps 47.7 hold_tns_ps 0.0
   flat_timing: shift FF setup_wns_ps 4888.8 setup_tns_ps 0.0 hold_wns_ps 15.3 hold_tns_ps 0.0
   clock_insertion: SS: insertion 537.1 ps, skew 90.0 ps: PASS
   clock_insertion: FF: latest 342.1 ps at u_slice3/u_memory/g_macro[0].u_sram/g_128.u_macro/wclk
   clock_insertion: FF: earliest 265.7 ps at u_read_data_port/r_data[357]$_DFF_P_/CLK
   clock_insertion: FF: insertion 342.1 ps, skew 76.3 ps: PASS
   scan_shift: PASS (24 chains, 32509 flops)
   reset_x: PASS (0 unknown control outputs in 256 cycles after reset)
   ir_spread: VDD: worst 0.51%: PASS
   ir_spread: VSS: worst 1.06%: PASS
   floorplan_check: tlu_top_r2: PASS
   slvt_share: PASS: SLVT 2.1% against at most 28%
   channel_width: PASS: 13 plain channels, 0 over 10.0 um
   blackbox_clearance: PASS
   pin_compare: PASS (0 moved or reordered)     (against run 117's pins)

Skew through the hierarchy is now within 100 ps at both corners in revision two (run 404:
115.3 ps at FF), with 10 ps to spare at SS and 24 ps at FF. Run 405 is revision two's record from
here on; ``make eco-tlu_top_r2`` at this commit builds it.

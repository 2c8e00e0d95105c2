Run 116: top of revision one, ECO check round rebuilt
======================================================

Run 116 runs the top's ECO check round again on run 115's first ECO round (``make eco-tlu_top
TOP_CORES=8`` in ``build/flow/tlu_top``; every earlier stage and round one unchanged), and the
report and GDS after it. It addresses the two items that run 115 left open besides the 'tool:'
rows and the throughput goal: one slew pin 5.8 ps over at SS, and skew on flat timing 102.9 ps
at FF against 100.

What changed in the check round
-------------------------------

- **Fast-corner trim** (``flow/tlu_top/eco_fast_trim.tcl``, ``flow/tlu_top/fast_trim.txt``). The
  clock stage balances the groups at SS only, and a chain of delay buffers shrinks more from SS
  to FF than the partitions' trees and the trunk's wire. On flat timing of run 115 only the read
  data port's 126 earliest registers were more than 100 ps before the latest sink (slice 3's
  register file write clock, 340.8 ps at FF). The last delay buffer of that group steps to
  slower cells until the named register reaches the floor of 244.0 ps at FF::

     Fast trim: ...: u_read_data_port/r_data[371]$_DFF_P_ at 238.2 ps at FF, 462.8 ps at SS, last delay buffer ... (BUFx2_ASAP7_75t_L)
     Fast trim: ...: BUFx2_ASAP7_75t_R now at 240.3 ps at FF, 469.3 ps at SS
     Fast trim: ...: HB1xp67_ASAP7_75t_R now at 244.6 ps at FF, 480.1 ps at SS

  The constraints are then read again, since the port budgets count from a register at the
  mean clock arrival, which they pick when read.
- **Setup first, on the routed extraction alone**, with 15 ps of margin (was 5) for the reroute.
- **New nets timed with estimated wire.** Without an estimate the resizer times a net it makes
  with no wire (EST-0027). Run 115's slew pin was the input of a repeater driven by
  ``wire14075``, an HB1xp67 delay cell that repair_design had chosen as a repeater on a 243 um
  payload net, timed so. The estimate is now switched on and the routed extraction read over
  it, and the HB cells are barred from repair_design (kept for hold). On round one's result the
  same net's repeaters became two BUFx6f (``wire14075``, ``wire14076``), sized on their
  estimated wire.
- **Hold once more on the routed extraction** (``flow/tlu_top/eco_hold_routed.tcl``, added for
  revision two, run 403). Here it finds no endpoint under the 8 ps margin and changes nothing:
  the edits with and without it give byte-identical databases before routing (sha256
  a56335dc...; probe runs ``probe_ident_old`` and ``probe_ident_new``), so run 116 is what the
  committed flow builds. Since the step is among the check round's inputs, ``make eco-tlu_top
  TOP_CORES=8`` runs the check round again.

A first attempt repaired setup after the estimate was switched on. Every resized cell's nets
were then timed by their placement estimate, which on the south strip's reset to the flush
registers was some 50 ps optimistic: the round predicted +2.9 ps and routed to -49.4 ps
(``u_flush_port/flush_tile[13]``; it had 3 of the 20 VT swaps of run 115's repair). That round
was run through its report and then replaced.

The check round
---------------

::

   ECO start:            worst slack max -87.5  min 6.1
   [INFO RSZ-0051] Resized 31 instances: 11 up, 0 up match, 0 down, 20 VT
   ECO check round, routed extraction read over the estimate:  max 2.9  min 6.1
   [INFO RSZ-0034] Found 1 slew violations.   Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO nets changed: 15
   [INFO DRT-0199]   Number of violations = 0.      (34 min on 8 threads)
   worst slack max 10.0   min 8.8   Clock pins over 60 ps at TT: 0

Sign-off
--------

``signoff run signoff/tlu_top.toml -j 5 -D fetch_report=build/fetch/signoff_s3/report.json
-D slice_report=build/slice/signoff_s3/report.json --out build/top/signoff_s6``, a whole run with
DRC in it. The machine that held the run was shut down while DRC was still running (it had run
for about two hours of the expected three), so the run has no report.json and no verdict line,
and its logs and reports are gone with the machine; the groups after DRC (levels, goals, faults,
record) did not run. What follows is what the run's log showed for each group that had ended, as
it was noted while the run went on; the tool's own lines cannot be quoted again.

- PASS: lock, size, structure, design, placement, rtl, equivalence, parasitics, electrical
  (13 of 13 items; run 115 had one slew pin over), slack, corners, grid, routing, bench, clocks,
  power, exceptions, constrained, crossings, gate-level simulation, macros, sdc, coverage,
  mutants, lvs.
- OPEN: ir, 6.6344% on VDD and 3.0231% on VSS at u_fetch, the same figures as run 115, under the
  'tool:' row (sign-off 1.6d, tried again after the notice to retry 'tool:' rows).
- Not finished: drc (run 115's DRC of the same grid gave 1,755 M4.W.3 markers on the fetch
  partition's black-box supply vias and nothing else); levels, goals, faults and record did not
  start.

Setup is +10.0 ps at SS and hold +8.8 ps at FF by the ECO's own report (above); the sign-off
slack group passed in both modes.

The project's own checks on this run (noted the same way; their folders went with the machine):

- Flat timing of the hierarchy (run 116's top, run 022's partitions): functional mode setup
  +10.0 ps and hold +0.2 ps at SS (the trimmed read data registers' hold from
  ``m_axi_rdata``), setup +177.4 ps and hold +6.7 ps at FF; shift mode hold +43.9 ps at SS and
  +8.8 ps at FF. PASS.
- Clock insertion on flat timing: 539.6 ps and skew 96.3 ps at SS, 341.6 ps and skew 97.8 ps at
  FF (earliest sink ``u_read_data_port/r_data[371]`` at 243.8 ps). PASS; run 115 gave 102.9 ps at
  FF.
- Scan shift through all 24 chains (32,509 flops), four-state reset, IR drop with each
  partition's power spread along its pins (0.49% on VDD, 1.62% on VSS), floorplan check, SLVT
  share (1.0%), channel widths (13 channels, none over 10 um) and the black-box clearance: PASS.

Open after run 116: the IR 'tool:' row, the DRC 'tool:' row (not run again to its end), and the
throughput goal. The run has to be repeated from the repository to give a sign-off run with a
report (``make signoff``).

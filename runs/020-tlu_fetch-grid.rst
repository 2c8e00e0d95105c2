Run 020: fetch partition, power grid over the register files and hold margin
===========================================================================

The routed fetch of run 017 failed its first sign-off (run 018) on static IR drop and on one
hold endpoint. We found the cause of both on that database, changed the fetch's own flow, and
rebuilt it from synthesis (``make views-tlu_fetch``) at the same outline and pins.

Tool lines (run 018)
--------------------

::

   fail drop/VDD: 1.2313 % (at most 1), 8.62 mV at u_header_buffer/g_macro[6].u_sram/g_64.u_macro (155.218, 73.872)
   fail drop/VSS: 1.2023 % (at most 1), 8.42 mV at u_header_buffer/g_macro[3].u_sram/g_64.u_macro (96.692, 73.872)
   fail hold/func/FF: -0.001006 ns (at least 0), u_tracker/write_data[86]$_DFF_P_/QN to
       u_header_buffer/g_macro[1].u_sram/g_64.u_macro/wdata_in[22]; 1 of 14802 endpoints miss

Cause of the drop
-----------------

Sign-off feeds each supply at the fetch's 17 M6 pin straps, so the drop is what lies between
M6 and the cells. The register files take 7.9 mW (header buffer) and 8.9 mW (reorder buffer)
in that analysis: their Liberty power at the workload's activity plus the specification's 2 and
3 mW. That is about 11 mA for a 64x64 file, spread over its eighteen M4 supply rails, and the
analysis puts each rail's share at the middle of the macro. From there the current ran up to
2.7 um along a 0.096 um rail (12 ohm) to the nearest M5 strap, through two V4 cuts, and up to
M6. With the partitions' common grid (M5 at 5.4 um) an 8.36 um wide macro has only one or two
straps of each supply over it. The current file of run 018 shows 0.25 to 0.44 mA in each of
those rail segments at the header buffer, which alone is about 3 to 5 mV. The reorder buffer, at the
south edge, has more rails for its current and dropped 5 mV.

Fix
---

``flow/tlu_fetch/pdn.tcl`` keeps the common grid and its M6 pins and adds two things. A grid
of its own over each register file has M5 straps 0.216 um wide at a 2.16 um pitch, joined to
the M4 rails and to M6, so every rail is fed through eight cuts and no point of a rail lies more
than 1.3 um from one. With that
alone, the rows beside the macros became the worst place (7.2 mV), because the common strap
that had stood over the macro's edge was replaced by the macro's own grid, which reaches no
row. A second set of core M5 straps halfway between the common ones (2.7 um pitch) mends that.
We compared the options on run 017's globally routed database, with the grid rebuilt and
sign-off's own IR scripts run again at the power of run 018.

=============================================  =========  =========  =====================================
Grid                                           VDD drop   VSS drop   Worst place
=============================================  =========  =========  =====================================
Common grid (run 017)                          1.23%      1.20%      header buffer macros
Register-file grid, 0.312 um at 1.08 um        1.03%      1.01%      rows east of the header buffer
Core M5 at 2.7 um only                         0.80%      0.76%      header buffer macros
Register-file grid 0.216 at 2.16, core 2.7 um  0.60%      0.56%      top row beside the header buffer
=============================================  =========  =========  =====================================

The last one was adopted. The M6 straps, which are the pins that the top reaches from M7, did
not change.

Cause of the hold miss, and the margin
--------------------------------------

Run 017 closed hold at global route with +10.0 ps at both corners, and sign-off read -1.0 ps at
FF on the header buffer's write data, so those paths lost 11 ps to detailed routing and
extraction. Flat timing reads hold inside a block 4 to 6 ps worse again. The fetch's
``HOLD_SLACK_MARGIN`` is now 22 ps, set in ``flow/tlu_fetch/config.mk``, for about +8 ps at
sign-off.

Routing
-------

Detailed routing of run 017 spent most of its 85 minutes on M2 and M3, so the fetch's global
route now reserves more of them (``flow/tlu_fetch/route.tcl``: adjustment 0.5 on M2 and 0.4 on
M3, 0.25 above, against a flat 0.25).

Rebuilt run
-----------

Synthesis gave the same netlist (1_synth.odb hash equal), so floorplan, macros and taps were
kept, and the grid and everything after it ran again.

The clock tree took 3,186 hold cells at the 22 ps margin (2,050 in run 017). Global route had no
overflow, and the new adjustments moved wire from M2 and M3 to M4 and M5:

=====  ==================  ==================
Layer  Demand, run 017     Demand, run 020
=====  ==================  ==================
M2     114,442 (32.4%)     88,765 (38.0%)
M3     172,418 (36.7%)     147,697 (42.6%)
M4     68,433 (18.6%)      85,031 (23.7%)
M5     56,199 (14.3%)      82,096 (22.6%)
M6     21,288 (7.4%)       29,318 (10.2%)
=====  ==================  ==================

The usage rises where the demand falls because the adjustment takes capacity away. After repair
on the global route's parasitics, setup was +5.9 ps (the clock gates' test enable) and hold
+21.8 ps at FF. Detailed route converged to 0 violations (6,594 after the first iteration, 877
after the second) but took 1 h 41 min on 4 threads, no faster than run 017. The final report
gave setup +25.7 ps, and ``scripts/floorplan_check.py`` 48.1% utilization (47.3% in run 017).

Sign-off
--------

``signoff run signoff/tlu_fetch.toml -j 4 --out build/fetch/signoff_1`` on this database::

   PASS  ir           drop/VDD: 0.61643 % (at most 1), 4.31 mV at register_file_clock_6 (161.028, 85.59)
                      drop/VSS: 0.584 % (at most 1), 4.09 mV at register_file_clock_6 (161.028, 85.32)
   FAIL  clocks       slew/func/TT: 78.159 ps (at most 60), u_setup/line[133]$_DFF_P_/CLK; 21 of 4508 pins over
   SIGNOFF FAIL tlu_fetch (not signed off): 23 passed; failed: structure, ir, slack, clocks; open: record

Structure, IR and slack failed only on their pending rows, which no longer matched a failure.

=================================  ==================  ==================
Figure                             Run 018 (run 017)   This run
=================================  ==================  ==================
IR drop VDD / VSS                  1.23% / 1.20%       0.62% / 0.58%
Setup slack at SS                  +35.0 ps            +34.0 ps
Hold slack at FF                   -1.0 ps             +9.0 ps
Cell area (without macros)         4,103.1 um2         4,236.5 um2
Utilization                        47.3%               48.1%
Clock pin slew at TT               passed              78.2 ps on 21 pins
DRC, LVS                           clean               clean
=================================  ==================  ==================

The clock slew miss is new. All 21 pins are on one leaf net of the gated line register bank,
``clknet_leaf_7_u_setup/line_gated_clk``, whose 24 flops lie across 109 x 15 um although the
tree builder was given a 40 um cluster diameter. Run 021 takes it up. The drop is an estimate,
since the register files' power is their Liberty figure plus the specification's.

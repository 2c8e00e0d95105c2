Run 301: fetch partition, revision two, wide clock nets split
=============================================================

Revision two was built again from the clock tree (``make views-tlu_fetch_r2``) with the split
of wide clock nets described in run 021, which is shared with revision one. 47 nets were split.
At global route there was no overflow, setup was +8.7 ps and hold +22.0 ps at FF, and the
estimate on the global route's parasitics put the latest flop 38 ps after the mean at SS (65 ps
in run 300) and the worst clock slew at TT at 34 ps. Detailed route converged to 0 violations in
2 h 5 min on 4 threads. The final report gave setup +13.3 ps, and ``scripts/floorplan_check.py``
50.7% utilization against the 56% limit.

Sign-off
--------

``signoff run signoff/tlu_fetch_r2.toml -j 4 --out build/fetch/signoff_r2_2``::

   PASS  clocks       port_skew/func/SS/clk: 0.027795 ns (at most 0.04685); 0 of 4508 port registers over
   FAIL  electrical   slew/func/SS: 3 pins over; worst u_tracker/slot_info[261]$_DFFE_PP_/SI 0.3258 ns
                      (at most 0.32), u_tracker/_14070_/A 0.3245 ns (at most 0.32)
   SIGNOFF FAIL tlu_fetch_r2 (not signed off): 26 passed; failed: electrical; open: record

=============================  ==================  ==================
Figure                         Run 300             Run 301
=============================  ==================  ==================
Port registers from the mean   60.7 ps (fail)      27.8 ps
Clock pin slew at TT           46.3 ps             29.7 ps
Setup slack at SS              +10.0 ps            +13.9 ps
Hold slack at FF               +9.5 ps             +6.1 ps
IR drop VDD / VSS              0.57% / 0.59%       0.54% / 0.62%
Slew over 0.32 ns at SS        none                3 pins, worst 0.3258 ns
Cell area (without macros)     4,258.4 um2         4,225.9 um2
Utilization                    50.9%               50.7%
=============================  ==================  ==================

The three slow pins are the three pins of one net, driven by a hold cell, ``hold8879``
(HB4xp67), that global route's hold repair put at (132.9, 77.8) um in front of a scan input
20 um away. The flow repairs slew at global route before it repairs hold, on the global route's
parasitics, so nothing looked at that net again. The miss stands in signoff/pending, and run
302 repairs slew again after hold at global route.

Hold at FF is +6.1 ps, short of the 8 ps aimed at, on the same register-file write data inputs
as in run 021. Flat timing with a revision-two top was not run.

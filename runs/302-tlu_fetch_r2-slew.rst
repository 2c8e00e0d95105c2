Run 302: fetch partition, revision two, slew repaired after hold at global route
===============================================================================

Run 301 missed one slew limit on the net of a hold cell that the global route stage had added
after its own slew repair. Run 302 keeps run 301's flow and adds a repair at the end of the
global route stage (``flow/tlu_fetch_r2/route_post.tcl``): hold to a 30 ps margin, then slew
and capacitance with 20% to spare, then hold again, all on the global route's parasitics. The
whole partition was built again from synthesis on a new machine (``make views-tlu_fetch_r2``,
4 threads). At global route hold was +22.0 ps before the repair and the hold cells went on
scan inputs::

   [INFO RSZ-0046] Found 1760 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  22.013 |   0.000 | u_tracker/write_data[22]$_DFF_P_/SI

Detailed route converged to 0 violations in 1 h 45 min on 4 threads, beside two other
partitions' routes.

Sign-off
--------

``signoff run signoff/tlu_fetch_r2.toml -j 4 --out build/fetch/signoff_r2_s3``::

   PASS  clocks       port_skew/func/SS/clk: 0.02666 ns (at most 0.04685); 0 of 4508 port registers over
   FAIL  electrical   fail pending/slew/func/SS: nothing fails under the pending row tlu_fetch_r2:electrical:slew/func/SS: remove the row
                      slew/func/SS: 0 pins over; worst u_tracker/place6818/A 0.2604 ns (at most 0.32)
   SIGNOFF FAIL tlu_fetch_r2 (not signed off): 26 passed; failed: electrical; open: record

The only failures were the two pending slew rows, which now match nothing, and the record.
The rows were removed and the run repeated with ``--record`` into build/fetch/signoff_r2_s4.

=============================  ==================  ==================
Figure                         Run 301             Run 302
=============================  ==================  ==================
Worst slew at SS               0.3258 ns (fail)    0.2604 ns
Port registers from the mean   27.8 ps             26.7 ps
Clock pin slew at TT           29.7 ps             30.0 ps
Setup slack at SS              +13.9 ps            +14.3 ps
Hold slack at FF               +6.1 ps             +12.5 ps
IR drop VDD / VSS              0.54% / 0.62%       0.54% / 0.54%
Cell area (without macros)     4,225.9 um2         4,402.7 um2
Utilization                    50.7%               51.8%
=============================  ==================  ==================

Utilization is from ``scripts/floorplan_check.py`` on 6_final.odb, against the 56% allowed in
revision two. The added hold cells took 1.1 points of it, and lifted hold at FF above the 8 ps
aimed at for flat timing. Flat timing with a revision-two top was not run.

The run with ``--record`` (build/fetch/signoff_r2_s4) wrote the 22 figures to runs/signoff.csv
and failed only on the pending record row, which then matched nothing::

   FAIL  record       fail pending/run: nothing fails under the pending row tlu_fetch_r2:record:run: remove the row
   SIGNOFF FAIL tlu_fetch_r2 (not signed off): 27 passed; failed: record

With that row removed, the plain run in build/fetch/signoff_r2_s5 compares the figures with the
record.

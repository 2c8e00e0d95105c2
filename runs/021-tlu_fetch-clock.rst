Run 021: fetch partition, wide clock nets split
===============================================

Sign-off of runs 020 and 300 (revision two) failed only on the clock tree, in a different way
in each revision, and both came from nets of the tree whose loads lie far apart. This record
covers the fix for both revisions and revision one's result; run 301 has revision two's.

Tool lines
----------

::

   run 020  fail slew/func/TT: 78.159 ps (at most 60), u_setup/line[133]$_DFF_P_/CLK; 21 of 4508 pins over
   run 300  fail port_skew/func/SS/clk: 0.06073 ns (at most 0.04685), u_tracker/slot_entry[210]$_DFFE_PP_/CLK
            at 0.3745, mean 0.3138; 159 of 4508 port registers over

Cause
-----

The fetch's gated banks (the line, sum, data and response registers) hold one slice of every
lane, so each bank spreads over the whole width of the partition. The tree builder reports a
clustering at 24 sinks and 40 um, yet 22 leaf nets of run 020 spanned more than 45 um (half
perimeter), the widest 125 um. The 21 slow pins are all on one of them,
``clknet_leaf_7_u_setup/line_gated_clk``, 24 flops over 109 x 15 um. In run 300 the late flops
hang on ``clknet_3_7_0_clk_regs``, a net of the ungated register tree that feeds 14 leaf buffers
over 60 x 33 um. Its 155 um of minimum-width M4 and M5 come to 4.2 kOhm, so its farthest leaf
buffer saw a 224 ps slew at SS and arrived 73 ps after the net's driver.

Both misses showed before detailed routing. With the parasitics of the global route, the
databases of runs 020 and 300 gave 80 ps of clock slew at TT on 20 pins and 65 ps after the mean
at SS on 164 flops, against 78 ps on 21 pins and 61 ps on 159 flops at sign-off. We used that
estimate to judge the fix.

Fix
---

``flow/tlu_fetch/clock_post.tcl`` runs after the tree is built and before the partitions'
common post-tree steps. Every tree net whose loads span more than 40 um, among the leaf nets and
the nets whose driver hangs on another tree buffer, is cut along its longer side into parts that
don't, and each part gets a copy of the net's driver beside it on the same parent net. The nets
right below a clock gate are left whole, since the gate is too weak to drive copies far apart.
Both revisions use the script, and both were built again from the clock tree.

We compared the rule with two others on the clock-tree databases of runs 020 and 300, split
after the fact and routed globally again (the first row is the global route of the runs
themselves):

=======================================  ==================  ==================
Rule (revision one / revision two)        Slew at TT, worst   Latest after mean
=======================================  ==================  ==================
No split                                 80.2 / 52.3 ps      35.2 / 65.3 ps
Leaf nets and the level above them       52.0 / 44.9 ps      33.8 / 49.5 ps
Every net below a buffer (adopted)       34.3 / 38.9 ps      38.5 / 46.4 ps
=======================================  ==================  ==================

We did not try a smaller cluster diameter for the tree builder, which the leaf nets above
already ignore.

Rebuilt run
-----------

``make views-tlu_fetch`` from the clock tree on. 48 nets were split, and at global route (no
overflow, setup +11.8 ps, hold +21.7 ps at FF) the estimate gave 34 ps of worst clock slew at TT
and the latest flop 41 ps after the mean at SS. Detailed route converged to 0 violations in
2 h 4 min on 4 threads, slower than run 020 while two other routes shared the machine. The
final report gave setup +24.0 ps and ``scripts/floorplan_check.py`` 48.1%.

Sign-off
--------

``signoff run signoff/tlu_fetch.toml -j 4 --out build/fetch/signoff_2``::

   PASS  clocks       slew/func/TT: 30.278 ps (at most 60), u_tracker/pointer[26]$_SDFFE_PN0P_/CLK
                      port_skew/func/SS/clk: 0.032584 ns (at most 0.04685); 0 of 4508 port registers over
   SIGNOFF OPEN tlu_fetch (not signed off): 27 passed; open: record

Only the record was open, so the run was repeated with ``--record``::

   signoff run signoff/tlu_fetch.toml -j 4 --out build/fetch/signoff_3 --record
   SIGNOFF PASS tlu_fetch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==================  ==================
Figure                         Run 020             Run 021
=============================  ==================  ==================
Clock pin slew at TT           78.2 ps (fail)      30.3 ps
Port registers from the mean   34.7 ps             32.6 ps
Clock skew                     60.0 ps             61.3 ps
Mean insertion at SS           302 ps              307 ps
Setup slack at SS              +34.0 ps            +40.1 ps
Hold slack at FF               +9.0 ps             +4.4 ps
IR drop VDD / VSS              0.62% / 0.58%       0.60% / 0.57%
Cell area (without macros)     4,236.5 um2         4,240.1 um2
Utilization                    48.1%               48.1%
=============================  ==================  ==================

Hold at FF came out 4.4 ps, short of the 8 ps we aim at for flat timing. The 7 endpoints under
8 ps are register-file write data pins (``u_tracker/write_data`` to the header and reorder
buffers), which lost 17 ps from global route, against 11 ps in run 017. Not checked here: flat
timing with the top, and whether the hold repair at global route should work to a wider margin
on the register-file inputs alone.

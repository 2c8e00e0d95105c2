Run 113: top of revision one rebuilt with straight guides, narrow M7 straps and a closing ECO
==========================================================================================

Run 113 builds the top of revision one from the repository (``make final-tlu_top TOP_CORES=8``,
then ``make eco-tlu_top TOP_CORES=8``, in ``build/flow/tlu_top``) on the fetch partition of run
022 and the slice after its ECO (run 022). Against run 110 it has:

- M7 supply straps 0.16 um every 2.16 um instead of 0.544 um pairs every 8.64 um (run 112);
- straight guides over the slices for the nets that the global router takes round them, and
  guides out on M4 from the partitions' east-edge pins (``flow/tlu_top/straight_guides.tcl``);
- partition latencies measured with ``clk`` driven by the top's tap cell instead of the BUFx2 of
  the partitions' constraints (run 112), so the clock stage balanced to 504.9 ps (519.3 in run
  110): ``tlu_fetch 236.9 301.9``, ``tlu_slice 215.0 288.3`` (after its ECO);
- a closing ECO on the routed top (``flow/tlu_top/eco.tcl``): the slice's clock-leaf split and
  slew repair, setup repair by sizing, hold repair with 15 ps to spare, east-edge pins of the
  large scan nets reached on M4 from outside the partition (``flow/tlu_top/east_pin_guides.tcl``),
  the whole top routed again; then a check round on its extraction.

Route stage and detailed routing
--------------------------------

The first route stage stopped in the guides hook (the flow sources hooks inside a procedure, and
the script kept its state in procedure variables). The second routed with one-routing-cell M7
columns and kept 20 violations from the fourth iteration, 16 of them M7 shorts over slices 2 and
3, where the columns at the flush data held five to seven guides a cell against four to nine free
tracks. It was stopped, and the columns became three cells wide and placed by free tracks (the
straps subtracted) less the other guides. The third::

   Guides: 296 nets straightened over the slices, 35091 um of guides saved; ...
   Guides: 43 short nets on the partitions' east-edge pins guided out on M4
   Route: slow setup wns_ps -12.9 tns_ps -12.9
   Route: fast hold wns_ps -20.7 tns_ps -44.1
   Route: slew violations 7, capacitance violations 0
   Total wire overflow:   180
   [INFO DRT-0199]   Number of violations = 4.        (29 min on 8 threads)
   Final: slow setup wns_ps 29.6 tns_ps 0.0
   Final: fast hold wns_ps 2.7 tns_ps 0.0

The four violations were one net, ``u_fetch/scan_en`` (a large net, so the short-net rebuild
left it), whose global route ran down M7 over the fetch partition and dropped vias into its M4
pin through the abstract's M5/M6 obstruction, one of them onto the VDD strap.

Sign-off of the routed top before the ECO (``build/top/signoff_s4``, without DRC and the bench
checks): setup +32.9 ps at SS, hold +2.7 ps at FF, in both modes at every corner; port registers
within 33.4 ps of the mean; static IR drop 1.81% against 2%; one slew pin 4.8 ps over
(``wire12593/A``, 0.3248 ns); clock-pin slew 116.4 ps at TT on 14 pins (``slice_rst_n[0]`` and
the descriptor port's registers, on leaves whose sinks lie up to 90 um from their buffer); the
four router shorts, one of them VDD to the net in LVS.

Closing ECO
-----------

Round one, on the routed top's own extraction::

   ECO start:            worst slack max 27.8  min 2.7
   Clock leaf clknet_3_2_0_clock_branch_distribution_strip_clock: 8 sinks in 3 groups
   Clock leaf clknet_1_0__leaf_clock_branch_north_strip_clock: 8 sinks in 2 groups
   [INFO RSZ-0032] Inserted 116 hold buffers.
   Guides: 5 east-edge pins of large nets reached on M4 from outside the partition
   [INFO DRT-0199]   Number of violations = 0.      (32 min on 8 threads)
   worst slack max 6.8   min 4.7   Clock pins over 60 ps at TT: 0

Its sign-off (``build/top/signoff_s4e``) passed slack, clocks, routing, bench, coverage and
gate-level simulation, but found two electrical misses that the round made: its hold repair
times the nets it changes without wire, and put an HB1 delay cell at the distribution strip on a
243 um payload net to slice 1 (``wire13957``, 26.4 fF against 23.04, 0.44 ns of slew; 0.55 ns at
the next repeater). A check round (``flow/tlu_top/eco_check.tcl``) repairs slew and capacitance
on the routed extraction, then hold with 8 ps to spare, and routes again.

The check round resized that cell and added one buffer and one hold cell::

   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 6.3   min 8.9   Clock pins over 60 ps at TT: 0

Sign-off of the final database
------------------------------

``signoff run signoff/tlu_top.toml -j 4 -D fetch_report=build/fetch/signoff_s3/report.json
-D slice_report=build/slice/signoff_s3/report.json`` with every check but DRC, into
``build/top/signoff_s4f``; DRC ran on round one's database in ``build/top/signoff_s4e`` (the
check round changed three cells after it; the final database's DRC followed, below)::

   FAIL  ir           fail drop/VDD: 14.087 % (at most 2), 98.6 mV at u_fetch (109.512, 422.637)
                      fail drop/VSS: 9.7717 % (at most 2), 68.4 mV at u_fetch (109.512, 422.253)
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst wire12593/A 0.3244 ns (at most 0.32)
   PASS  levels       2 of 2 items passed
   FAIL  drc          fail rule/M4.W.3: 1755 of 'M4 vertical width may not be an even integer
                      multiple of its minimum width' ... stock blocks have none      (signoff_s4e)
   SIGNOFF FAIL tlu_top (not signed off): 21 passed; failed: routing, ir, lvs, slack, clocks;
   open: electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Routing, LVS, slack and clocks fail only on their stale pending rows, which are removed: the
router and LVS find no short, setup and hold are met in both modes at every corner, no clock pin
is over 60 ps and the port registers lie within 34.0 ps of the mean. Bench (16 items),
gate-level simulation (24), coverage, mutants, equivalence, rtl and the partitions' own runs
(levels) pass.

==========================================  ==================  ==================
Figure (sign-off, extracted)                Run 110             Run 113
==========================================  ==================  ==================
Setup WNS at SS / TT / FF                   -378 / -186 / -67   +6.3 / +137 / +190 ps
Hold WNS (worst, both modes)                +0.9 ps at FF       +8.9 ps at FF
Slew pins over 0.32 ns at SS                177 (worst 1.35 ns) 1 (0.3244 ns)
Clock-pin slew at TT, worst                 76.8 ps (8 pins)    33.1 ps
Port registers, farthest from the mean      49.5 ps             34.0 ps
Router violations / LVS shorts              46 / 2              0 / 0
Global route overflow                       350                 180
Static IR drop, partitions at no power      0.36% / 1.06%       1.81% (before the ECO)
Static IR drop, partitions at their power   not judged          14.09% / 9.77%
Power at the workload                       not recorded        343.4 mW (top 8.8 mW)
M7 wire                                     not recorded        211,008 um
Detailed routing, 8 threads                 1 h 53 (4 threads)  29 min; ECO rounds 32 and 30 min
==========================================  ==================  ==================

Two findings are new. First, the top's IR drop had never been judged with the partitions' power:
sign-off counts each hardened block at the power of its own whole run only when the
configuration names that run (``[[macro]] report``), and without it the partitions drew nothing
(run 110's 0.36% / 1.06%). With the fetch partition at 146.4 mW and each slice at 47.1 mW, the
drop reaches 98.6 mV at the fetch partition's node, against 14 mV allowed. The narrow M7 straps
of this run carry 7.4% of M7 against 12.6% before; the grid from M9 down to the partitions' M6
pins was sized for the top's own 9 mW and needs to be designed for 343 mW. The analysis's
current map (``ir/VDD.current.csv``) shows where the fetch partition's current enters: at one
node on each of its 17 M6 VDD pin rows, all at the partition's middle (x = 109.512 um), 4 to
11 mA a row, which then runs along the 0.288 um M6 rows to the nearest M7 straps. Whether a
current spread over the partition's area would read lower was not tried; the grid near that
column carries the whole partition either way.

Second, DRC of the top was judged for the first time (212 of 1,056 windows, 75 minutes on 8
threads). All 1,755 markers of the one failing rule lie on the fetch partition's M4-M5 supply
vias over its register files (``VIA_via4_5_216_96_2_1_250_58``, 3,625 in the fetch partition's
GDS), whose M4 pads stand alone because the register files are black boxes without layout. The
fetch partition's own run takes those black boxes as their LEF pins and passes; the top's run
reads the partition's GDS, in which the nested register files are empty. That row is pending
with a 'tool:' reason, and no project check of our own stands in for it yet.

DRC of the final database ran afterwards on its own (``--only drc``, ``build/top/signoff_s4f_drc``,
75 minutes on 8 threads): the same 1,755 markers of M4.W.3 and nothing else, OPEN under the
pending 'tool:' row. Not run on the final database: the project's scan shift and reset scripts.
Flat timing and clock insertion ran on it (run 501).

Run 110: top of revision one on the partitions' final views, routed
===================================================================

The partitions' final views (the fetch partition as run 021, the slice as run 016, before its
ECO) were ready before the top left placement, so run 110 is built on them directly rather than
on the early views of run 109. Its flow is run 109b's: branch buffers beside the trunk
repeaters, trimmed delay buffers, ``repair_design`` after the tree with M4/M5 signal values and
no unbuffered wire over 150 um, the core registers in the south strip, and the register port's
gated clock with its own leaf tree.

The clock stage balanced every group to a middle of 519.3 ps against the partitions' measured
ranges (``tlu_fetch 301.8 366.8``, ``tlu_slice 252.4 326.5``)::

   Clock: insertion 558.3 ps, skew 83.1 ps at the slow corner, estimated
   [INFO RSZ-0038] Inserted 1189 buffers in 619 nets.
   [INFO RSZ-0032] Inserted 246 hold buffers.

The global route read, on its own estimate::

   Route: slow setup wns_ps -181.8 tns_ps -607.9
   Route: fast hold wns_ps -18.7 tns_ps -1397.1
   Route: slew violations 66, capacitance violations 0
   Route: insertion 568.9 ps, skew 126.5 ps at the slow corner, on the global route
   Route: 1288 port registers, farthest 34.1 ps from the mean at the slow corner
   Total wire overflow:   350

The setup misses are ten payload bits to slices 2 and 3 whose repeater nets the router took
round the slices (319 such nets, 151 of them flush data repeaters, nearly all at the two
columns where the slices' flush data and the payload bits share M7). The hold misses are slice
1's flush data into its strip registers: slice 1's clock pin reads 38 ps earlier on the global
route than on the placement estimate (190.0 against 228.3 ps), the only group that moved that
much, and its wire from the distribution strip's repeater reads 4 ps on the global route against
45 ps on the placement estimate for the same straight M7 path. Detailed routing was started
with these, because the routed extraction decides which estimate holds and another clock stage
would not have left time to route.

Detailed routing took 1 h 53 min on 4 threads with the iterations capped at 20; the
violations stood at 47 from the fifth iteration and ended at 46::

   [INFO DRT-0199]   Number of violations = 46.
   Final: slow setup wns_ps -378.3 tns_ps -4110.6
   Final: slow hold wns_ps 25.5 tns_ps 0.0
   Final: fast setup wns_ps -60.3 tns_ps -117.7
   Final: fast hold wns_ps 0.9 tns_ps 0.0

Sign-off, without DRC and the bench checks (``build/top_a/signoff_1``), on the final views of
the partitions::

   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.37826 ns, u_distribution/in_data[256]$_SDFF_PP1_/QN to u_slice3/in_data[256]; 49 of 7972 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 177 pins over; worst wire11797/A 1.354 ns (at most 0.32)
   OPEN  clocks       13 of 16 items passed
         fail slew/func/TT: 76.758 ps (at most 60), u_descriptor_port/u_hold_sync/stage1$_SDFF_PN0_/CLK; 8 of 2593 pins over
         fail port_skew/func/FF/clk: 0.049473 ns (at most 0.04685), u_core_registers/response_data[2]$_SDFF_PN0_/CLK
   OPEN  routing      4 of 8 items passed
         fail shorts: 3 shorts: VSS to net9305 on V6 at 208.336 438.352 um, ...

Structure, crossings and constrained pass but for their stale pending rows, which are removed:
the tied ``m_axi_araddr[5:0]`` leave no untimed register and no unlisted crossing, and the
scan allow rows and the reset crossing of run 108's fixes are judged clean. Hold passes in both
modes at every corner, and no driver is over its capacitance.

==========================================  ==================  ==================
Figure (sign-off, extracted)                Run 108             Run 110
==========================================  ==================  ==================
Setup WNS at SS                             -587 ps             -378 ps
Setup WNS at TT / FF                        not recorded        -186 / -67 ps
Setup endpoints missing at SS               not recorded        49 of 7,972
Hold WNS at SS and FF                       -122 ps             met (+0.9 ps at FF)
Output hold on ``m_axi_araddr`` at FF       -28.5 ps            met
Slew pins over 0.32 ns at SS                345 (worst 3.1 ns)  177 (worst 1.35 ns)
Drivers over capacitance                    29                  0
Port registers, farthest from the mean      82 to 93 ps         49.5 ps at FF (1 of 1,289)
Clock-pin slew at TT                        181 ps              76.8 ps (8 pins)
Router violations                           35                  46
Supply shorts                               2                   3
Global route overflow                       782                 350
==========================================  ==================  ==================

What remains open has two causes. The global router (CUGR) takes long nets whose pins sit in the
channels round the slices instead of straight over them on M7: 319 nets at global route, most
of them repeaters of the payload and flush data at the two columns where the slices' flush data
run, which gives the setup misses and the slew pins. ``scan_in[6]`` and ``scan_en`` reach the
north strip round the fetch partition the same way. CUGR's routes also stop repair after global
routing (``RSZ-0074 ... found route to 1 pins, expected 2``), so nothing mends them before the
detailed route. Second, at the partitions' east edges the router drops vias into the M4 scan
pins under the abstracts' M5 and M6 obstruction; routed alone on the placed top (a copy with
only the 46 nets on those pins) the same pins were reached on M4 from the east with no fault,
so the access is decided by the full design's congestion there. Restricting vias in pins to M1
(``-via_in_pin_bottom_layer``/``-via_in_pin_top_layer``) would leave the router only that
access; it was not tried yet.

The top's static IR drop, judged for the first time, passes: 0.36% on VDD and 1.06% on VSS
against the top's 2%, with the supplies fed at the M9 pin shapes.

LVS passes 6 of 7 items; it finds the same supply shorts as the router (``fail shorts: 2 shorts:
VDD to net11546 to net9946, VSS to net9305``). The run ends ``SIGNOFF FAIL`` only on the four
stale pending rows of structure, crossings and constrained, removed here; the rest is open under the updated rows. Hold slack is
+5.8 ps and the top's cell area 2,032.5 um2 by sign-off's figures.

Not run: DRC (a whole run, ``build/top_a/signoff_2``, was started after this one), the bench checks on the
netlists (gatesim, equiv, rtl), scripts/clock_insertion.sh and the other project scripts on the
routed top. The slice views are those of its base run (016's), not of its ECO (019).

Commands: ``make final-tlu_top TOP_BUILD=build/top_a/r1b TOP_CORES=4
TOP_FETCH_VIEWS=build/flow/tlu_fetch/results/asap7/tlu_fetch/base
TOP_SLICE_VIEWS=build/flow/tlu_slice/results/asap7/tlu_slice/base``, with
``DETAILED_ROUTE_END_ITERATION=20`` given to the detail stage on the command line; then
``signoff run signoff/tlu_top.toml -j 4 --only lock,structure,crossings,placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir
-D results=build/top_a/r1b/results/asap7/tlu_top/base -D fetch_views=... -D slice_views=...
--out build/top_a/signoff_1``. Layout picture from ``flow/common/layout_picture.py`` on the
merged GDS (runs/110-tlu_top-layout.png).

Whole sign-off on the slice's ECO views
---------------------------------------

A whole run with DRC and the bench checks was started on run 110's database with the slice's
views after its ECO (run 022) and the fetch partition's of run 022::

   signoff run signoff/tlu_top.toml -j 8 -D results=build/top_a/r1b/results/asap7/tlu_top/base \
      -D fetch_views=build/flow/tlu_fetch/results/asap7/tlu_fetch/base \
      -D slice_views=build/flow/tlu_slice/results/asap7/tlu_slice/eco --out build/top/signoff_3

Timing on the ECO views is as on the views that the top was built with: setup -380.5 ps at SS
on 50 endpoints, -188.8 ps at TT and -67.0 ps at FF, hold met. Structure, crossings,
constrained, design, equivalence, bench (16 items), gate-level simulation (24 items),
coverage, mutants and IR pass, as do the other checks but for the open rows. LVS fails
because the top's GDS was merged with the slice's GDS from before its ECO, which is no longer
the one that these views name::

   FAIL  lvs          fail gds/cells: 1 cells differ between the GDS and the database: tlu_slice is not drawn as in its library

That miss belongs to this run's mix of views and not to the design; a top built on the ECO
views merges their GDS. An earlier whole run on the views the top was built with
(build/top_a/signoff_2) ended without a verdict when the session's helper stopped.

DRC had run for 45 minutes on 8 threads without a result when this record was written, so the
run has no verdict and DRC of the top is still unjudged.

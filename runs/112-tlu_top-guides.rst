Run 112: why the global router takes nets round the slices, and straight guides over them
=======================================================================================

Probes on run 110's clock-stage database (``build/top_a/r1b/.../4_cts.odb``), each running
``pin_access`` and CUGR's ``global_route`` as the route stage does (4 threads), then counting the
nets whose guides run more than 40 um down the west channel or the east column on M3 or M5
("round"), and the nets whose guides are longer than their pins' bounding box by more than half
and by more than 30 um ("excess"). Timing is the route stage's own report
(``flow/tlu_top/route_report.tcl``) on the probe's global route.

What the detours have in common
-------------------------------

Of the 409 round nets with a partition pin in run 110's global route, 189 had their pins within
1.7 um east of an M7 supply pair (0.544 um VDD, 0.544 um gap, 0.544 um VSS every 8.64 um). The
router's routing cells are 0.57 um square, so such a pair leaves two or three columns of cells
with no M7 track at all, and 35 of the 49 endpoints that missed setup in run 110's sign-off
(``u_slice3/in_data[256]`` at -378 ps among them) have their pins in those columns.

The rest is the router itself. CUGR reports the first pattern-routing pass with 2,193 nets in
overflow: about as many nets as touch a partition pin, each of which lies in a routing cell that
the abstract obstructs from M1 to M6, so that overflow cannot go. It then rips up and routes
those nets again, in its third stage on a sparsified graph, and several hundred come out round
the slices::

   Stage 1: Pattern routing.                Nets with overflow: 2193.
   Stage 2: Pattern routing with detours.   Nets with overflow: 827.
   Stage 3: Maze routing on sparsified graph. Nets with overflow: 714.

==============================================  ========  =========  ========  =============
Probe                                           Overflow  Round      Excess    Setup at SS
==============================================  ========  =========  ========  =============
Run 110's grid, as routed (pin access)          412       618        374       -111.2 ps
M7 straps 0.16 um every 2.16 um                 273       579        326       -119.2 ps
The same with M3/M5 blocked beside the slices   553       --         359       not timed
Run 110's grid with M3/M5 blocked               699       --         386       not timed
Straps 0.16 um and straight guides              --        --         5         +3.1 ps
==============================================  ========  =========  ========  =============

The narrow straps take away the columns without M7 (every routing cell keeps at least four of
its nine tracks), cut overflow by a third and the slew violations on the estimate from 66 to 51,
but the router still takes several hundred nets round. Routing blockages on M3 and M5 in the
west channel and east column beside the slices (with windows at the east-edge pins) made it
worse: the nets went round on other layers, 72,000 um of excess against 53,000. CUGR ignores
``-grid_origin``: five origins, chosen so that the pins' cells would straddle the partitions'
edges, gave the same overflow in every stage to the net, and FastRoute, which run 107
replaced, was stopped after six of its 30 extra iterations.

Straight guides
---------------

``flow/tlu_top/straight_guides.tcl`` runs after global routing (``POST_GLOBAL_ROUTE_TCL``). It
takes each net whose pins span a slice from north to south and whose guides have that excess,
and gives it new guides: one M7 column near the pins' middle where the other guides leave M7
room, a via stack at each cell pin, an M5 stub out of each partition pin into its channel, and
M4/M6 across the pin's own channel or strip to the column. Short nets on the partitions'
east-edge M4 pins (the scan chains) are guided out of the pin on M4 to the first column clear of
the partition and run in that column; run 110's 46 router shorts were vias dropped into those
pins from M7 over the partitions. On the probe with the narrow straps::

   Guides: 321 nets straightened over the slices, 39104 um of guides saved; left as routed: 0 with a top port, 1 with an east-edge pin, 0 with a pin inside a partition
   Guides: 43 short nets on the partitions' east-edge pins guided out on M4
   Route: slow setup wns_ps 3.1 tns_ps 0.0
   Route: slow hold wns_ps -16.5 tns_ps -407.7
   Route: fast hold wns_ps -18.6 tns_ps -1345.2
   Route: slew violations 1, capacitance violations 0

The one net left with excess is ``scan_en`` (a port, many pins and an east-edge pin), which
reaches the north strip round the fetch partition. Whether the detailed router keeps to the new
guides is decided by the routed run that follows (run 113); the probe itself was not routed.

Both changes are in the flow (69e034a): the straps in ``flow/tlu_top/pdn.tcl`` and the guides as
the route stage's last step.

Clock balance
-------------

The same session found why flat timing (run 500) clocks the partitions some 60 ps before the
top's registers (top 470 to 529 ps at SS, fetch 405 to 470 ps, slices 423 to 504 ps, skew
123.7 ps): ``flow/tlu_top/partition_latency.tcl`` timed each partition with its own constraints,
which drive every input, ``clk`` too, with a BUFx2, and that slow edge on the tree's root read
each partition about 65 ps later inside than it is behind the top's tap buffer. The script now
drives ``clk`` with the tap cell (BUFx12f): the fetch partition reads 236.9 to 301.9 ps (301.8
to 366.8 before) and the slice after its ECO 215.0 to 288.3 ps (0061551).

Commands: ``/tmp`` probe scripts reading the database with ``read_db``, ``pdngen -ripup`` and
the new grid where named, ``pin_access``, ``global_route -use_cugr -congestion_iterations 30``;
``flow/tlu_top/route_report.tcl`` through the flow's ``run`` target on each probe's database.

Run 104: first top clock tree on run 103's placement
====================================================

``flow/tlu_top/clock.tcl`` was run once on the legal placement of run 103, with the stand-in
views of the partitions' clock tree databases. It places a trunk of BUFx12f buffers from the
clk pin down the middle (north strip, distribution strip and each channel), one tap buffer at
the middle of each partition's north edge, and three BUFx8 branch stages from the trunk buffer of
the middle channel to each region of the top's own registers (north strip, distribution strip,
south strip and east column). The stock tree builder then builds only the leaf trees below the
branches, the clock gates and cfg_clk (``clock_tree_synthesis -clk_nets``). Last, delay buffers
go ahead of every group that is early against the latest one, counting each partition at the
middle of the insertion range that its view gives (slice 197 to 299 ps, fetch 283 to 453 ps).

The balancing worked, and every group ended within 20 ps of the others at SS::

   Clock: fetch 694.8 ps at the slow corner, 9 delay buffers
   Clock: u_slice0 706.2 ps at the slow corner, 12 delay buffers
   Clock: u_slice3 706.2 ps at the slow corner, 4 delay buffers
   Clock: north_strip 689.0 ps at the slow corner, 4 delay buffers
   Clock: south_strip 686.0 ps at the slow corner, 5 delay buffers
   Clock: east_column 695.8 ps at the slow corner, 0 delay buffers

The level is wrong, though. The east column's registers set the target at 696 ps with no delay
buffer, and slice 3, at the end of the 420 um trunk, needs only four. Counting the partitions'
ranges in full, the latest register of the fetch partition arrives at about 780 ps (694.8 - 368
+ 453) and that of a slice at about 757 ps, some 170 to 190 ps beyond the 590 ps insertion limit.
The fetch partition's own range (170 ps) is also wider than the 100 ps skew limit on its own.

What this run leaves to do: a faster trunk (larger repeaters, and M7 for its wires, where the
estimate still uses M5), a leaf tap for the east column at each channel instead of one tree
over its whole height, and a target at the partitions' own level rather than at the latest
group. The fetch partition's internal skew is for its own tree. Timing repair after the tree,
global routing and sign-off were not judged on this run. All figures rest on stand-in views and
estimated wire parasitics.

Command: ``make -C $FLOW_HOME run RUN_SCRIPT=flow/tlu_top/clock.tcl`` with the design
configuration, work folder and stand-in views of run 103 (the make stage ``clock-tlu_top`` runs
the same script).

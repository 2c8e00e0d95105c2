Run 103: top placed on views of the partitions' clock tree databases, channel rows cut back
==========================================================================================

The partitions were rebuilt to their new outlines and both reached clock tree synthesis, so the
stand-in views for this run were written from each partition's 4_cts.odb with propagated clocks
(``write_abstract_lef``, and ``write_timing_model`` at SS, TT and FF in separate sessions). No
shape was moved this time. The views, and so the die, follow the outlines as built::

   Floorplan: die 207.968 x 473.040, slices 190.944 x 82.080 at x 3.024, fetch 201.744 x 86.400 at y 378.000
   Floorplan: south strip 12.960, distribution strip 10.800, north strip 8.640, east column 14.000, west channel 3.024, east of fetch 3.200
   Floorplan: channel 1 is 8.640 um, rows open from x 93.508 to 103.508
   Floorplan: 96 rows cut back in the channels

Run 102 left registers of the flush port in the slice channels, and a hard placement blockage
over the channels did not help: global placement put cells there anyway, and the taps that the
tapcell step put on the blocked rows failed the placement check (``DPL-0004 Placed in rows check
failed (210)``). The floorplan now cuts the channel rows back to a 10 um opening above the slices'
clock pins, for the clock trunk and repair buffers, and to the east column.

Global placement still left 1,172 of the top's 12,621 cells over the partitions, mostly buffers
of placement repair on the nets that cross the slices. With the stock displacement limit of
5 x 1 sites legalisation failed (``DPL-0036``, 220 cells), so the limit is now 100 um in each
direction. Legalisation then moved cells by 3.9 um on average and by 136.3 um at most.

===============================  ==================  ==================
Figure (legal placement)         Run 102             Run 103
===============================  ==================  ==================
Die (um)                         207.968 x 447.12    207.968 x 473.04
Setup WNS / TNS, SS (ps)         -355.7 / -290,839   -764.6 / -251,547
Functional setup WNS, SS (ps)    -216.7              -717.1
Functional setup WNS, FF (ps)    52.5                -389.6
Hold WNS / TNS, FF (ps)          -7.8 / -10.9        -38.1 / -4,505
Top's cells (with taps)          12,354              12,621
Cell area (um2)                  1,600.0             1,633.7
Utilization (core)               82.8%               83.4%
===============================  ==================  ==================

Two things set the new figures. The views now carry the partitions' clock trees (197 to 299 ps
inside a slice and 283 to 453 ps inside the fetch partition at SS, from the views' clock tree
path arcs), while the top's clock is still ideal, so every path into a partition loses its
clock tree delay from the required time and every path out of one gains it. Second, the repair
buffers that legalisation moved far apart now drive long wires: the worst path is the core
reset to ``u_slice3/rst_n``, 400 um south, with two buffers of 357 and 331 ps::

   place6619/Y (BUFx24_ASAP7_75t_L)   356.6   733.2 v
   place6618/Y (BUFx6f_ASAP7_75t_L)   330.5  1063.7 v
   u_slice3/rst_n (tlu_slice)          74.7  1138.3 v
   macro clock tree delay            -196.9   712.1
   library setup time                -290.9   421.3
   slack (VIOLATED)                          -717.1

The first cause goes away when the top's clock tree is built against the views' latencies
(``flow/tlu_top/clock.tcl``). The second needs the repair buffers in the channels, not over the
slices. Global routing and sign-off were not run on this placement; the figures rest on
stand-in views and typical-only register file models and are estimates.

Command: ``make place-tlu_top TOP_FETCH_VIEWS=build/top_flow/views/cts
TOP_SLICE_VIEWS=build/top_flow/views/cts``. Picture: runs/103-tlu_top-place.png.

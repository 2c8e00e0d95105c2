Runs 101 and 102: top level on the new die, placed with stand-in partition views
=================================================================================

The trial placements made the partitions larger, so the top was rebuilt around them. The die
now follows the partitions' LEF outlines: the west channel, a slice and the east column give the
width, and the south strip, four slices with three channels, the distribution strip, the fetch
partition and the north strip give the height. ``flow/tlu_top/config.mk`` computes the die from
the LEFs, and ``flow/tlu_top/floorplan.tcl`` places the partitions and pins by query.

No partition had written its views yet, so both runs used stand-ins. Each was written from the
partition's legal placement (3_place.odb) by ``write_abstract_lef`` and ``write_timing_model`` at
each corner, with every shape then moved in proportion to the planned outline. The stand-ins
are kept in the build folder only. Their clock pins carry the unbuffered clock net of the
placed partition (1,809 ps from pin to register in the slice), and their pins lie where the old
outlines put them, so every path to or from a partition, and the slack figures below, are
estimates of the top's own logic only. Paths inside a partition are not in its Liberty view at
all and are left to flat timing.

Run 101 used the planned outlines (slice 191 x 71.5 um, fetch 202 x 86.5 um): a die of 208.0 x
426.6 um, with channels of 7.88 and 8.15 um because the slice height is not a whole number of
rows. Run 102 used the outlines that the partitions are rebuilt to (slice 190.944 x 75.6 um,
fetch 201.744 x 86.4 um) and put every partition origin on the 0.432 x 2.16 um grid where their
pin tracks meet the top's, with strips and channels in whole steps of it::

   Floorplan: die 207.968 x 447.120, slices 190.944 x 75.600 at x 3.024, fetch 201.744 x 86.400 at y 352.080
   Floorplan: south strip 12.960, distribution strip 10.800, north strip 8.640, east column 14.000, west channel 3.024, east of fetch 3.200
   Floorplan: channel 1 is 8.640 um
   Floorplan: clk at x 103.980 on the north edge

=============================  ==================  ==================
Figure (legal placement)       Run 101             Run 102
=============================  ==================  ==================
Die (um)                       208.0 x 426.6       207.968 x 447.12
Setup WNS / TNS, SS (ps)       -387.3 / -215,763   -355.7 / -290,839
Functional setup WNS, SS (ps)  not reported        -216.7
Hold WNS, FF (ps)              -8.3                -7.8
Top's cells (with taps)        11,966              12,354
Cell area (um2)                1,570.8             1,600.0
Utilization (core)             83.3%               82.8%
Cells in the slice channels    not reported        657
=============================  ==================  ==================

The all-path figures come from ``scan_en``, which enters on the east edge half a period before
the edge and reaches the SE pin of every scan flop in the top; placement repair buffers it for
slew only, and timing repair after the clock tree is due to take it up. The worst functional
paths are the flush read data outputs (``flush_rd_data[54]`` at -216.7 ps against the 375 ps
budget): in this run some of their output registers sat at the west end of the slice channels,
up to 250 um from their pins.

The channels held 657 cells: taps and end caps, 68 buffers and inverters that placement repair
put on the flush and payload nets, the tie cells of the slices' ``slice_id`` pins, and 12 registers of the flush port (``flush_rd_data[41]`` to
``[47]``, ``strip_data[168]`` to ``[190]``). The soft keep-outs over the channels did not hold
the global placer, so the channels are now hard keep-outs except for a 10 um opening above the
slices' clock pins, where the clock trunk and its taps go and repair may still add buffers.

Commands: ``make place-tlu_top TOP_FETCH_VIEWS=... TOP_SLICE_VIEWS=...`` with the stand-in
views, then ``flow/common/picture.py`` on ``place_legal_shapes.txt`` for the picture
(runs/102-tlu_top-place.png). Global routing, the clock tree and sign-off were not run.

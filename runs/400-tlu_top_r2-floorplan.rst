Run 400: top of revision two, floorplan and pins
================================================

Revision two is the same flow with ``TOP_REVISION=2`` (targets named ``-tlu_top_r2``): the
die is 202.905 x 475.2 um, the east column 3.321 um, the slices stay where revision one has
them, and the fetch partition is revision two's (190.944 x 88.56 um, views named
``tlu_fetch``, from ``build/flow/tlu_fetch_r2``). Every pin is taken from revision one's pin
order (``scripts/pin_order.tcl`` on revision one's floorplan, run 110), the east ones on the
new edge::

   Floorplan: die 202.905 x 475.200, slices 190.944 x 82.080 at x 8.640, fetch 190.944 x 88.560 at y 378.000
   Floorplan: south strip 12.960, distribution strip 10.800, north strip 8.640, east column 3.321, west channel 8.640, east of fetch 3.321
   Floorplan: 1398 pins from build/top_a/r2/tlu_top.pins

The first try placed the pins with ``place_pin``, which moved 1,213 of them one track off the
places that revision one's own pin step had given other pins earlier in the same session, even
after those pins were removed. The pins are now drawn by odb from the file. The pin comparison
of the two floorplans, and of a copy with one north pin moved a track::

   pin_compare: 1398 pins ({'north': 588, 'east': 123, 'south': 557, 'west': 130}), east edge moved -10.679 um
   pin_compare: PASS (0 moved or reordered)

   pin_compare: 1398 pins ({'north': 588, 'east': 123, 'south': 557, 'west': 130}), east edge moved -10.679 um
     m_axi_rdata[0] (north) moved from (18.156, 475.080) to (18.204, 475.080)
   pin_compare: FAIL (1 moved or reordered)

The clock stage of the first complete placement stopped in legalisation (``DPL-0036``) on four
repeaters that ``repair_design`` had put over the fetch partition, beyond the default reach; the
legalisation after repair now takes the placement stage's 100 um. Its balancing then aimed at
576.3 ps, not at slice 3's middle (about 525 ps), because the flush output registers' gate in
the south strip arrives at 566.6 to 586.1 ps before any delay (501 to 511 ps in run 110), so
every group is delayed past it and the latest register lands near 614 ps against the 590 ps
limit. That group's leaf tree needs to be faster, or the target kept at the partitions' latest
middle; neither is in this run.

The stage was run again from 17:35 on 2 threads, because the machine carried the slice ECO and
the fetch sign-off (load about 16)::

   Clock: insertion 621.5 ps, skew 84.8 ps at the slow corner, estimated

so revision two misses the 590 ps insertion limit on its estimate, for the reason above. Its
global route was running when this was written. Nothing of revision two has been routed in
detail or signed off.

Commands: ``make route-tlu_top_r2 TOP_BUILD=build/top_a/r2 TOP_R1_BUILD=build/top_a/r1b
TOP_CORES=2 TOP_FETCH_VIEWS=build/flow/tlu_fetch_r2/results/asap7/tlu_fetch_r2/base
TOP_SLICE_VIEWS=build/flow/tlu_slice/results/asap7/tlu_slice/base``; ``scripts/pin_order.tcl``
on both floorplans and ``scripts/pin_compare.py`` (outputs in build/top_a/r2/pin_compare.txt and
pin_compare_bad.txt).

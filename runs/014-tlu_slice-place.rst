Run 014: decode slice at the first new outline
==============================================

The slice was placed at 190.944 x 75.6 um, sized from run 011's placed area (4,657 um2 of cells
and taps with 14% growth and the macros at 46%). The RTL had meanwhile registered the FIFO head
and deepened the input FIFO to six entries, which took the scan flops from 5,277 to 6,352.

::

   Scan enable tree: 6352 flops, 1 other pins, 5 levels
   cells 36531  cell_area_um2 5147.1  utilization_pct 44.32       (place_summary.txt)
   functional_wns_ps 28.0  setup_wns_ps -16.2                    (scan enable only)

At 44.3% before the clock tree, hold buffers and repair, the routed slice would have reached
about 49%, over the 46% limit. The run was stopped and the outline recomputed from its placed
area: 5,147 um2 with 14% growth and the macros at 46% needs 15,198 um2 of core, which at the
same width is 82.08 um of height (run 016). The functional paths met timing at placement for
the first time (+28 ps, against -27 ps in run 011), since the pop decision no longer starts at
the FIFO's read index.

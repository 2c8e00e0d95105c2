Run 105: top placed on the routed partitions' views, with fences and per-destination registers
==============================================================================================

This is the first top placement on the views that the partitions' routed runs 016 and 017
wrote. The die follows their outlines, 207.968 x 475.2 um, with 8.64 um channels::

   Floorplan: die 207.968 x 475.200, slices 190.944 x 82.080 at x 3.024, fetch 201.744 x 88.560 at y 378.000
   Floorplan: 1758 rows end at x 197.570, west of the eastmost 5%

Run 103's worst path was the core reset from one register of the reset pipeline to
``u_slice3/rst_n``, 400 um away (-717 ps), and its repair buffers were legalised up to 136 um
from where global placement put them. Four changes followed, each judged on a placement.

First, the rows in the channels run across the whole width again, and no row reaches into the
eastmost 5% of the first revision's width, which revision two gives away. The east column
beside the slices therefore holds no cells, and the register port moved into the distribution
strip with its pins. Second, ``flow/tlu_top/fences.tcl`` puts the top's logic into exclusive
fences for global placement only: each module in the strip next to its ports, and each
top-level cell in the band nearest to the pins and cells it connects. The fences are removed
after global placement, so repair and clock buffers can go on any row. Third, in the RTL the
synchronised reset passes one shared stage and then a kept last stage for each destination
(the fetch, each slice and the top's three strips), and the flush port got a read register and
a strip register for each slice, placed in the band just south of it. Fourth, the field
registers of those copies load every cycle, because an enable spread the accept signal to all
36 of them across 280 um (-191 ps on ``flush_rd_valid``).

Two traps showed on the way. Timing-driven global placement keeps the buffers of its first
repair (``keep resizer changes at: 1``), and those joined no fence: on one of them the net of
``flush_ready`` ran to the north strip and back, through 12 repeaters (-706 ps).
``GPL_KEEP_OVERFLOW = 0`` now drops them. The first voting rule for top-level cells counted
every pin of ``scan_en``, so the reset stages followed the south strip's many flops; nets of
more than 12 pins now give one vote, and only to the cell that drives them.

=====================================  ==========  ==========  ==========  ==========
Figure (legal placement, SS)           Run 103     105a        105b        105c
=====================================  ==========  ==========  ==========  ==========
Functional setup WNS (ps)              -717.1      -1306.6     -148.7      -191.4
Worst functional path                  reset       reset       reset to    flush_rd_
                                       to slice3   to slice3   scan_out    valid
All-path setup WNS (ps)                -764.6      -1929.7     -948.4      -860.4
Hold WNS at FF (ps)                    -38.1       -14.2       -14.0       -12.6
Top's cells                            12,621      12,749      10,379      10,277
Cell area (um2)                        1,633.7     2,351.0     1,607.8     1,595.3
Cells in the channels                  1,172 over  n/a         1,995       1,997
                                       partitions
=====================================  ==========  ==========  ==========  ==========

105a is the first run with fences (with the kept placement buffers and the reset stages put
together in the south strip by the first voting rule), 105b the run with both fixed and the
flush copies, 105c the run with a reset stage of its channel for each copy. The all-path
figures are set by ``scan_en``, which reaches every scan flop from the east edge within half a
period in these placements. Functional operation holds ``scan_en`` and ``scan_mode`` at 0, so
sign-off's func mode now holds them by case analysis, as the plan states, and the flow's
repair after the tree leaves their setup paths alone; shift times them at 10 ns. The cells in
the channels are the strip and read registers of the flush port, the reset stages, the slices'
scan port buffers and repair buffers.

All figures use an ideal top clock against the partitions' propagated views, and the
platform's lower-layer wire estimate, so paths into the partitions read pessimistic by their
tree delay and the long M7 nets slow. Global routing was not run on these placements.

Commands: ``make place-tlu_top TOP_CORES=4``; picture from
``flow/common/picture.py`` on ``place_legal_shapes.txt`` (runs/105-tlu_top-place.png, run 105c).

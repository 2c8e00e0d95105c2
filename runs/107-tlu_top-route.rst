Run 107: top global routing, from 350,000 of overflow to a clean route
========================================================================

The first global route of the clocked top (run 106a) ran 28 minutes in FastRoute's extra
iterations and was stopped. A probe with three iterations showed where the demand went::

   M3              630235        210918           33.47%             0 / 18 / 119893
   M5              433335        277886           64.13%             0 /  6 / 227000
   M7              287854          6252            2.17%             0 /  3 / 2816

The payload bus was routed straight down on M5 over the slices, where the partitions' LEF
blocks M1 to M6, and M7 above them stayed almost empty: the guide of ``in_data[100]`` ran on M5
from the distribution strip to channel 3. FastRoute's layer assignment keeps the pin layer of
these nets even where it has no capacity. The CUGR router, which the same ``global_route``
command runs with ``-use_cugr``, put the bus on M7 at once (6,649 of wire overflow, 13 s). With
a tenth of each layer held back rather than the platform's quarter, the overflow fell to 1,056.
``flow/tlu_top/fastroute.tcl`` and ``GLOBAL_ROUTE_ARGS`` now set both.

CUGR reports its worst gcell, and each bottleneck named the next change:

=====================================  ==========  =============================================
Database and setting                   Overflow    Bottleneck (layer, gcell), place
=====================================  ==========  =============================================
106a, FastRoute, 3 iterations          350,000     M3 and M5 over the slices
106a, CUGR, quarter held back          6,649       M4 (295, 177), channel 3
106a, CUGR, tenth held back            1,056       M4 (10, 648), distribution strip west end
Descriptor pins at the distribution    5,174       M4 (319, 647), distribution strip east end
strip height (107a)
Register port to the south strip       2,799       M4 (11, 662), distribution strip west end
(107b)
West channel 8.64 um with the          782         M4 (341, 659), distribution strip east end
descriptor port in it (107c)
=====================================  ==========  =============================================

Two layout changes followed from these. The east end of the distribution strip carried the
payload bus, the register port and its 73 pins, so the register port and its pins moved to the
east end of the south strip, where the flush port leaves room. The descriptor port's 130 pins
sat at the height of the fetch partition and its registers in a strip, so 260 nets ran
vertically in the 3 um channel west of the fetch, which has about 170 tracks. Moving the pins
down to the distribution strip, on every M4 track, only moved the wall to M4 there (107a,
107b). The west channel is
now 8.64 um wide and holds the descriptor port between the two rows of pins, so its nets run
straight across; the die is 213.584 um wide.

The resizer cannot rebuild CUGR's routes into trees for repair after global routing
(``RSZ-0074 Failed to build tree from global routes for pin '_20_/Y' and net 'north_rst_n'``),
so ``SKIP_INCREMENTAL_REPAIR = 1``: the last timing repair is the one after the clock tree.

Run 107c is the one carried on. Its clock tree, rebuilt on the new placement, gives 591.5 ps of
latest arrival and 101.6 ps of skew estimated at SS (slice 2 one delay buffer late), with 363
hold buffers. Its remaining 782 of overflow sit at the east end of the distribution strip,
where the fetch partition's payload pins reach 12 um further east than slice 0's, so the
highest 60 or so bits jog west on M4. Detailed routing was started on it because of the time
it takes, not because the global route was clean; see the next record for how it ended.

Commands: ``make route-tlu_top TOP_CORES=4 TOP_FETCH_VIEWS=build/top/views/tlu_fetch
TOP_SLICE_VIEWS=build/top/views/tlu_slice`` (copies of the partitions' run 016 and 017 views,
frozen while both partitions are being re-closed); probes in a scratch copy with
``global_route`` and ``-use_cugr``.

Run 111: top of revision one, detailed route with vias in pins on M1 only
=========================================================================

Run 110 left 46 shorts on M5 and M6 where the router reaches the partitions' east-edge scan
pins. Each pin is an M4 rectangle 0.4 um long and one track wide that ends on the partition's
edge, and the abstract obstructs M4 to M6 over the rest of the partition. Routing only those 46
nets on the placed top was clean, so the router can reach the pins on M4 from the east, and takes
a via up through the obstruction when the top's own M4 east of the slices is crowded.

Run 111 repeats run 110's detailed route from its global route database (build/top_a/r1b,
``FLOW_VARIANT=via_pin``, 8 threads) with ``VIA_IN_PIN_MIN_LAYER = M1`` and
``VIA_IN_PIN_MAX_LAYER = M1``, so that no via may land on an M4 pin. It was run by hand, with the
iterations capped at 20 as in run 110. The router converged to the same count::

   [INFO DRT-0199]   Number of violations = 45.

All 45 are shorts between a signal net and a slice's or the fetch partition's obstruction on M5
and M6, about 0.35 um inside the partition's east edge (x = 199.2 um at the slices), for
example ``net12942`` at ``u_slice3`` and ``u_slice2``. The vias stand beside the pin in the
obstruction rather than in the pin itself, so the restriction does not apply to them.

=============================  ==================  ==================
Figure (final report)          Run 110             Run 111
=============================  ==================  ==================
Router violations              46 shorts           45 shorts
Setup WNS at SS                -378.3 ps           -266.4 ps
Hold WNS at SS / FF            +25.5 / +0.9 ps     +22.2 / +3.0 ps
=============================  ==================  ==================

The setup figure moved because the routes changed with the thread count; it is the flow's final
report and not sign-off's. Run 111 was not signed off. The next attempt is to give each east-edge
pin its own short M4 stub out of the partition before global routing, so that the router starts
from the top's side of the edge.

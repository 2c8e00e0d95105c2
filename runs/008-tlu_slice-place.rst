Run 008: decode slice, pins out of the eastmost 5% and the routing layer where the checks read it
=================================================================================================

The project's floorplan check (``scripts/floorplan_check.py``) failed run 007 on two counts.

::

   floorplan_check: pins: FAIL: 676 pins; done_half at x 161.340 beyond 154.926; ...
   floorplan_check: layers: FAIL: signals up to M6, 0 routed nets; MAX_ROUTING_LAYER not set in flow/tlu_slice/config.mk

The north pins ran to 1 um from the east corner, while the check holds every level's north and
south pins to the west 95% of its width. The slice's pins now end at 95% of the width less 1 um.
MAX_ROUTING_LAYER moved from the shared floorplan settings into each level's config.mk, where the
check reads it; the value (M6) is unchanged. Both levels were rebuilt from synthesis.

==========================  ================  ================
Figure (global placement)   Run 007           Run 008
==========================  ================  ================
floorplan_check             FAIL pins, layers PASS
Functional WNS / TNS (ps)   -37.6 / -112      -26.4 / -57
Utilization                 43.2%             43.2%
==========================  ================  ================

The worst paths of run 008 are the input FIFO's pop loop: ``u_fifo/read_index`` selects the head
entry's flags (a NOR2x1 into 12 fF, 92 ps), the aligner decides from them whether the current
sub-block consumes the line (seven levels in ``u_aligner``), and the pop comes back to
``read_index`` and ``read_select`` (an INVx1 into 5.5 fF, 102 ps). Five endpoints fail, by up to
26 ps. Placement repair has not sized these drivers yet; the RTL can also cut the loop by
registering the head entry's flags.

Run 013: fetch partition, first scan enable tree at the new outline
===================================================================

The fetch was placed at 201.744 x 86.4 um (flow/budgets.rst, Outlines) with a scan enable tree
of its own in place of the placer's buffering, which had missed by 76 ps in run 012
(``make place-tlu_fetch``). The tree clustered the 4,512 scan flops into leaves of 24 and
upper levels of 8, and put its top buffer at the centre of the partition.

::

   Scan enable tree: level 0, 256 buffers ... level 3, 1 buffers
     1   22.4  180.0  105.7  584.2 ^ scan_en (in)
     7   28.8  194.2   91.3  944.1 ^ _28_/Y (OR2x2_ASAP7_75t_L)
   u_descriptors/g_target[0].u_gate/u_icg/SE (ICGx1_ASAP7_75t_R)  813.72  993.47 -179.74 (VIOLATED)

The port's own driver took 106 ps into the wire to the centre, bisection left four levels of
about 65 ps each, and the clock gates' test enable (scan_en or scan_mode) hung from a leaf, so
its OR gate and the 95 ps gating setup of the ICGs came after the whole tree. The tree now has
its root buffer at the port, groups of exactly ceil(n / size) by proportional cuts (three levels
below the centre), and the test enable gate leaves from the root. At placement that took the
worst scan enable path to -20 ps and left the functional paths at +30.7 ps (run 015).

==========================  ================  ================
Figure (global placement)   Run 013           Run 015
==========================  ================  ================
All paths WNS / TNS (ps)    -179.7 / -99,967  -20.0 / -7,289
Functional WNS (ps)         +64.1             +30.7
Utilization                 47.1%             47.1%
==========================  ================  ================

Run 017: fetch partition, clock tree to routed layout at 201.744 x 88.56 um
===========================================================================

The fetch was built at its enlarged outline through the clock tree, global and detailed route,
fill, GDS and views (``make views-tlu_fetch``), with the fixes from run 015.

Clock tree and repair
---------------------

::

   [INFO RSZ-0032] Inserted 2050 hold buffers.          (6,454 in run 015)
   worst slack max 0.3      worst slack min 9.5      tns max 0.0
   Clock arrival clk slow flops: 4508 pins, 300.9 to 352.8 ps, mean 323.8, spread 51.9
   Clock arrival clk slow register_files: 32 pins, 343.3 to 367.6 ps, mean 353.0, spread 24.3
   Clock arrival clk fast flops: 4508 pins, 163.1 to 202.6 ps, mean 180.9, spread 39.5
   floorplan_check: utilisation: pass: 47.3% against at most 50%

The HB delay cells cut the hold cells from 6,454 to 2,050 and the LVT tree the mean insertion at
SS from 391 to 324 ps, still above the 250 to 300 ps aimed at. The fetch has seven clock gates
whose branches the tree builder balances with 12 delay buffers, and its root net runs 92 um from
the clock pin to the root buffer at the sinks' centre. Flops and register files together span
301 to 368 ps (67 ps), against about 60. The clock gates' test enable now meets setup: the
worst path is +0.3 ps after repair (-98.8 ps in run 015).

Global route
------------

No overflow (23.1% of the resources, 301,189 um of wire). After repair on the routed parasitics:
setup +7.4 ps, hold +10.0 ps at both corners, 80 more hold cells, 47.3%.

Detailed route and final
------------------------

Detailed route on M2 to M6 converged to 0 violations (7,107 after the 0th iteration, 724 after
the 1st), in about 80 minutes on 4 threads. The final report (extracted, both corners loaded,
one SPEF read) gives setup +44.3 ps and hold -0.89 ps, with 47.3% utilization by
``scripts/floorplan_check.py`` on 6_final.odb. GDS and the LEF and the three Liberty views were
written (``make views-tlu_fetch``). Sign-off was started on this database and had not finished
at this record. Picture: 017-tlu_fetch-layout.png.

Most of the route's time went to M2 and M3 (60,714 and 102,400 um of wire against 31,965 on M5
and 12,028 on M6); the next run should raise the global-route adjustment on M2 and M3.

Run 016: decode slice, clock tree to routed layout at 190.944 x 82.08 um
========================================================================

The slice was built from the six-entry FIFO RTL at its recomputed outline through the clock tree,
global and detailed route, fill, GDS and views (``make views-tlu_slice``), with the changes that
run 015 decided: LVT BUFx12f tree, a buffer of its own for each register file's clock pins,
HB delay cells for hold, and the test enable gate beside the scan_en port.

Clock tree and repair
---------------------

::

   Register file clocks: 8 pins taken off the tree
   [INFO RSZ-0032] Inserted 3221 hold buffers.          (HB delay cells)
   worst slack max 7.3      worst slack min 7.4      tns max 0.0
   Clock arrival clk slow flops: 6352 pins, 252.2 to 294.7 ps, mean 266.1, spread 42.5
   Clock arrival clk slow register_files: 8 pins, 289.1 to 314.5 ps, mean 301.9, spread 25.3
   Clock arrival clk fast flops: 6352 pins, 136.9 to 172.1 ps, mean 149.2, spread 35.2
   floorplan_check: utilisation: pass: 43.6% against at most 46%

Insertion at SS is 266 ps at the mean, in the 250 to 300 ps aimed at, and flops and register
files together span 252 to 315 ps (62 ps). The register files still come 36 ps after the flops'
mean: their buffer is driven from the level above the nearest leaf, which for macro 0 is 72 um
away. The clock gates' test enable met setup (+7.3 ps overall).

Global route
------------

No overflow (20.5% of the resources on M2 to M6, 285,860 um of wire). After repair on the
routed parasitics: setup +7.1 ps, hold +8.7 ps at both corners, 315 more hold cells, 43.8%.

Detailed route and final
------------------------

Detailed route on M2 to M6 converged to 0 violations (328 after the 1st iteration, 9 after the
3rd), in about 80 minutes on 4 threads. The final report (extracted, both corners loaded, one
SPEF read) gives setup +34.4 ps and hold -2.05 ps (TNS -2.05 ps), with 43.8% utilization by
``scripts/floorplan_check.py`` on 6_final.odb. GDS and the LEF and the three Liberty views were
written (``make views-tlu_slice``). The hold figure is not yet judged per corner: sign-off was
started on this database and had not finished at this record. Picture: 016-tlu_slice-layout.png.

The first sign-off attempt stopped in Yosys on the final netlist: the scan enable tree and the
register file clock buffers had nets named like their buffers (``Cannot add cell
`\register_file_clock_0' because a signal with the same name was already created``). The
scripts now suffix those nets with ``_net``, and ``flow/common/net_names.py`` applied the same
names to the routed 6_final.odb of runs 016 and 017 (310 and 232 nets), which changes no wire.

Run 015: fetch partition, first clock tree and repair
=====================================================

The fetch went through clock tree synthesis at 201.744 x 86.4 um (``make grt-tlu_fetch``): a
BUFx12f (RVT) tree built with the register files' 32 clock pins taken off, those pins then hung
on the nearest leaf, the constraints read again against the built tree, and repair at both
corners with margins of 5 ps (setup) and 12 ps (hold). It decided the tree's cells, how the
register files join it, the hold cells and the fetch outline.

Tool lines
----------

::

   Register file clock u_header_buffer/g_macro\[7\].u_sram/g_64.u_macro/rclk on clknet_leaf_43_clk_regs, 45.0 um away
   [INFO RSZ-0032] Inserted 6454 hold buffers.
   worst slack max -98.8      tns max -845.7      worst slack min 11.8
   Clock arrival clk slow flops: 4512 pins, 357.3 to 440.5 ps, mean 391.3, spread 83.2
   Clock arrival clk slow register_files: 32 pins, 417.3 to 512.5 ps, mean 439.6, spread 95.2
   floorplan_check: utilisation: FAIL: 50.3% against at most 50%
   [INFO GRT-0096] Final congestion report: Total ... 24.33%  0 / 0 / 0

Diagnosis
---------

Insertion. The mean at SS was 391 ps against the 250 to 300 ps aimed at. The clock pin's
driver took 82 ps into the 92 um wire to the root buffer, and each RVT BUFx12f stage took 23 to
61 ps. The register files, hung on leaves up to 45 um away, came 50 to 70 ps after the flops,
so flops and register files together spread over 155 ps, against about 60.

Hold. 6,454 hold buffers (BUFx2, 0.073 um2 each) took 471 um2, most of them at the register
files' inputs, which need about 50 ps of hold, and the rest on scan shift paths. The platform's
``*xp*`` in DONT_USE_CELLS also bars the HB delay cells. The partition stood at 50.3% after the
tree, over its 50% target before routing.

Setup. All functional paths met; 64 endpoints failed, all at the clock gates' SE pins. The path
runs from scan_mode or scan_en (half a period of input delay from the mean flop arrival) through
the test enable OR gate to the ICGs, which are clocked 257 ps ahead of that mean, since they sit
near the tree's root with three buffer levels below them, and whose gating setup is 76 to 95 ps.
The scan_mode input buffer had also been placed near the OR gate, 109 ps from its port.

Fix
---

The tree is built from LVT BUFx12f cells. Each register file gets a buffer of its own beside its
clock pins, driven from the net above the nearest leaf. Hold repair may use the HB delay cells
(the back end's DONT_USE_CELLS lists the weak gates instead of ``*xp*``), with a 10 ps margin.
The test enable gate and the scan_mode input buffer go beside the scan_en port. The fetch grows
to 201.744 x 88.56 um. Global routing had no overflow (24% of the resources), so routing does not
bind at this size.

Run 002: decode slice, trial placement at the planned outline
=============================================================

The first synthesis of the slice RTL was floorplanned at the plan's 163 x 56 um with the four
tile memory macros in two facing pairs on the south edge, then globally placed with scan flops,
taps and the grid (``make place-tlu_slice``). It decided the slice outline and the threshold
voltage mix of synthesis.

Tool lines
----------

::

   Chip area for top module '\tlu_slice': 5168.251240         (synthesis, 30,627 cells)
   tlu_slice synth cells 30741 slvt 14797 48.1%               (count on 1_synth.odb)
   Scan replacement: 5277 flops now SDFH
   [INFO GPL-0019] Utilization:                    63.416 %
   utilization_pct 62.85, slvt_pct 39.8                       (place_summary.txt)
   u_unpack/held_residuals[109]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  822.52  926.58 -104.05 (VIOLATED)
   u_aligner/align_data[47]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  867.54  907.83  -40.29 (VIOLATED)

Diagnosis
---------

Cells and taps took 4,485 um2 at global placement, 10% over the synthesised 4,067 um2, and the
trial stood at 62.9% before the clock tree and repair, against the 46% target. The RTL has
30,627 cells against the plan's 21,000: the aligner and its coarse shifter (11,000 cells) and
the input FIFO (4,400) are the largest parts.

ABC's delay script, given SLVT, mapped 48% of the cells to it, and 40% remained after
placement, against the limit of 28% at each level.

The all-path figures (-104 ps, -50.7 ns) come from the scan enable's 5,277 loads, which have no
tree until placement repair. Apart from scan_en the worst path is -40.3 ps with 474 failing
endpoints, all in ``u_aligner``: one bit of the shift ``position`` register drives about 1,100
mux selects of the coarse shifter through a chain of five BUFx5 (670 ps of buffers), then three
gates into ``align_data``. The ``window_first`` and ``current_fields`` updates follow at -29 ps.

Fix
---

The outline grows to 163 x 83.7 um (runs 004 and later): 4,485 um2 with 12% more for the tree and repair,
plus the macros, is 46% of 13,360 um2 at the same width. Synthesis now maps to RVT and LVT only
(SLVT barred in synthesis, left to repair), with ASAP7_USE_VT = RVT LVT SLVT. The select fanout
goes back to the RTL: copies of ``position`` for each part of the shifter, or its decode
registered one cycle earlier.

The RTL changed between the runs (the shifts were split with their own select copies), so the
timing figures after are not the resize's alone.

==========================  ================  ================
Figure (global placement)   Run 002           Run 008
==========================  ================  ================
Core                        162.0 x 55.1 um   162.0 x 82.6 um
Cells                       32,814            34,902
SLVT                        39.8%             0.0%
Utilization                 62.9%             43.2%
Functional WNS / TNS (ps)   -40.3 / -5,443    -26.4 / -57
All paths WNS / TNS (ps)    -104.1 / -50,714  -26.4 / -57
Hold WNS (ps)               -6.4              -5.9
==========================  ================  ================

Not checked here: routing, the clock tree, hold after repair, and the sign-off count.

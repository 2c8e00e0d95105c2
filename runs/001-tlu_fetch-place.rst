Run 001: fetch partition, trial placement at the planned outline
================================================================

The first synthesis of the fetch RTL was floorplanned at the plan's 172 x 79 um with the eight
header buffer and eight reorder buffer macros in four facing pairs, then globally placed with
scan flops, taps and the grid (``make place-tlu_fetch``). It decided the fetch outline.

Tool lines
----------

::

   Chip area for top module '\tlu_fetch': 7482.953800        (synthesis, 28,439 cells)
   Scan replacement: 4126 flops now SDFH
   [INFO GPL-0019] Utilization:                    48.218 %
   [INFO GPL-0042] Number of overflowed tiles: 1553 (3.71%)
   utilization_pct 60.45                                     (place_summary.txt)
   u_tracker/line_arrived[10]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)  869.22  912.07  -42.85 (VIOLATED)

Diagnosis
---------

Cells and taps took 3,973 um2 at global placement, 15% over the synthesised 3,445 um2 (scan
flops, taps and port buffers). With the macros by their outline (4,120 um2) the trial was at
60.5% before the clock tree and repair, against the 50% target on the routed layout. The plan's
size estimate (18,000 cells) is below the RTL as written (28,439).

The worst functional path (-42.9 ps) starts at the tracker's ``payload_write_slot`` register,
whose 7-bit slot number is buffered three times (260 ps) to reach the 128 comparators of the
``line_arrived`` and ``line_error`` update, and the same decode drives the header buffer's write
address to all eight macros across the width (-42.1 ps). 135 functional endpoints fail, all in
``u_tracker`` or on that address. The scan enable's paths show -39 ps only because its 4,126
loads have no tree yet at this stage.

Fix
---

The outline grows to 172 x 101.5 um (runs 003 and later): 3,973 um2 with 12% more for the tree and
repair, plus the macros, is 50% of 17,140 um2 of core at the same width. The long paths go back
to the RTL: a registered one-hot decode of the write slot, and a registered header write address
and enable next to the macros.

The RTL changed between the runs, so the timing figures after are not the resize's alone: run
005 (the first RTL update) still had the tracker's ``line_error`` update and the header buffer
write address within 6 ps of the period, and run 009 met every functional path.

==========================  ================  ================
Figure (global placement)   Run 001           Run 009
==========================  ================  ================
Core                        171.0 x 78.3 um   171.0 x 100.4 um
Cells                       32,949            30,781
Utilization                 60.5%             46.2%
Functional WNS / TNS (ps)   -42.9 / -2,907    +21.5 / 0
All paths WNS / TNS (ps)    -42.9 / -5,903    -17.2 / -360
Hold WNS (ps)               -2.3              -8.0
==========================  ================  ================

Not checked here: routing, the clock tree, hold after repair, and the sign-off count.

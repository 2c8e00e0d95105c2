Run 018: first whole sign-off runs of both partitions
=====================================================

``signoff run signoff/tlu_slice.toml`` and ``signoff run signoff/tlu_fetch.toml`` ran on the
routed databases of runs 016 and 017 (commit 11473ba), started together, with the
configurations as they stood at that commit. Both failed, on few items.

Tool lines
----------

::

   SIGNOFF FAIL tlu_slice (not signed off): 24 passed; failed: structure, clocks, electrical, record
   SIGNOFF FAIL tlu_fetch (not signed off): 23 passed; failed: gatesim, structure, ir, slack, record
   fail hold/func/FF: -0.001006 ns (at least 0), u_tracker/write_data[86]$_DFF_P_/QN to
       u_header_buffer/g_macro[1].u_sram/g_64.u_macro/wdata_in[22]; 1 of 14802 endpoints miss
   fail drop/VDD: 1.2313 % (at most 1), 8.62 mV at u_header_buffer/g_macro[6].u_sram/g_64.u_macro
   fail slew/func/SS: 10 pins over; worst u_memory/g_macro[2].u_sram/hold5206/Y 0.3361 ns (at most 0.32)
   fail slew/func/TT: 88.548 ps (at most 60), u_unpack/held_bases[15]$_DFF_P_/CLK; 32 of 6352 pins over
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: tlu_slice_aligner.sv:371:
       Assertion failed in tlu_tb.dut.u_slice0.u_aligner.pending_empty_window

Figures
-------

=============================  ==========  ==========
Figure                         tlu_slice   tlu_fetch
=============================  ==========  ==========
synth_cells                    34,033      26,243
cell_area_um2                  5,546.2     4,103.1
core_area_um2                  15,379      17,554
setup_slack_ns (worst corner)  +0.0329     +0.0350
hold_slack_ns                  +0.0001     -0.0010
power_mw (typical, workload)   47.0        146.1
wire_length_um                 221,100     249,650
=============================  ==========  ==========

Passed at both levels: lock, placement, grid, size, design, bench, coverage, mutants, equiv,
rtl, crossings, macros, routing, parasitics, corners, sdc, constrained, exceptions, power, drc
and lvs. The slice also passed its gate-level runs and its IR drop.

Diagnosis
---------

The structure failures are configuration. The scan ports' allow rows were written for the
unstitched netlist, and the fetch's constant address bits and unread descriptor bits were not
listed. Both were changed after this run (commit 0261fa8), and the next run judges them.

The fetch's gate-level runs fail in the slice's RTL, which the fetch's bench simulates beside
the fetch netlist. Its assertions use the slice's ``rst_n``, which comes through the top's reset
pipeline, so from a random start they are judged for a few cycles before any reset has acted.
The assertions need a qualifier that a random start cannot set, which is an RTL change for the
next pass.

The fetch's IR drop peaks at the header buffer column, the macros furthest from the M6 pins.
The slice's slew misses sit on hold buffers on register-file inputs and in the unpack field
shifts, and its clock slew misses on leaves of the unpack registers. The fetch's hold miss is
one endpoint by 1 ps. All are ECO or grid work on the routed databases, with the RTL unchanged.

``record`` fails because runs/signoff.csv has no rows yet. A level is recorded with
``--record`` once its run is clean.

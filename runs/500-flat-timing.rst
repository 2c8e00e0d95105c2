Run 500: flat timing and clock insertion across the hierarchy
=============================================================

The first flat timing on routed data joins the three levels as sign-off extracted them: the
fetch partition and the slice of run 022 (build/fetch/signoff_s3, build/slice/signoff_s3, the
slice after its ECO) and the top of run 110 (build/top_a/signoff_1), each partition copy with
its own SPEF by path. Both scripts ran on a folder of links to those three sign-off runs::

   scripts/flat_timing.sh build/flat/levels
   scripts/clock_insertion.sh build/flat/levels

Two faults of our own scripts showed in the first pass, and both are fixed.

First, almost no net inside a level had parasitics. Sign-off's SPEF divides with ``|`` and
keeps the ``/`` of the flattened names bare, while the Verilog netlists escape it, so
``read_spef`` found none of those nets (1.17 million ``STA-1650 net ... not found`` warnings
at FF) and timed them without wires. A slice path to its register file read -51.0 ps of hold
flat and +18.4 ps in the slice's own sign-off: the same cells, with a QN delay of 35.4 ps
against 47.5 ps and no wire delay. ``scripts/flat_design.tcl`` now copies each SPEF with ``/``
as its divider and every ``/`` in a name escaped (a slice alone then has 47 unannotated drivers,
not 32,308), and stops when ``read_spef`` finds any name missing from the netlist. That check
fails in CI on a copy of tests/cases/flat_late with one slice net renamed. The 441 drivers
still unannotated in the flat design are tie cells and unconnected outputs.

Second, the scan chains were timed in mode func as well (-590.6 ps on ``scan_in[6]`` to a fetch
scan input). Sign-off's func mode holds the scan inputs at 0, so the script does the same, and
the chains are timed in shift alone. The script still fails on its bad input
(tests/cases/flat_late). The second pass, with both fixes::

   flat_timing: func SS setup_wns_ps -469.5 setup_tns_ps -53232.0 hold_wns_ps -19.8 hold_tns_ps -9197.5
   flat_timing: func FF setup_wns_ps -128.2 setup_tns_ps -739.9 hold_wns_ps -13.3 hold_tns_ps -1299.9
   flat_timing: shift SS setup_wns_ps 4647.5 setup_tns_ps 0.0 hold_wns_ps -6.4 hold_tns_ps -6.4
   flat_timing: shift FF setup_wns_ps 4807.7 setup_tns_ps 0.0 hold_wns_ps -10.9 hold_tns_ps -19.8
   flat_timing: FAIL (logs in build/flat_timing)

   clock_insertion: SS: latest 528.9 ps at u_core_registers/response_data[11]$_SDFF_PN0_/CLK
   clock_insertion: SS: earliest 405.2 ps at u_fetch/u_tracker/write_data[484]$_DFF_P_/CLK
   clock_insertion: SS: insertion 528.9 ps, skew 123.7 ps: FAIL: skew 123.7 ps over 100
   clock_insertion: FF: insertion 336.5 ps, skew 101.6 ps: FAIL: skew 101.6 ps over 100

The worst setup path is the one that the top's own sign-off reports (run 110): a payload bit
from the distribution strip to ``u_slice3`` whose net the router took round the slices, 745 ps
in one BUFx24 stage::

    48.6  676.5 v wire10042/Y (BUFx24_ASAP7_75t_R)
   744.5 1421.0 v wire11797/Y (BUFx24_ASAP7_75t_R)
   318.8 1739.8 v u_slice3/input443/Y (BUFx2_ASAP7_75t_L)

The hold misses are of two kinds. At FF in func, ``u_slice3/u_memory/flush_data[15]`` to the
top's ``u_flush_port/strip_data[399]`` misses by 13.3 ps, a crossing that the top's sign-off
on the slice's views finds met; those views are from before the slice's ECO, while flat timing
reads the slice after it. The others run from input ports to their port registers
(``m_axi_rresp[1]`` -19.8 ps at SS, ``flush_rd_target`` -10.9 ps in shift at FF), whose budgets
the constraints count from the mean clock arrival that they find in the flat design, not from
the top's registers as in the top's sign-off. That reference was not traced further. Inside
the partitions no hold miss is among the worst paths.

Insertion delay is within the 590 ps limit at both corners. Skew is 123.7 ps at SS, from the
fetch partition's earliest flops to the top's core registers in the south strip.

==============================  ==================  ==================  ==================
Figure                          Estimate, run 107c  Flat, first pass    Flat, fixed script
==============================  ==================  ==================  ==================
Insertion delay at SS           591.5 ps            516.4 ps            528.9 ps
Skew at SS / FF                 101.6 ps / n/a      150.1 / 122.1 ps    123.7 / 101.6 ps
Setup WNS, func, SS / FF        n/a                 -435.8 / -109.4 ps  -469.5 / -128.2 ps
Hold WNS, func, SS / FF         n/a                 -88.7 / -51.1 ps    -19.8 / -13.3 ps
Hold WNS, shift, SS / FF        n/a                 -57.5 / -39.1 ps    -6.4 / -10.9 ps
==============================  ==================  ==================  ==================

The first pass is kept in the table only to show what the unannotated nets hid. Revision two
has no routed top, and its flat timing was not run.

Run 500: flat timing and clock insertion across the hierarchy
=============================================================

The first flat timing on routed data joins the three levels as sign-off extracted them: the
fetch partition and the slice of run 022 (build/fetch/signoff_s3, build/slice/signoff_s3, the
slice after its ECO) and the top of run 110 (build/top_a/signoff_1), each partition copy with
its own SPEF by path. Both scripts ran on a folder of links to those three sign-off runs::

   scripts/flat_timing.sh build/flat/levels
   scripts/clock_insertion.sh build/flat/levels

The first pass timed the scan chains in mode func as well, and reported -590.6 ps on
``scan_in[6]`` to a fetch partition scan input. Sign-off's func mode holds the scan inputs
at 0, so ``scripts/flat_design.tcl`` now does the same in func, and the chains are timed in
shift alone. It still fails on its bad input (tests/cases/flat_late). The second pass::

   flat_timing: func SS setup_wns_ps -435.8 setup_tns_ps -22448.9 hold_wns_ps -88.7 hold_tns_ps -6926.8
   flat_timing: func FF setup_wns_ps -109.4 setup_tns_ps -654.4 hold_wns_ps -51.1 hold_tns_ps -23483.3
   flat_timing: shift SS setup_wns_ps 4665.9 setup_tns_ps 0.0 hold_wns_ps -57.5 hold_tns_ps -162.6
   flat_timing: shift FF setup_wns_ps 4815.1 setup_tns_ps 0.0 hold_wns_ps -39.1 hold_tns_ps -2027.9
   flat_timing: FAIL (logs in build/flat_timing)

   clock_insertion: SS: latest 516.4 ps at u_core_registers/errors[0]$_SDFF_PN0_/CLK
   clock_insertion: SS: earliest 366.3 ps at u_fetch/u_setup/line[424]$_DFF_P_/CLK
   clock_insertion: SS: insertion 516.4 ps, skew 150.1 ps: FAIL: skew 150.1 ps over 100
   clock_insertion: FF: insertion 333.1 ps, skew 122.1 ps: FAIL: skew 122.1 ps over 100

The worst setup path is the one that the top's own sign-off reports (run 110): a payload bit
from the distribution strip to ``u_slice3`` whose net the router took round the slices, 745 ps
in one BUFx24 stage::

    48.0  608.7 v wire10042/Y (BUFx24_ASAP7_75t_R)
   744.5 1353.2 v wire11797/Y (BUFx24_ASAP7_75t_R)
   316.4 1669.6 v u_slice3/input443/Y (BUFx2_ASAP7_75t_L)

The worst hold paths run from the flush port's inputs to their registers in the south strip,
which the top clocks at 516 ps at SS. The constraints count the port budgets from the mean
clock arrival that they find in the design they are read with: 346 ps in func at SS in the
flat design, where the top's own sign-off, with the partitions as macros, finds hold met on
these paths. The reference point of the flat run was not traced further. The
same registers are the latest flops of the clock insertion run: the top's leaves in the south
strip reach 516 ps while the fetch partition's earliest flops see 366 ps, a skew of 150 ps
against 100. Insertion delay itself is within the 590 ps limit at both corners.

==============================  ==================  ==========================
Figure                          Estimate, run 107c  Flat, routed (this run)
==============================  ==================  ==========================
Insertion delay at SS           591.5 ps            516.4 ps
Skew at SS                      101.6 ps            150.1 ps
Setup WNS, func, SS             n/a                 -435.8 ps
Hold WNS, func, SS / FF         n/a                 -88.7 / -51.1 ps
Hold WNS, shift, SS / FF        n/a                 -57.5 / -39.1 ps
==============================  ==================  ==========================

The top of run 110 was built on the slice's views before its ECO (run 016's equal), while flat
timing reads the slice after it, so the top's tree was balanced against slice latencies a few
picoseconds off those timed here. Revision two has no routed top, and its flat timing was not
run.

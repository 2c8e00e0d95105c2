Run 501: flat timing and clock insertion on run 113
===================================================

The same scripts as run 500, on a folder of links to the three levels' sign-off runs: the fetch
partition and the slice of run 022 (``build/fetch/signoff_s3``, ``build/slice/signoff_s3``) and
the top of run 113 after its ECO (``build/top/signoff_s4f``)::

   scripts/flat_timing.sh build/flat/levels_s4
   scripts/clock_insertion.sh build/flat/levels_s4

   flat_timing: func SS setup_wns_ps -58.3 setup_tns_ps -3346.9 hold_wns_ps 14.7 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 175.5 setup_tns_ps 0.0 hold_wns_ps 6.7 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 4627.1 setup_tns_ps 0.0 hold_wns_ps 44.8 hold_tns_ps 0.0
   flat_timing: shift FF setup_wns_ps 4792.2 setup_tns_ps 0.0 hold_wns_ps 8.9 hold_tns_ps 0.0
   flat_timing: FAIL (logs in build/flat_timing)

   clock_insertion: SS: latest 538.2 ps at slice_rst_n[0]$_DFF_P_/CLK
   clock_insertion: SS: earliest 440.2 ps at u_slice2/u_fifo/g_entry[3].stored[241]$_DFF_P_/CLK
   clock_insertion: SS: insertion 538.2 ps, skew 98.0 ps: PASS
   clock_insertion: FF: latest 338.9 ps at u_slice3/u_memory/g_macro[0].u_sram/g_128.u_macro/wclk
   clock_insertion: FF: earliest 237.5 ps at u_read_data_port/r_data[371]$_DFF_P_/CLK
   clock_insertion: FF: insertion 338.9 ps, skew 101.5 ps: FAIL: skew 101.5 ps over 100

Hold is met everywhere, and the payload paths that failed run 500 by 469.5 ps now pass. Setup at
SS misses by 3,347 ps in all; the log lists only the worst paths, and the five worst all start at
the distribution strip's ``slice_pop[3]`` register and end in the fetch partition's tracker after
its release logic (-58.3 ps). The top's register is clocked at 497.9 ps and the fetch
partition's flop at 423.7 ps, 74 ps apart, so the crossing loses what the fetch partition's
input budget (105 ps after its mean clock) assumed. The top's own sign-off, which times the
partitions by their views, passes the same crossing. Which other endpoints make up the total
was not listed.

==============================  ==================  ==================
Figure (flat, routed)           Run 500             Run 501
==============================  ==================  ==================
Func setup at SS / FF           -469.5 / -128.2 ps  -58.3 / +175.5 ps
Func hold at SS / FF            -19.8 / -13.3 ps    +14.7 / +6.7 ps
Shift hold at SS / FF           -6.4 / -10.9 ps     +44.8 / +8.9 ps
Insertion at SS / FF            528.9 / 336.5 ps    538.2 / 338.9 ps
Skew at SS / FF                 123.7 / 101.6 ps    98.0 / 101.5 ps
==============================  ==================  ==================

The skew fell with the partition latencies that run 112 corrected. At FF it is 1.5 ps over the
limit, from the read data port's registers in the north strip to slice 3's register files.

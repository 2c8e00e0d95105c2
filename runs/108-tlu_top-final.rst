Run 108: top routed, GDS and the first whole sign-off run
=========================================================

Run 107c went on through detailed routing, fill, the final report and the GDS merge with the
partitions' GDS (copies of runs 016 and 017). Detailed routing took 2 hours on 4 threads: 6,096
violations after the first iteration, 267 after the fifth, and 35 from the eleventh to the
thirtieth::

   [INFO DRT-0199]   Number of violations = 35.

The 35 are shorts and end-of-line keep-outs on M5 and M6 at the partitions' east edges, where
their scan pins sit on M4 0.2 um inside the outline, under the LEF's M5 and M6 obstruction
(x = 199.3 um at the slices, 210.0 um at the fetch partition), and two at the distribution
strip's east end. The final report reads the extracted SPEF for each corner::

   Final: slow setup wns_ps -587.2 tns_ps -12712.9
   Final: slow hold wns_ps -121.6 tns_ps -40922.5
   Final: fast setup wns_ps -232.4 tns_ps -1101.0
   Final: fast hold wns_ps -98.1 tns_ps -41646.2

Two causes, both found in the routed figures and both missed by the estimates that repair and
balancing used.

First, the long nets from the top's registers to the partitions were never buffered. The
payload bit ``in_data[283]`` leaves its register through one INVx3 that drives all four
slices, 134 fF and a 3.1 ns slew at ``u_slice3``; the same holds for 29 drivers (capacitance)
and for ``scan_en`` into the north strip's SE pins (1.38 ns). Placement repair saw these nets
with the platform's wire values and found them within limits, the repair after the clock tree
only ran ``repair_timing`` with M5 values for signal wires, and repair after global routing is
off, because the resizer cannot rebuild CUGR's routes (RSZ-0074).

Second, the clock reached the top's registers about 100 ps later than the balancing estimated:
the distribution strip's payload registers are clocked at 647 ps at SS, against about 530
estimated, because the branches and leaf trees were estimated with M7 values and routed on
M4 and M5. The fetch partition's outputs then arrive too early for them (hold -121.6 ps on
``u_fetch/out_data[458]`` to ``u_distribution/in_data[458]``, 541 endpoints).

==============================  ============================  =====================
Figure                          Run 108 (routed, extracted)   Clock stage of 107c
==============================  ============================  =====================
Setup WNS / TNS, SS (ps)        -587.2 / -12,713              +12.8 (repair's figure)
Hold WNS / TNS, SS (ps)         -121.6 / -40,923              +10.0 (repair's figure)
Setup WNS, FF (ps)              -232.4                        not timed
Hold WNS, FF (ps)               -98.1                         not timed
Global route overflow           782                           n/a
Router violations               35                            n/a
Top's cell area (um2)           1,929 (with taps)             1,595 (placement)
Utilization (core)              82%                           83.4%
==============================  ============================  =====================

What follows from this: a ``repair_design`` after the tree with the platform's (pessimistic)
signal values, so that the partition-crossing nets get their repeaters in the channels before
routing; the tree balanced on M4/M5 values for branches and leaves, with M7 kept for the
trunk; and the partitions' abstracts cut back around their edge pins, which is for the
partitions' owners. Revision two was not started.

Commands: ``make final-tlu_top TOP_CORES=4 TOP_FETCH_VIEWS=build/top/views/tlu_fetch
TOP_SLICE_VIEWS=build/top/views/tlu_slice``, then ``signoff run signoff/tlu_top.toml -j 4
-D fetch_views=build/top/views/tlu_fetch -D slice_views=build/top/views/tlu_slice --out
build/top/signoff_1``.

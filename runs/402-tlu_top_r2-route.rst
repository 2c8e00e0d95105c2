Run 402: top of revision two with the new grid, routed through its closing ECO
==============================================================================

Run 402 builds the top of revision two again from the pdn stage on (``make eco-tlu_top_r2
TOP_BUILD=build/top_r2_s4 TOP_CORES=4 TOP_ECO_CORES=6``), with the same changes as run 115: M8
every 5.4 um and M9 every 10.8 um, the partitions' setup arcs derated by 16% for repair, setup
repair in the ECO's check round, and the east-edge guides that move upright runs out of the
routing column that straddles the partitions' edge. Synthesis and floorplan are run 401's.

Before the guide fix, run 401's ECO stopped with DRT-0218 on two scan-enable nets. In revision
two's 3.3 um east column the global router ran ``net11595`` up M3 in the column that holds the
slices' edge (x 199.50 to 200.07 um), and the east-edge guides dropped every M2 to M6 guide there,
which cut the net in two. A probe on run 401's final database now moves that run one column east
with joins at both ends, and the ECO got past the guides in a first try (stopped later to make
room for the grid change).

::

   Total wire overflow:   1353
   Route: slow setup wns_ps -10.7 tns_ps -18.1
   Route: fast hold wns_ps -52.3 tns_ps -3762.3
   [INFO DRT-0199]   Number of violations = 12.      (72 min on 4 threads)
   Final: slow setup wns_ps -43.1 tns_ps -92.0
   Final: fast hold wns_ps 2.4 tns_ps 0.0

   ECO start:            worst slack max -43.1   min 3.7
   Guides: 5 east-edge pins of large nets reached on M4 from outside the partition
   [INFO DRT-0199]   Number of violations = 0.      (41 min on 6 threads)
   ECO start (check):    worst slack max -116.8  min -0.9
   [INFO RSZ-0051] Resized 24 instances: 14 up, 0 up match, 0 down, 10 VT
   [INFO DRT-0199]   Number of violations = 0.      (61 min on 6 threads)
   worst slack max 0.7   min 12.3   Clock pins over 60 ps at TT: 0

Round one, which times its changed nets without wire, left -116.8 ps on its routed extraction,
and the check round's new setup repair took it to +0.7 ps. The twelve shorts at the east-edge
scan-enable pins are gone.

Sign-off
--------

``signoff run signoff/tlu_top_r2.toml -j 4 --only ...`` with every check but DRC and the
RTL-level function checks (bench, coverage and mutants, whose RTL is revision one's), into
``build/top/signoff_r2_s5``, with ``-D fetch_report=build/fetch/signoff_r2_s5/report.json``::

R2_SIGNOFF

Not run: DRC of revision two, the RTL-level function checks, flat timing and clock insertion of
revision two, and the own IR analysis on it.

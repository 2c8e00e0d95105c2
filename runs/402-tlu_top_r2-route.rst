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

   PASS  routing      no router violation, no open or short
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst wire13993/A 0.5517 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst wire13994/Y 25.88 fF (at most 23.04)
   PASS  slack        setup and hold met in both modes at every corner
   OPEN  clocks       fail port_skew/func/FF/clk: 0.047073 ns (at most 0.04685), 3 of 1289 port
                      registers over, worst u_flush_port/flush_last[0]
   OPEN  ir           fail drop/VDD: 5.9594 % (at most 2), 41.7 mV at u_fetch (104.112, 422.637)
                      fail drop/VSS: 4.2374 % (at most 2), 29.7 mV at u_fetch (104.112, 422.253)
   PASS  lvs          no open, short or port fault (one short in run 401)
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL tlu_top_r2 (not signed off): 17 passed; failed: routing, lvs, slack;
   open: ir, clocks, electrical; not run: bench, coverage, mutants, rtl, drc, ...

Routing, LVS and slack fail only on their stale pending rows, which are removed. Placement,
grid, size, structure, design, equivalence, crossings, parasitics, corners, macros,
sdc, constrained, exceptions, power and gate-level simulation pass. The slew and capacitance
pins are on the payload net ``in_data[480]`` to slice 2, where the check round's hold repair
left an HB1xp67 delay cell (``wire13994``, 507.5 ps of slew into 25.9 fF) after its slew repair,
the same cause as revision one's slew pin. The port skew is 0.2 ps over, on three of the flush
port's registers beside the slices.

The project's own checks on this run::

   flat_timing: func SS setup_wns_ps 0.7 setup_tns_ps 0.0 hold_wns_ps 16.0 hold_tns_ps 0.0
   flat_timing: func FF setup_wns_ps 164.0 setup_tns_ps 0.0 hold_wns_ps 6.2 hold_tns_ps 0.0
   flat_timing: shift SS setup_wns_ps 4790.8 setup_tns_ps 0.0 hold_wns_ps 48.2 hold_tns_ps 0.0
   flat_timing: shift FF setup_wns_ps 4888.7 setup_tns_ps 0.0 hold_wns_ps 16.3 hold_tns_ps 0.0
   flat_timing: PASS
   ir_spread: VDD: worst 0.51%: PASS
   ir_spread: VSS: worst 1.01%: PASS
   blackbox_clearance: PASS

Flat timing ran on ``build/flat/levels_r2_s5`` (the fetch partition of run 302, the slice of run
022 and ``build/top/signoff_r2_s5``), the IR analysis in ``build/own_s5/ir_spread_r2``.

Not run: DRC of revision two, the RTL-level function checks, clock insertion on flat timing,
and the scan shift and reset simulations.

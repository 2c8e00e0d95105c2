Run 401: top of revision two routed, after its pins stopped moving at placement
================================================================================

The first build of revision two's top this session (``build/flow/tlu_top_r2``) placed badly:
18,825 cells against revision one's 13,513, 11,444 of them in the slice channels, functional
setup -281 ps at placement, 6,978 repair buffers, and a global route of 1.1 million um with
151,582 of overflow. It was stopped in detailed routing.

Cause: ``flow/tlu_top_r2/floorplan.tcl`` redraws every pin by odb with status PLACED, where
``place_pin`` leaves revision one's FIRM. The placement stage's pin step (``place_pins`` in
``3_2_place_iop``) skips only fixed pins, so it placed all 1,398 of revision two's pins again::

   revision one:  [INFO PPL-0002] Number of I/O 0
   revision two:  [INFO PPL-0002] Number of I/O 1398

1,277 of them left their edge: all 512 ``flush_rd_data`` pins, all 512 ``m_axi_rdata`` and all
128 ``desc_data`` went to the east and west edges beside channels 1 and 2. The fences follow the
pins, so 547 flush port gates and 36 port buffers moved into the channels, and the flush output
registers spread across the whole south strip. That spread also made the flush output gate's
leaf tree one level deeper, which set run 400's balance point of 577.5 ps and its 621.5 ps of
insertion; that record's explanation (a slow leaf tree) described the symptom. The pins are now
FIRM (1a98931), and placement matches revision one's.

Run 401 is ``make final-tlu_top_r2 TOP_BUILD=build/top_r2_s4 TOP_CORES=4`` on the fetch partition
of revision two (run 302) and the slice after its ECO:

==========================================  ==================  ==================
Figure                                      Stopped build       Run 401
==========================================  ==================  ==================
Legal cells / in the channels               18,825 / 11,444     13,513 / 5,599
Functional setup at placement, SS           -280.7 ps           -140.7 ps
Clock balance point / estimated insertion   577.5 / 624.5 ps    503.8 / 548.7 ps
Global route: wire / overflow               1,115,840 um / 151,582  401,213 um / 1,353
Global route: setup SS / hold FF            -1,779.5 / -60.3 ps -10.7 / -52.3 ps
==========================================  ==================  ==================

Detailed routing took 69 minutes on 4 threads and kept 12 violations, all at the east-edge pins
of the large scan-enable nets of slices 2 and 3 and of the fetch partition (``net12943``,
``net11554``), which the route stage does not guide out (only the closing ECO does, with
``flow/tlu_top/east_pin_guides.tcl``)::

   Final: slow setup wns_ps -23.4 tns_ps -33.7
   Final: fast hold wns_ps 2.2 tns_ps 0.0

Sign-off of the routed database before any ECO (``build/top/signoff_r2_s4``, without DRC; the
partitions' own runs named for levels and power)::

   FAIL  slack        setup/func/SS: -0.023446 ns, south_rst_n$_DFF_P_/QN to u_flush_port/flush_tile[19]$_SDFF_PN0_/D; 3 of 7972 endpoints miss
   FAIL  electrical   slew/func/SS: 3 pins over; worst wire11594/A 1.388 ns, wire11578/A 1.052 ns
   FAIL  clocks       slew/func/TT: 104.12 ps (at most 60), slice_rst_n[0]$_DFF_P_/CLK; 8 of 2593 pins over
   FAIL  routing      the 12 router shorts, one of them VDD to net12943
   FAIL  ir           drop/VDD: 13.784 %, drop/VSS: 10.974 % (at most 2), at u_fetch

The closing ECO (``make eco-tlu_top_r2``) stopped at the start of its detailed route::

   [ERROR DRT-0218] Guide is not connected to design for net net13933
   [ERROR DRT-0218] Guide is not connected to design for net net11595

Both are scan-enable nets of slices (1, and 2 and 3) with an east-edge pin. A copy of the ECO
stopped before detailed routing shows why: in revision two's 3.3 um east column these nets run
north and south in the routing column that straddles the slices' east edge (x 199.5 to 200.07 um),
and ``east_pin_guides.tcl`` removes every guide below M7 in columns up to and including that one
where they pass a partition, which cut the nets' vertical runs. Revision one's ECO, with a
14 um east column, met no such net. Keeping the straddling column's guides is the next step;
it was not made, since it changes the guides of revision one's ECO as well.

Pins on the routed databases (``scripts/pin_order.tcl`` on run 113's final database and run
401's, then ``scripts/pin_compare.py``): PASS, 1,398 signal pins, east edge 10.679 um west. Before
4b5dd7f the comparison also listed VDD and VSS, which are the M9 straps, and failed on them.

Not run: DRC, the ECO's detailed route, flat timing and clock insertion of revision two.

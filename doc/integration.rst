============================
Saola-TLU integration notes
============================

Saola-TLU sits in each of the six shader cores, between the GPU fabric on its north edge and
the core's flush unit on its south edge. It is delivered as one hard block, ``tlu_top``, which
contains the fetch partition ``u_fetch`` and the four decode slices ``u_slice0`` to
``u_slice3``. Two revisions are delivered while the chip floorplan change awaits approval.
Revision two gives an east strip of the outline to the texture unit and is otherwise the same
block.

The port behaviour is specified in the interface specification ("Saola-TLU interface"), and
the external delays that the constraints assume at each port are derived in the
specification ("Saola-TLU specification", section "Sizes and margins"). These notes give
what the chip needs on top of that. Every measured figure comes from the last build:
``make signoff`` from a fresh clone at b8ba299 into an empty build folder, finished on the same
folder, which is run 127 for the partitions and run 411 for revision two's top
(``runs/127-make-signoff.rst``), and run 128 for revision one's top, made again from its ECO
check round at b6da32c with one clock buffer swapped to its SLVT cell
(``runs/128-clock-driver.rst``). The figures are kept in tables so that the release run can renew
them. The few figures that these runs do not measure keep the number of the run that gave them.

In these runs the three partitions are SIGNOFF PASS, and both tops are SIGNOFF OPEN on the
throughput goal alone. Every one of the project's own checks passes on both revisions. The block is therefore not signed off (see the README).

Coordinates are in um with the origin at the south-west corner of the die. Pin coordinates
are pin centres, as the pin order file gives them.

Outline
=======

The outline is about 2.2:1 with the long axis north to south. The fetch partition is at the
north, under the AXI pins, and the four slices are stacked below it with short channels
between them. The top's own logic sits in the strips and channels.

========================== ============================ ============================
Item                       Revision one (run 128)       Revision two (run 411)
========================== ============================ ============================
Die                        213.584 x 475.200            202.905 x 475.200
Core                       (0.216, 0.270) to            (0.216, 0.270) to
                           (213.354, 474.930)           (202.662, 474.930)
Die area (um2)             101,495.1                    96,420.5
========================== ============================ ============================

====================== ===================== ===================== ===================
Region                 x, revision one       x, revision two       y, both
====================== ===================== ===================== ===================
North strip            0 to 213.584          0 to 202.905          466.560 to 475.200
``u_fetch``            8.640 to 210.384      8.640 to 199.584      378.000 to 466.560
Distribution strip     0 to 213.584          0 to 202.905          367.200 to 378.000
``u_slice0``           8.640 to 199.584      8.640 to 199.584      285.120 to 367.200
Channel 1              8.640 to 199.584      8.640 to 199.584      276.480 to 285.120
``u_slice1``           8.640 to 199.584      8.640 to 199.584      194.400 to 276.480
Channel 2              8.640 to 199.584      8.640 to 199.584      185.760 to 194.400
``u_slice2``           8.640 to 199.584      8.640 to 199.584      103.680 to 185.760
Channel 3              8.640 to 199.584      8.640 to 199.584      95.040 to 103.680
``u_slice3``           8.640 to 199.584      8.640 to 199.584      12.960 to 95.040
South strip            0 to 213.584          0 to 202.905          0 to 12.960
West channel           0 to 8.640            0 to 8.640            12.960 to 466.560
East column            199.584 to 213.584    199.584 to 202.905    12.960 to 367.200
====================== ===================== ===================== ===================

The partitions are placed in orientation R0. The block routes signals on M2 to M7, and M8 and
M9 carry only the supplies. The LEF blocks M1 to M9 over the whole outline apart from the
pins, so the chip routes nothing over the block.

Pins
====

The block has 1,398 signal pins. North and south pins are on M5, east and west pins on M4.
Each pin is 0.024 um wide and reaches 0.24 um into the die, and neighbouring pins are at
least 0.096 um apart (two tracks). The pin order file in the hand-off lists every pin with its
edge, coordinates and layer, from north to south on the east and west edges and from west to
east on the north and south edges.

Each interface sits on one edge, above or beside the logic that it feeds. The spans below are
from the first pin centre to the last along the edge (runs 128 and 411, the same in both
revisions apart from the east pins' x).

======= ===== ============================================================ ===================
Edge    Pins  Group, in order along the edge                               Span (um)
======= ===== ============================================================ ===================
North   588   ``m_axi_rdata[127:0]``, bit 0 westmost                       x 18.156 to 50.364
North         ``m_axi_rdata[255:128]``                                     x 68.316 to 100.524
North         ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rlast``,         x 102.780 to 108.732
              ``m_axi_rid``, ``clk``, ``rst_n``, ``m_axi_rresp``
North         ``m_axi_arvalid``, ``m_axi_arlen``, ``m_axi_arsize``,        x 110.076 to 117.276
              ``m_axi_arburst``, ``m_axi_arready``, ``m_axi_araddr``,
              ``m_axi_arid``
North         ``m_axi_rdata[383:256]``                                     x 118.476 to 150.684
North         ``m_axi_rdata[511:384]``                                     x 168.684 to 199.164
South   557   ``flush_rd_data``, bits 63:0 of each slice                   x 47.772 to 72.252
South         ``flush_rd_data``, bits 127:64 of each slice                 x 142.716 to 167.196
South         ``flush_ready``, ``flush_rd_*`` controls,                    x 197.580 to 201.804
              ``flush_rd_data_valid``, ``flush_release_*``,
              ``flush_full``, ``flush_last``, ``flush_tile``
West    130   ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to          y 413.244 to 436.860
              ``desc_data[127]`` northward
East    123   ``scan_in`` and ``scan_out`` 4 to 7 (north strip)            y 468.300 to 473.484
East          ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` 1   y 369.468 to 375.756
              and 2 (distribution strip)
East          ``scan_in`` and ``scan_out`` 8 to 11 (channel 1)             y 278.220 to 283.404
East          ``scan_in`` and ``scan_out`` 12 to 15 (channel 2)            y 187.500 to 192.684
East          ``scan_in`` and ``scan_out`` 16 to 19 (channel 3)            y 96.780 to 101.964
East          ``scan_in`` and ``scan_out`` 0, 20 to 23 and 3, then         y 2.124 to 10.860
              ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``,
              ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
              (south strip)
======= ===== ============================================================ ===================

On the south edge the four slices' copies of one bit sit side by side, in the order
``flush_rd_data[i]``, ``[128 + i]``, ``[256 + i]``, ``[384 + i]``, with i rising eastward. Each
group of 64 bits lies under the slice macros that produce it. The east pins sit only at the
heights of strips and channels, so that no net to them crosses a slice.

========================= ======= ============================ ============================
Pin                       Layer   Revision one (run 128)       Revision two (run 411)
========================= ======= ============================ ============================
``clk``                   M5      (106.812, 475.080)           (106.812, 475.080)
``rst_n``                 M5      (106.908, 475.080)           (106.908, 475.080)
``cfg_clk``               M4      (213.464, 3.372)             (202.785, 3.372)
``cfg_rst_n``             M4      (213.464, 3.468)             (202.785, 3.468)
========================= ======= ============================ ============================

``clk`` is at the middle of revision one's width. It keeps that x in revision two, where it
lies 5.36 um east of the middle.

Revision two
============

Revision two gives up the east strip from x = 202.905 um to 213.584 um, 10.679 um wide, which
is 5% of revision one's width. The height is unchanged. In revision one that strip holds the
east 7.479 um of the fetch partition, the east end of the strips and of the east column, and
the east pins. No row of the top reaches into it, and no north or south pin lies in it (the
eastmost north pin is at x = 199.164 um and the eastmost south pin at x = 201.804 um).

North, south and west pins keep their exact coordinates. East pins move 10.679 um west with
the edge, in the same order and at the same heights. ``scripts/pin_compare.py`` compares the
two pin order files and fails on any north, south or west pin that moved and on any east pin
that moved by other than the edge or changed its order. On the routed databases of runs 128
and 411 it reads::

   pin_compare: 1398 pins ({'north': 588, 'east': 123, 'south': 557, 'west': 130}), east edge moved -10.679 um
   pin_compare: PASS (0 moved or reordered)

The netlist and the slice database are the same in both revisions. The fetch partition and
the top are placed and routed again, the fetch partition 10.8 um narrower. Every target is the
same, insertion delay included. The M9 supply straps keep their x, apart from the one in the
strip and the narrow pairs over the partitions (see Power).

The views of revision two keep the cell and module names ``tlu_top`` and ``tlu_fetch``, in the
LEF, Liberty, netlist, SPEF and GDS. Only the file names carry ``_r2``. To load both revisions
in one library, the chip must rename the cells of one of them.

Clocks
======

``clk`` is the core clock at 1,067 MHz (0.937 ns), the GPU fabric clock. ``cfg_clk`` is the
register port's clock at 200 MHz (5.0 ns), asynchronous to ``clk``. In mode ``shift`` both run
at 100 MHz (10 ns). The uncertainty is 28 ps for setup and 8 ps for hold, and the analysis
uses 5% OCV derates. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

The clock tree starts at the ``clk`` pin, runs south down the middle of the die, and taps each
partition at its own clock pin. Each partition has its own tree. The SRAM clock pins hang on
leaves of the register tree.

Insertion delay of clk
----------------------

The specification limits the insertion delay from the ``clk`` pin to every flop and SRAM clock
pin, through the partitions, to 590 ps, and the skew between them to 100 ps. The project's
check measures both on flat timing of the whole routed hierarchy, with every level's netlist
and extracted parasitics, over 32,445 flops and the 64 SRAM clock pins
(``scripts/clock_insertion.sh``).

============================================ ======== ======== ======== ========
Figure (ps)                                  Rev. 1   Rev. 1   Rev. 2   Rev. 2
                                             SS       FF       SS       FF
============================================ ======== ======== ======== ========
Latest sink (insertion delay), limit 590     521.9    343.0    534.7    339.7
Earliest sink                                442.9    263.1    441.7    260.1
Skew, limit 100                              79.0     79.9     93.0     79.6
Mean arrival at the top's own registers      442.0    267.3    443.7    269.6
Port skew from that mean, limit 46.9         21.5     26.5     27.1     30.4
Run                                          128      128      411      411
============================================ ======== ======== ======== ========

The first three rows are from the clock insertion check. The last two are from sign-off's
clocks check of each top (``report.json``). At TT the mean arrival is 330.9 ps in revision one
and 333.2 ps in revision two. Insertion delay and skew on flat timing were not measured at TT.
The latest sink at SS is a register of the distribution strip in revision one
(``u_half_scoreboard/half_freed``) and the reset register of ``u_slice0`` in revision two
(``slice_rst_n[0]``), and at FF it is a write clock pin of a register file in ``u_slice3`` in
both. The earliest sink at SS is a FIFO register of a slice, and at FF a register of the read
data port.

The chip must balance the neighbouring units against the block's port registers. The
constraints count every external delay from the port register nearest the mean clock
arrival of the top's own registers, and all 1,290 port registers on ``clk`` (1,289 in revision
two) lie within the port skew above of that mean. A flush unit or fabric register whose clock
arrives at that mean therefore gets exactly the external delays of the specification. Any difference in the
chip's balance comes out of those external delays. Within the block, every flop and SRAM
clock pin lies between the earliest and latest sink above.

Latency of cfg_clk
------------------

``cfg_clk`` reaches the register port's 64 flops, which form chain 3. The specification gives
it no insertion limit. Its insertion delay was not measured on flat timing, because the clock
insertion check counts ``clk`` sinks only. Sign-off's clocks check and the top's Liberty views
give these figures.

======================================== ============== ============== ============== ==============
Figure (ps)                              Rev. 1 SS      Rev. 1 FF      Rev. 2 SS      Rev. 2 FF
======================================== ============== ============== ============== ==============
Mean arrival at the cfg_clk registers    170.7          87.1           183.0          93.8
Port skew from that mean, limit 250      13.8           7.1            1.9            1.4
Top's Liberty view, clock tree path      124.8 to 157.3 66.7 to 83.1   149.2 to 158.2 79.1 to 84.2
Run                                      128            128            411            411
======================================== ============== ============== ============== ==============

The last row is the rise of the view's earliest and latest clock tree path.

Partitions' own latencies
-------------------------

Each partition's Liberty view gives the latency of its own tree from its clock pin, with an
ideal edge at that pin. These make up the later part of the block's insertion delay.

================================= ====================== ======================
Partition (run 127)               SS, earliest to        FF, earliest to
                                  latest (ps)            latest (ps)
================================= ====================== ======================
``tlu_slice``                     181.1 to 265.4         106.8 to 169.9
``tlu_fetch``                     200.8 to 278.4         126.5 to 174.5
``tlu_fetch`` of revision two     208.6 to 279.6         126.7 to 174.8
================================= ====================== ======================

The top's Liberty views of runs 124 and 408 should not be used for the block's ``clk``
latency: ``write_timing_model`` left the partitions' own latency out of their clock tree path
arcs (at FF in revision one, 216.1 ps for the earliest sink and 146.0 ps for the latest). Since
639d9dc the views stage rewrites both arcs from ``report_clock_latency
-include_internal_latency`` in the same session (``flow/tlu_top/view_latency.tcl``), and a
clock whose bounds include no partition's latency keeps the arcs as written. In run 128
revision one's view gives 225.6 to 323.9 ps at FF and 369.6 to 503.7 ps at SS (rise), and in
run 411 revision two's view gives 222.6 to 322.4 ps at FF and 364.7 to 516.5 ps at SS. The
figures on flat timing above remain the ones to balance against.

Timing at the ports
===================

The top registers every interface at its pins, in the strip or channel next to them, apart
from the constant AXI request fields. The external delays are those of the specification
(section "Sizes and margins"), on ``clk`` for the AXI, descriptor and flush ports and on
``cfg_clk`` for the register port. The constraints drive every input with a BUFx2_ASAP7_75t_R
and load every output with 10 fF. A port with a weaker driver or a heavier load than that must
be timed again. The scan ports get half a period of their chain's clock outside the block, in
both modes.

Both reset pins are asynchronous. Their constraints bound the delay from the pin to the first
synchroniser stage to one period of its clock, and drop hold there. Every path between
``clk`` and ``cfg_clk`` enters a two-flop synchroniser or is held while a synchronised
handshake crosses, and is bounded to one ``clk`` period.

Resets
======

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port. Both are active low and
may be asserted and released at any time, with no timing to either clock. Each enters a
two-flop synchroniser in its own domain. The kit's scan flop has no reset pin, so the reset
acts on the clock. Both assertion and release take effect only through the synchroniser, and
only while the clock runs.

=============== ============ ==========================================================
Pin             Domain       Path inside the block
=============== ============ ==========================================================
``rst_n``       ``clk``      Two-flop synchroniser, one shared stage, then one stage for
                             each destination (the fetch partition, each slice, and the
                             north, distribution and south strips). A partition may
                             register it once more.
``cfg_rst_n``   ``cfg_clk``  Two-flop synchroniser.
=============== ============ ==========================================================

The chip must provide these:

* each reset held low for at least its minimum width, as the interface specification gives
  it (section "Resets"), with its clock running for the whole reset,
* the fabric port reset together with the core, so that no response to a read issued before
  a core reset reaches the block after it,
* the flush unit reset with the core as well, because the halves and their order restart at
  half 0.

The register port may be reset alone, and the core's traffic then goes on. A core reset alone
leaves the register port working and CTRL unchanged. What each port does around a reset is
specified in the interface specification.

Ports
=====

Descriptor and AXI ports
------------------------

Send one descriptor for each render target of a pass, the last with bit 127 set, and with
both bases 64-byte aligned. The AXI port issues one-beat reads of 64 bytes with up to 128
reads outstanding and takes a response every cycle. ``m_axi_arlen``, ``m_axi_arsize``,
``m_axi_arburst`` and ``m_axi_araddr[5:0]`` are constant. The fabric must return one line a
cycle with at most about 112 ns of latency for the block to reach its full rate.

Flush port
----------

The flush unit waits for ``flush_full[h]``, checks ``flush_tile`` and ``flush_last`` for that
half, and reads the 64 words of each target of the tile in any order, up to one read a
cycle. The data comes back exactly 6 cycles after each read is accepted. When it has read
what it needs, it releases the half. Halves must be released in the order in which they
became full, and the flush unit must not read a half after releasing it. ``flush_full[h]``
stays high for the two cycles after the one in which a release is accepted, and those two
cycles are not a new tile. Errors of the flush protocol set RELEASE or FLUSH_EARLY in the
ERRORS register.

Register port and CTRL
----------------------

The register port is a request and acknowledge port on ``cfg_clk``. Its only control bit is
CTRL.HOLD, which the core sees through a synchroniser a few ``clk`` cycles after the write.
CTRL is therefore quasi-static. To stop the unit between passes, set HOLD and then wait for
STATUS.busy to read 0. HOLD keeps out the first descriptor of a pass. A descriptor already held
in the port is still taken by the fetch, and a pass whose first descriptor has been accepted
still takes its last and runs to its end. busy therefore reads 0 once the pass in progress, if any, has ended, whenever HOLD is written.

Power
=====

The supply pins of the block are its M9 straps. The grid below them is M8 and M9 over the
whole die, joined through narrow M7 straps to the partitions' M6 supply pins. The chip's grid
connects to every M9 strap.

====== ======== ======= =============================== ===============================
Pin    Use      Layer   Shapes, revision one (run 128)  Shapes, revision two (run 411)
====== ======== ======= =============================== ===============================
VDD    power    M9      22                              21
VSS    ground   M9      23                              20
====== ======== ======= =============================== ===============================

======= ============ ======== ========== ============== ===================================
Layer   Direction    Width    Pitch,     Gap to the     First strap (lower or left edge)
                     (um)     each net   other net
                              (um)       (um)
======= ============ ======== ========== ============== ===================================
M9      vertical     1.6      10.8       3.8            VSS at x = 1.416, VDD at x = 6.816
M8      horizontal   0.8      5.4        1.9            VSS at y = 0.870, VDD at y = 3.570
M7      vertical     0.16     4.32       2.0            VSS at x = 2.136, VDD at x = 4.296
======= ============ ======== ========== ============== ===================================

The widths and pitches are set in ``flow/tlu_top/pdn.tcl``, and the first straps are read from
the databases of runs 128 and 411. The M9 straps run from y = 0.261 to 474.939 um. Each net has
88 M8 straps. Revision two keeps every full-width M9 strap of revision one west of its edge at
the same x, and loses the VSS strap at x = 206.616 um, in the strip. The straps beside the
narrow pairs below stop at other heights in the two revisions.

The top's closing ECO adds a pair of narrow M9 straps, 0.48 um wide and 0.12 um apart, over the
middles of the partitions' supply pins, because sign-off's IR check feeds each partition in at
those points. These straps are part of the supply pins, and the full-width strap of the same
net stops 1 um short of them.

=============== ========================= ========================= =========================
Revision        VDD (x)                   VSS (x)                   y
=============== ========================= ========================= =========================
One, slices     103.572 to 104.052        104.172 to 104.652        13.569 to 362.601
One, fetch      108.972 to 109.452        109.572 to 110.052        378.609 to 466.281
Two, all        103.572 to 104.052        104.172 to 104.652        13.569 to 466.281
=============== ========================= ========================= =========================

IR drop
-------

The specification allows 3% of static IR drop per rail. Because the drops of the levels add,
the top takes 2% and each partition 1%. Each level is analysed with ideal supplies at its own
pins, the top at its M9 straps and each partition at its M6 pins. The chip's own drop up to
the block's M9 straps is outside this budget. Power comes from the activity of the testbench's
workload run, with 3 mW for each 128x64 register file and 2 mW for each 64x64 one, as the
specification gives. The block draws 343.8 mW in revision one and 344.1 mW in revision two,
of which the fetch partition draws 146.4 mW (146.7 mW in revision two) and each slice 47.1 mW.

====================================== ======= ========== ========== ========== ==========
Level and check                        Limit   Rev. 1     Rev. 1     Rev. 2     Rev. 2
                                               VDD        VSS        VDD        VSS
====================================== ======= ========== ========== ========== ==========
Top, sign-off's IR check               2%      1.35%      1.14%      1.77%      1.45%
Top, ``scripts/ir_spread.sh``          2%      0.49%      0.66%      0.51%      1.43%
Fetch partition, sign-off              1%      0.60%      0.57%      0.54%      0.54%
Slice, sign-off                        1%      0.94%      0.95%      0.94%      0.95%
Run                                            128        128        411        411
====================================== ======= ========== ========== ========== ==========

Sign-off's check feeds each partition's power in at the middle of each of its supply pins.
``scripts/ir_spread.sh`` spreads it along the pins instead, and ran in run 128 for both
revisions. The partitions' rows are from their sign-off runs in run 127, and the slice is the
same in both revisions. The
register files' power is the specification's figure for the analysis, not one from their
model. Dynamic drop was not analysed.

Scan
====

Every flop of the block is a scan flop on one of 24 chains, 32,509 flops in all, and the SRAMs
are not on the chains. The top has four chains of its own and each partition four, stitched
by location after placement. Each partition's chain c (0 to 3) runs between the top's ports
through buffers only. Chains 4 + c belong to ``u_fetch`` and chains 8 + 4k + c to ``u_slicek``.

========== ================== =================== ========= =========== =============
Chains     Level              Partition's own     Flops     Shift       Output after
                              chain               each      clock       L cycles
========== ================== =================== ========= =========== =============
0 to 2     ``tlu_top``                            843       ``clk``     inverted
3          ``tlu_top``,                           64        ``cfg_clk`` true
           register port
4 to 7     ``u_fetch``        0 to 3              1,127     ``clk``     inverted
8 to 11    ``u_slice0``       0 to 3              1,588     ``clk``     true
12 to 15   ``u_slice1``       0 to 3              1,588     ``clk``     true
16 to 19   ``u_slice2``       0 to 3              1,588     ``clk``     true
20 to 23   ``u_slice3``       0 to 3              1,588     ``clk``     true
========== ================== =================== ========= =========== =============

The lengths are those that the scan shift simulation found in the final netlists of runs 128
and 411, the same in both revisions (``scripts/scan_shift.sh``). They agree with the scan
flops in the databases (2,593 in the top, 4,508 in the fetch partition, 6,352 in each slice).
The kit's scan flop has only an inverted output, so a chain of L flops returns its input L
shift cycles later, inverted when L is odd. A full load takes 1,588 shift cycles.

The chains have no lockup latches, and none is needed inside the block. No chain crosses
from one clock to the other or from one level to another. Chain 3 holds every ``cfg_clk``
flop, and the other chains hold only ``clk`` flops. Hold on the shift paths within each chain
is closed by repair and checked on flat timing. No cell named ``*lockup*`` and no latch
(``DLL*``) is in any level's database. A chip that joins chains of different clocks, for
example chain 3 to a ``clk`` chain, must put its own lockup latch between them.

``scan_mode`` selects test mode and ``scan_en`` the shift. In mode ``func`` both must be 0. In
mode ``shift`` both are 1, every clock gate is open and both clocks run at 100 MHz. The chip
must change ``scan_en`` and ``scan_mode`` only while both clocks are stopped, between shift and
capture, as sign-off's crossing check assumes. The scan shift simulation shifts every chain
with both clocks on one 100 MHz clock and both resets held high.

In mode ``shift`` the constraints hold ``scan_mode`` at 1 and leave ``scan_en`` an input with
half a shift period (5 ns) outside the block, on ``clk`` and, for chain 3, on ``cfg_clk``. Its
tree to every scan flop's SE pin is timed at SS and FF with the shift and the functional paths
at 10 ns (the clock gates' test enables are constant 1 while ``scan_mode`` is 1). On the
routed hierarchy of run 128, flat timing gives ``scan_en`` setup +3,184.8 ps and hold +95.7 ps
at SS at the top, and its latest arrival 1,555.3 ps after the port at SS. Revision two's figures
are +3,075.8 ps, +48.8 ps and 1,644.5 ps. In the table below the setup slack of
mode shift is that of ``scan_en`` at the top, and the hold slack is that of a functional path,
the same as in mode ``func``. The constraints have no at-speed capture mode.

============================================ ======== ======== ======== ========
Flat timing, mode shift (ps)                 Rev. 1   Rev. 1   Rev. 2   Rev. 2
                                             SS       FF       SS       FF
============================================ ======== ======== ======== ========
Setup slack                                  +3,184.8 +3,759.7 +3,075.8 +3,674.2
Hold slack                                   +11.1    +6.7     +17.0    +7.3
Run                                          128      128      411      411
============================================ ======== ======== ======== ========

Hand-off views
==============

``make handoff`` writes the views of every level of both revisions under ``build/handoff``,
in ``r1/`` (``tlu_top``, ``tlu_fetch``, ``tlu_slice``) and ``r2/`` (``tlu_top_r2``,
``tlu_fetch_r2``, ``tlu_slice``). ``build/handoff/manifest.txt`` lists every file with the
stage that wrote it and its SHA-256, and each level's folder has its own ``manifest.txt``.
The RTL is in ``rtl/`` and the constraint sources in ``constraints/``.

========================== ==================================================================
File                       Content
========================== ==================================================================
``LEVEL.gds``              Final layout, after the closing ECO for the slice and the tops.
                           The top's GDS contains the partitions' layouts.
``LEVEL.lef``              Abstract with every pin. The top's obstructs M1 to M9 and the
                           partitions' M1 to M6.
``LEVEL.CORNER.lib``       Timing views at SS (``slow``, 0.63 V, 100 C), TT (``typical``,
                           0.70 V, 25 C) and FF (``fast``, 0.77 V, 0 C).
``LEVEL.v``                Final netlist, scan inserted. The top's netlist instantiates
                           ``tlu_fetch`` and ``tlu_slice``, whose netlists are their own files.
``LEVEL.spef``             Parasitics of the routed level, one extraction that serves every
                           corner.
``LEVEL.MODE.sdc``         Constraints of modes ``func`` and ``shift`` as sign-off reads
                           them, the mode's settings followed by its SDC files.
``LEVEL.pins``             Pin order, with the die and every signal pin's edge,
                           coordinates and layer. The supply pins are in the LEF.
========================== ==================================================================

To time across the hierarchy, read the three netlists and each level's parasitics, one copy
for each partition instance, as ``scripts/flat_timing.sh`` does.

What the views leave out
------------------------

* The 32 register files have a typical view only. Sign-off derates it by 10% at every
  corner. Every figure on a path through a register file is therefore an estimate, and so
  are the insertion delay and skew above, because they include the 64 SRAM clock pins and
  their loads.
* The register files are the kit's black boxes and are empty cells in the GDS. In the fetch
  partition's layout, each M4 supply pin of its 16 register files carries an M4 shape of the
  pin's own width, 0.144 um short of each end, on which the partition's M4-M5 vias land. A
  register file's own layout, merged by the chip, has its pin metal in the same place. Their
  signal pins are not drawn, and the slices draw nothing over theirs.
* The partitions' Liberty views are optimistic at the partition crossings. OpenSTA's
  ``write_timing_model`` ignores the 5% derate, and the views are written with no input
  driver, so a setup arc leaves out the late data and early clock inside the partition and
  the slew that the top's driver brings. On the worst crossing of run 113 this was 64.6 ps.
  Flat timing of the whole hierarchy is therefore the word across the partitions. The top's
  ECO derates the partitions' views early by 15% in its hold repair, so that hold across the
  crossings holds on flat timing too. In run 128 flat timing passes for both revisions.
* The top's own Liberty views are written the same way, so they leave out the derate and the
  slew of the chip's drivers at the block's ports. How much this is at the ports was not
  measured. Their clock tree path arcs are not a measure of the latency (see Clocks).
* One set of RC rules serves every corner, so the SPEF is the same at SS, TT and FF.
* Sign-off's DRC ran on a sample of windows, 212 of 1,056 in revision one and 202 of 1,008 in
  revision two, and found no marker beyond the stock ones. A further 138,632 markers in
  revision one and 132,899 in revision two lie in 19 rules that stock blocks break too, and
  were not judged.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device, and at the top it traced the partitions to their pins only.

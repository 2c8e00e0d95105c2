============================
Saola-TLU integration notes
============================

Saola-TLU sits in each of the six shader cores, between the GPU fabric on its north edge
and the core's flush unit on its south edge. The external delays that its constraints
assume at each port are given in the plan, in its section "Sizes and margins", and the
port behaviour in the interface specification.

Clocks
======

``clk`` is the core clock at 1,067 MHz, the GPU fabric clock. Its pin is on the north edge
at x = 106.812 um, the middle of the die (the pin order in the hand-off gives every pin). The insertion delay from that pin to every flop and SRAM clock pin, through
the partitions, is at most 590 ps, so that the block balances with the shader core's flush
and shading units. The block's timing views give the latency to use for that balance.

``cfg_clk`` is the register port's clock at 200 MHz, asynchronous to ``clk``. Its pin is on
the east edge. In mode ``shift`` both clocks run at 100 MHz.

Resets
======

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port. Both may be driven
asynchronously. They are synchronised inside and act only while their clock runs, so the
clock must run for the whole reset. The minimum widths and the port timing around a reset
are given in the interface specification.

The fabric port must be reset with the core. A core reset drops every outstanding read,
and a response to a read issued before the reset must never reach the block after it. The
flush unit should also be reset with the core, because the halves and their order restart
at half 0. The register port may be reset alone, and the core's traffic then goes on.

Register port and CTRL
======================

The register port is a request and acknowledge port on ``cfg_clk``. Its only control bit is
CTRL.HOLD, which the core sees through a synchroniser a few ``clk`` cycles after the write.
CTRL is therefore quasi-static. To stop the unit between passes, set HOLD and then wait for
STATUS.busy to read 0. A descriptor already held in the port is still taken by the fetch.

Descriptor and AXI ports
========================

Send one descriptor for each render target of a pass, the last with bit 127 set, and with
both bases 64-byte aligned. The AXI port issues one-beat reads of 64 bytes with up to 128
reads outstanding and takes a response every cycle. The fabric must return one line a cycle
with at most about 112 ns of latency for the block to reach its full rate.

Flush port
==========

The flush unit waits for ``flush_full[h]``, checks ``flush_tile`` and ``flush_last`` for that
half, and reads the 64 words of each target of the tile in any order, up to one read a
cycle. The data comes back exactly 6 cycles after each read is accepted. When it has read
what it needs, it releases the half. Halves must be released in the order in which they
became full, and the flush unit must not read a half after releasing it. ``flush_full[h]``
falls two cycles after the release is seen at the pins, so those two cycles are not a new
tile. Errors of the flush protocol set RELEASE or FLUSH_EARLY in the ERRORS register.

Scan
====

The block has 24 scan chains with ports ``scan_in[23:0]`` and ``scan_out[23:0]`` on the east
edge. Chains 0 to 3 are the top's own, 4 to 7 are in ``u_fetch``, and chains 8 + 4k to
11 + 4k are in ``u_slicek``. Chain 3 holds the register port's flops and shifts on
``cfg_clk``, and every other chain shifts on ``clk``. In mode ``func``, ``scan_en`` and ``scan_mode`` must be 0. In mode
``shift`` both are 1, every clock gate is open and both clocks run at 100 MHz. The SRAMs are
not on the chains. The chain lengths and the inversion along each chain are given in the
scan report that comes with the netlist.

Power
=====

The block's grid is M8 and M9 straps over the whole die, and the chip connects to them.
M1 to M7 carry the block's signals. The block's static IR drop stays within 3% per rail,
split between its levels, and the chip's own drop comes on top.

Hand-off views
==============

Each revision is handed over with these views, built by the Makefile from a clean checkout.

======================== ================================================================
View                     Content
======================== ================================================================
RTL                      SystemVerilog of ``tlu_top`` and every module below it.
Constraints              SDC for modes ``func`` and ``shift``.
Pin order                Every pin with its edge, layer and coordinates.
Netlist                  Verilog netlist of the top with the partitions, scan inserted.
LEF                      Abstract of the block.
Liberty                  Timing views at SS, typical and FF.
SPEF                     Parasitics at each corner.
GDS                      Layout of the block.
======================== ================================================================

The 32 register files are the kit's black boxes, empty cells in the GDS. In the fetch
partition's layout, each M4 supply pin of its 16 register files carries an M4 shape of the
pin's own width, 0.144 um short of each end, on which the partition's M4-M5 vias land; a
register file's own layout, merged by the chip, has its pin metal in the same place. Their
signal pins are not drawn, and the slices draw nothing over theirs.

Figures on paths through the SRAMs rest on the macros' typical-only model and are
estimates.

Revision two
============

Revision two gives up an east strip of 10.679 um (5% of the top's width) to the texture
unit, and the die becomes 202.905 x 475.2 um (revision one: 213.584 x 475.2 um). North,
south and west pins keep their exact coordinates. East pins move 10.679 um west with the
edge, in the same order and at the same heights. No north or south pin lies in the eastmost
10.679 um of revision one, so the cut moves none of them. The netlist and the slice database are frozen, the fetch partition and
the top are placed and routed again, and every target, insertion delay included, is the
same as in revision one. A script compares the pin coordinates of the two revisions and
reports every moved pin on the north, south and west edges.

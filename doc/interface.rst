==========================
Saola-TLU interface
==========================

This is what is seen at the ports and registers of ``tlu_top``. The data formats
(descriptor, header, sub-block, pixel word and flush word) and the errors in the data are
specified in the plan, in its sections "Data formats" and "Errors in the data".

A transfer on a valid and ready pair is accepted in the cycle in which both are high at
the rising clock edge that ends the cycle. "Cycle n + k" counts rising edges of the
port's clock from that cycle.

Ports
=====

========================== ===== ===== ============ ===============================================
Name                       Dir   Width Clock        Description
========================== ===== ===== ============ ===============================================
``clk``                    in    1                  Core clock, 1,067 MHz.
``rst_n``                  in    1     async        Core reset, active low, synchronised inside.
``cfg_clk``                in    1                  Register port clock, 200 MHz, asynchronous
                                                    to ``clk``.
``cfg_rst_n``              in    1     async        Register port reset, active low, synchronised
                                                    inside.
``scan_en``                in    1     static       Scan shift enable. 0 in mode ``func``.
``scan_mode``              in    1     static       Scan mode. 0 in mode ``func``.
``scan_in``                in    24    shift        Scan chain inputs. Chain 3 shifts on
                                                    ``cfg_clk``, the others on ``clk``.
``scan_out``               out   24    shift        Scan chain outputs.
``m_axi_arvalid``          out   1     ``clk``      Read request valid.
``m_axi_arready``          in    1     ``clk``      Read request ready.
``m_axi_araddr``           out   40    ``clk``      Read address, 64-byte aligned.
``m_axi_arid``             out   7     ``clk``      Read ID.
``m_axi_arlen``            out   8     ``clk``      Constant 0 (one beat).
``m_axi_arsize``           out   3     ``clk``      Constant 6 (64 bytes).
``m_axi_arburst``          out   2     ``clk``      Constant 1 (INCR).
``m_axi_rvalid``           in    1     ``clk``      Read data valid.
``m_axi_rready``           out   1     ``clk``      High whenever the core is out of reset.
``m_axi_rdata``            in    512   ``clk``      Read data, byte 0 in bits 7:0.
``m_axi_rid``              in    7     ``clk``      Read ID of the response.
``m_axi_rresp``            in    2     ``clk``      0 (OKAY) and 1 (EXOKAY) are good, 2 (SLVERR)
                                                    and 3 (DECERR) are errors.
``m_axi_rlast``            in    1     ``clk``      Ignored.
``desc_valid``             in    1     ``clk``      Descriptor valid.
``desc_ready``             out   1     ``clk``      Descriptor ready.
``desc_data``              in    128   ``clk``      Descriptor.
``flush_ready``            out   1     ``clk``      The flush port accepts reads and releases.
                                                    High whenever the core is out of reset.
``flush_rd_valid``         in    1     ``clk``      Flush read request.
``flush_rd_half``          in    1     ``clk``      Half to read.
``flush_rd_target``        in    1     ``clk``      Target to read.
``flush_rd_word``          in    6     ``clk``      Flush word (0 to 63) of that target's tile.
``flush_rd_data_valid``    out   1     ``clk``      Read data valid, one cycle for each read.
``flush_rd_data``          out   512   ``clk``      Flush word, bits 128k+127:128k from slice k.
``flush_release_valid``    in    1     ``clk``      Release request.
``flush_release_half``     in    1     ``clk``      Half to release.
``flush_full``             out   2     ``clk``      Bit h is high while half h holds a complete
                                                    tile position.
``flush_last``             out   2     ``clk``      Bit h is high while half h holds the last tile
                                                    position of its pass. Valid while
                                                    ``flush_full[h]`` is high.
``flush_tile``             out   28    ``clk``      Bits 14h+13:14h hold the tile index of half h.
                                                    Valid while ``flush_full[h]`` is high.
``cfg_req``                in    1     ``cfg_clk``  Register access request.
``cfg_write``              in    1     ``cfg_clk``  1 for a write, 0 for a read.
``cfg_addr``               in    4     ``cfg_clk``  Register word address.
``cfg_wdata``              in    32    ``cfg_clk``  Write data.
``cfg_ack``                out   1     ``cfg_clk``  Access complete, high for one cycle.
``cfg_rdata``              out   32    ``cfg_clk``  Read data, valid while ``cfg_ack`` is high on a
                                                    read.
========================== ===== ===== ============ ===============================================

Outputs have these values while their domain is in reset and after it, until the first
transfer changes them. ``m_axi_arvalid``, ``flush_full``, ``flush_last`` and ``flush_tile`` take
these values from at most 6 ``clk`` cycles after ``rst_n`` is first sampled low. For
``flush_last`` and ``flush_tile`` the first transfer is the first descriptor accepted after the
reset.

=========================================================== ==================================
Outputs                                                     Value
=========================================================== ==================================
``m_axi_arvalid``, ``m_axi_rready``, ``desc_ready``,        0
``flush_ready``, ``flush_rd_data_valid``, ``flush_full``,
``flush_last``, ``flush_tile``
``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``        0, 6 and 1 at all times
``cfg_ack``                                                 0
=========================================================== ==================================

``m_axi_araddr`` and ``m_axi_arid`` are not specified during a reset and in the first 8
cycles after it. From then on they hold their value while ``m_axi_arvalid`` is low, so the idle
address lines do not toggle, and change only with a new request. ``flush_rd_data`` is not
specified while ``flush_rd_data_valid`` is low, nor ``cfg_rdata`` outside the ``cfg_ack`` cycle
of a read. ``scan_out`` is not specified in mode ``func``.

AXI read port
=============

The port follows the AXI4 read channels. Every read is one 64-byte beat. At most 128 reads
are outstanding, and an ID is never reused while its read is outstanding. Responses may
come in any order. ``m_axi_rready`` is high whenever the core is out of reset, so the port
never holds a response back.

For each (tile position, target) of a pass the unit reads the header line at header base
+ 64 x tile index. For each coded superblock of that line it reads the lines from payload
base + 64 x offset up to the superblock's line count, each once. It reads nothing else.
In particular it reads no payload for a clear, constant or reserved superblock, for a
coded one whose sizes add up to 0, or for any superblock of a header line whose response
was an error. A pass's reads start after its last descriptor is accepted. Reads of one
superblock's payload are issued in line order (addresses modulo 2\ :sup:`40`).
How far header reads run ahead of payload reads, and how payload reads of different
superblocks interleave, are not specified at the port.

A response whose ID has no outstanding read is not allowed, and the outcome is undefined.

Descriptor port
===============

A pass is sent as one or two descriptors, the last with bit 127 set. ``desc_valid`` may fall
before the descriptor is accepted. The port holds each
accepted descriptor in its pin register until the fetch takes it, so ``desc_ready`` is low
for at least one cycle after every accepted descriptor. It is also low in these cases:

* while the core is in reset,
* while CTRL.HOLD is 1 and the next descriptor would be the first of a pass, from at most
  four ``clk`` cycles after ``cfg_ack`` rises on the write that sets it until at most four
  ``clk`` cycles after ``cfg_ack`` rises on the write that clears it, counting from the ``clk``
  cycle in which ``cfg_ack`` rises. Once a pass's first
  descriptor has been accepted, HOLD does not keep out its last, so the pass runs to its end.

The fetch takes no descriptor of the next pass until the current pass's last header beat
has gone to the slices, which is never before the response to the pass's last header read
has arrived. After a pass's last descriptor the port therefore accepts at most one more
descriptor, and holds it with ``desc_ready`` low until then. Each tile is filled with the
clear color of its own pass.

Flush port
==========

Reads
-----

A read accepted in cycle n returns its word with ``flush_rd_data_valid`` high in cycle
n + 6, exactly. Reads are accepted in every cycle in which ``flush_ready`` is high, and
each returns exactly one word, in the order accepted.

A read of a full half, for a target of that tile position, returns the tile's word. A read
of a half that is not full (free, filling, or released) returns the current memory
contents, which are undefined, and sets ERRORS.FLUSH_EARLY. A read of a target that the
half's tile position does not have returns undefined data and sets no error.

Status
------

The halves fill alternately, starting with half 0 after a core reset, and both targets of
a tile position go to the same half. Tile positions become full in walk order. A half becomes full once every slice has written every
target of the position, and stays full until its release is accepted. ``flush_full[h]``
shows this two cycles late: a read or release accepted in cycle c finds half h full exactly
when ``flush_full[h]`` is high in cycle c + 2. A read accepted in either of the two cycles
before ``flush_full[h]`` rises therefore already returns the complete tile and sets no
error. ``flush_last[h]`` and ``flush_tile[14h+13:14h]`` are valid from the cycle in which
``flush_full[h]`` rises.

Releases
--------

A release is accepted in cycle n when ``flush_release_valid`` and ``flush_ready`` are high.
It is valid when the half is full and is the older of the full halves, that is, when the
other half is not full or became full later. Halves must therefore be released in the
order in which they became full. After a valid release the half is no longer full for reads
and releases accepted after cycle n, and ``flush_full[h]`` is low from cycle n + 3. The flush
unit must not take ``flush_full[h]`` in cycles n + 1 and n + 2 for a new tile. The half is
handed back to the fill side 5 cycles after acceptance, after every read accepted up to and
including cycle n has read the tile memory. A read of that half accepted in cycle n,
together with its release, returns the tile's word.

A release of a half that is not full, a second release of the same half, and a release of
the younger of two full halves are ignored and set ERRORS.RELEASE.

Register port
=============

Handshake
---------

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds
all four steady until the cycle in which ``cfg_ack`` is high. The access completes in that
cycle, and on a read ``cfg_rdata`` holds the data. ``cfg_ack`` is high for one cycle. A
``cfg_req`` that is high in the cycle after ``cfg_ack`` starts a new access. The handshake
makes no assumption about the ratio of the two clocks, so the port also works with ``clk``
lowered below 1,067 MHz, for example to save power. The number of cycles to ``cfg_ack`` is
not specified, and is at most 16 ``cfg_clk`` cycles while ``clk`` runs at 100 MHz or faster.
Either clock may stop while the other runs. An access to STATUS, ERRORS or TILES then completes
once ``clk`` runs again.

Registers
---------

======= ========== ========== =============================================== =====================
Address Name       Access     Content                                         Reset
======= ========== ========== =============================================== =====================
0       ID         RO         0x544C5531                                      constant
1       CTRL       RW         Bit 0 HOLD holds ``desc_ready`` low before a     0, by ``cfg_rst_n``
                              pass's first descriptor (Descriptor port).
                              Other bits read 0.
2       STATUS     RO         Bit 0 busy, bits 2:1 ``flush_full``, bit 31      0, by ``rst_n``
                              core in reset. Other bits read 0.
3       ERRORS     RW1C       Sticky error bits, listed below.                 0, by ``rst_n``
4       TILES      RO         Tile positions that have become full, modulo     0, by ``rst_n``
                              2\ :sup:`32`.
5 to 15 none       RO         Read 0.
======= ========== ========== =============================================== =====================

A write to a read-only address is ignored and completes normally. STATUS.busy is high from
the acceptance of a pass's first descriptor until its last header beat has gone to the
slices, which is after the response to the pass's last header read has arrived and before its
last tile position becomes full. ID, CTRL and addresses 5 to 15 are in the ``cfg_clk`` domain. STATUS, ERRORS and
TILES are in the core domain, and an access to them is carried to ``clk`` and back. A read
returns a value that the register held in one ``clk`` cycle during the access, so STATUS
may lag the ports.

===== ================ ==========================================================
Bit   ERRORS field     Set when
===== ================ ==========================================================
0     HEADER_AXI       A header line is released whose response was an error.
1     PAYLOAD_AXI      A payload line is released whose response was an error.
2     RESERVED_KIND    A header of kind 3 is released from a line without an AXI
                       error.
3     MALFORMED        A slice writes a malformed sub-block.
4     RELEASE          A release is ignored.
5     FLUSH_EARLY      A read of a half that is not full is accepted.
===== ================ ==========================================================

Writing 1 to a bit clears it. An error that occurs in the same ``clk`` cycle in which its
bit is cleared leaves the bit set.

Resets
======

Timing
------

Each reset acts only while its clock runs. ``rst_n`` must be held low for at least 8
``clk`` cycles, and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles and at least 3 ``clk``
cycles. The core ports
(``m_axi_*``, ``desc_*``, ``flush_*``) are not ready from at most 4 ``clk`` cycles after
``rst_n`` is first sampled low until at most 8 ``clk`` cycles after it is first sampled high,
and every part of the core is out of reset before they accept again. ``cfg_ack`` stays low
from at most 3 ``cfg_clk`` cycles after ``cfg_rst_n`` is first sampled low until at most 3
cycles after it is first sampled high. A transfer accepted in the cycles between the reset
pin falling and its port going not ready is lost.

Core reset alone
----------------

A core reset drops every outstanding AXI read. The fabric port must be reset together with
the core, so that no response to a read issued before the reset arrives after it. The
reset discards a pass in progress and any stored descriptor, empties the fetch, the slices
and the scoreboard, makes both halves free, restarts the half order at half 0, and clears
ERRORS and TILES. Tile memory contents are not reset. A flush read accepted before the
reset may or may not return its word, so a flush unit that is reset with the core must
ignore ``flush_rd_data_valid`` until it has issued a read after the reset.

During a core reset the register port keeps working. Reads of STATUS return 0x80000000,
reads of ERRORS and TILES return 0, and writes to them are dropped. Each of these accesses
completes normally. CTRL keeps its value, and HOLD still applies after the reset. An
access that falls within the synchroniser latency around the start or end of the reset
returns either the in-reset value or the live value.

In the first cycle after the core reset, with ``desc_ready`` high, a descriptor is accepted
and its pass runs normally. A release in that cycle is ignored and sets RELEASE, and a read
returns undefined data and sets FLUSH_EARLY, because no half is full.

Register port reset alone
-------------------------

A register port reset clears CTRL, so HOLD becomes 0 and ``desc_ready`` may rise a few
``clk`` cycles later. An access acknowledged before ``cfg_ack`` is held low completes, and a
write to CTRL among them is then cleared by the reset. A write to ERRORS
in progress may or may not take effect, and a write to CTRL in progress does not. The
core's traffic on the AXI, descriptor and flush ports goes on unchanged, and ERRORS and
TILES keep their values. A request held or presented in the first cycle after the reset
completes normally.

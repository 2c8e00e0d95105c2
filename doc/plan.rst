=========================
Saola-TLU specification
=========================

Design
======

Saola-TLU is the tile-buffer load unit of a shader core. It loads compressed render
targets into the core's tile memory, which the flush unit then reads. At the start of a
render pass the unit takes one 128-bit descriptor for each render target (one or two).
It walks the tiles of the pass in row-major order. For each tile it reads one 64-byte
header line that holds the four superblock headers, reads the payload of the coded
superblocks, decodes the four 16x16 superblocks in four parallel decode slices, and writes
the 32x32 RGBA8 tile into one half of a ping-pong tile memory. The flush unit reads a
finished half through a 512-bit read port and then releases it for the next tile.

The block is built in ASAP7 for the core clock of 1,067 MHz. It has about 114,000 placed
cells and 32 SRAM macros in three levels: one fetch partition (``tlu_fetch``, instance
``u_fetch``), four instances of one decode slice partition (``tlu_slice``, instances
``u_slice0`` to ``u_slice3``), and the top (``tlu_top``). Slice k always decodes
superblock k of every tile.

In normal operation a tile goes through the block as follows. The fetch reads the tile's
header line well ahead of time into its header buffer. When the tile's turn comes, the
fetch issues one AXI read for each payload line of the coded superblocks, collects the
responses in its reorder buffer, and releases the header line and then the payload lines,
in order, one 512-bit beat a cycle. The top registers each beat, turns clear headers into
constant headers with the target's clear color, and passes the beat to the slice that owns
it (a header beat goes to all four). Each slice aligns its sub-blocks, unpacks the
residuals, adds them to the bases, and writes 8 pixels a cycle (the planned
``PIXELS_PER_CYCLE``) into its quarter of the tile memory. Once every slice has finished every target of the tile position, the half is full
and the flush unit can read it.

Data formats
============

All formats are little-endian. Byte 0 of a 64-byte line is line bits 7:0, and halfword h
of a line is bits 16h+15:16h.

Pixel word
----------

A pixel is one 32-bit word with R in bits 7:0, G in bits 15:8, B in bits 23:16 and A in
bits 31:24. Clear and constant colors use the same layout.

Descriptor
----------

======== ============================================================================
Bits     Field
======== ============================================================================
39:0     Header base, a byte address. Bits 5:0 are ignored.
79:40    Payload base, a byte address. Bits 5:0 are ignored.
111:80   Clear color of the target, as a pixel word.
118:112  Tiles across minus one (1 to 128 tiles).
125:119  Tiles down minus one (1 to 128 tiles).
126      Target index (0 or 1).
127      Last descriptor of the pass.
======== ============================================================================

A pass consists of the descriptors up to and including the one with bit 127 set. It has
one or two targets. If two descriptors of a pass name the same target, the later one
replaces the earlier. The pass geometry (tiles across and down) is taken from the
descriptor with bit 127 set, and the geometry fields of the other descriptor are ignored.
Addresses are computed modulo 2\ :sup:`40`.

Header line and header
----------------------

The header line of target t and tile i is at header base + 64 x i. It holds the four
16-byte headers of the tile, with superblock k in line bits 128k+127:128k. Superblock 0 is
the top left 16x16 of the tile, 1 the top right, 2 the bottom left and 3 the bottom right.

=========== ========== ================================================================
Kind (1:0)  Name       Other fields
=========== ========== ================================================================
0           clear      None. The superblock takes the target's clear color.
1           constant   Bits 63:32 hold the color. Bits 31:2 and 127:64 are ignored.
2           coded      Bits 31:2 hold the payload offset in 64-byte lines from the
                       payload base. Bits 32+6j+5:32+6j hold the size of sub-block j in
                       halfwords (j = 0 to 15).
3           reserved   Reported as an error (see `Errors in the data`_).
=========== ========== ================================================================

The payload of a coded superblock starts at payload base + 64 x offset and takes
ceil(S / 32) lines, where S is the sum of its sixteen sub-block sizes. Each superblock's
payload therefore starts on a line, and no line holds data of two superblocks. A coded
superblock with S = 0 has no payload line.

Sub-block
---------

A superblock is a 4x4 grid of 4x4 sub-blocks, numbered in raster order, and its payload
is the sixteen sub-blocks back to back without gaps. A sub-block is a stream of halfwords
in which stream bit i is bit i mod 16 of halfword i / 16.

============================== ========================================================
Stream bits                    Field
============================== ========================================================
7:0, 15:8, 23:16, 31:24        Bases of R, G, B and A.
35:32, 39:36, 43:40, 47:44     Residual widths wR, wG, wB and wA (0 to 8).
from 48                        Sixteen residuals of R, each wR bits wide, pixel p at
                               48 + p x wR. Then sixteen of G, B and A in the same way.
============================== ========================================================

The size is 3 + wR + wG + wB + wA halfwords, so between 3 and 35. Pixel p (0 to 15, raster
order in the 4x4) of channel c is base(c) + residual(c, p) modulo 256, and a width of 0
means a residual of 0. For example, a sub-block with widths 2, 2, 2 and 0 is 9 halfwords
long and its alpha is the base for all sixteen pixels. Every sub-block is a whole number
of halfwords, so the slice's aligner shifts in 16-bit steps.

Tile memory
-----------

Each slice holds its superblock of both halves and both targets in 128 words of 256 bits,
built from four 128x64 macros (macro m holds word bits 64m+63:64m).

=================== ===================================================================
Item                Layout
=================== ===================================================================
Word address        Bit 6 half, bit 5 target, bits 4:1 sub-block, bit 0 row pair.
Word content        The 8 pixels of rows 2r and 2r+1 of the sub-block, where r is the
                    row pair.
Macro m             Row 2r + m/2 (integer division), columns 2(m mod 2) and
                    2(m mod 2) + 1, with the lower column in bits 31:0.
=================== ===================================================================

At ``PIXELS_PER_CYCLE`` = 8 a slice writes one word a cycle. At 4 it writes one row (two
macros) a cycle.

Flush word
----------

A tile of one target is read as 64 flush words of 512 bits, 16 pixels each.

=================== ===================================================================
Item                Layout
=================== ===================================================================
Word w (0 to 63)    Row w[1:0] of sub-block w[5:2] in each of the four superblocks.
Bits 128k+127:128k  Slice k, that is superblock k.
Bits 32c+31:32c     Within a slice's 128 bits, the pixel in column c (0 to 3) of the row.
Slice read          Macros 2w[0] and 2w[0]+1 at address {half, target, w[5:2], w[1]}.
=================== ===================================================================

So the pixel in bits 128k+32c+31:128k+32c of word w lies at tile column
16(k mod 2) + 4(j mod 4) + c and tile row 16(k / 2) + 4(j / 4) + w[1:0], where j = w[5:2].

Tile walk and passes
====================

The walk visits tile positions in row-major order. At each position it visits each target
of the pass in index order, target 0 before target 1. The tile index is y x across + x (14
bits), so in a pass 4 tiles across, tile (x = 2, y = 1) has index 6.

Each tile position is filled into one half of the tile memory, and all targets of the
position share that half. The halves alternate from position to position, across passes
too, starting with half 0 after a core reset. The fetch starts a position only when a half
is free. A half is full when every slice has finished every target of its position, and it
stays full until the flush unit releases it.

After the last descriptor of a pass, the fetch takes no further descriptor until the pass's
last header beat has been sent to the slices. The clear color travels with each header
beat, so a later pass can never change the color of an earlier pass's
tiles. The next pass's header reads therefore start only after the previous pass's last
header beat, so a pass boundary costs about one read latency in the fill.

Throughput
==========

The four slices decode ``PIXELS_PER_CYCLE`` pixels each per cycle, which is planned at 8.
A 1,024-pixel tile then takes 32 cycles to decode (64 at 4). The read port brings one
64-byte line a cycle. A tile reads its header line plus, for each coded superblock, its
payload rounded up to whole lines. A tile therefore takes max(32, lines read) cycles at 8
pixels a cycle, and max(64, lines read) at 4.

At 8 pixels a cycle the decode-bound rate of 32 cycles holds while a tile reads at most 32
lines, header included, that is, at most 31 payload lines. A payload of exactly 2:1 is four
superblocks of 512 bytes, 32 payload lines and 33 lines with the header, so it is
read-bound at 33 cycles and misses the requirement of one tile per 32 cycles at 2:1: the header
line makes 33 lines a tile at one line a cycle. The largest coded superblock is 16 sub-blocks of
35 halfwords,
which is 18 lines, so the slowest tile reads 73 lines and takes 73 cycles.

The reorder buffer has 128 slots, which covers about 120 cycles (112 ns) of read latency
at one line a cycle. Each read holds its slot from issue until its line has been released
to the top, so a longer latency lowers the read rate to about 128 lines per round trip.

The flush port drains 16 pixels a cycle, half the fill rate, so a stream in which the flush
unit reads every word of every tile is bound at 64 cycles a tile by the flush port. The
throughput figure of the block is the fill rate.

The testbench prints the fill rate of each rate run as a steady-state figure. It is defined
on a pass with one target as (cycle the last tile became full minus cycle the fourth tile
became full) / (tiles minus four). The first intervals of a pass carry its start. The first
tile waits for its header read and then its payload reads, and the second tile's header can
return up to the full latency of the memory (100 cycles in the testbench) after the first
one's, so the first interval of a run at 32 cycles a tile is 37 to 46 cycles. The window
starts at the fourth tile, when the header prefetch is well ahead of the walk and the reorder
buffer is filled. Every rate figure comes from a pass of 48 tiles, so the window holds 44
intervals. The read-bound run adds a second pass of 96 tiles at the memory's full latency,
more than the 64 headers that the prefetch can hold, and fails when the cycles from its
fourth tile becoming full to its last exceed one for each line read by the tiles after the
fourth (or 32 for each of those tiles, where that is more), plus 16. A header prefetch that falls behind the
payload reads shows there. The
testbench also prints each figure over the whole pass, (last full minus first full) / (tiles
minus one), with the suffix ``_from_first``, so that the start-up cost stays visible.

========================== ==================== =============================================
Figure                     Run                  Measures
========================== ==================== =============================================
``tile_cycles``            ``test=workload``    Steady-state cycles a tile. The flush model
                                                reads a sample of each half and releases it
                                                as soon as it is full. The run reads at most
                                                32 lines a tile, includes uneven tiles (18 +
                                                4 + 4 + 4 payload lines), and states its
                                                compression. Goal at most 32.
``unequal_tile_cycles``    ``test=unequal``     The same figure on tiles of 17 + 4 + 4 + 4
                                                payload lines. The run fails above 32.
                                                Part of the open goal (Credits).
``tile_cycles_2to1``       ``test=ratio2to1``   The same figure on tiles of exactly 2:1.
                                                A miss of the requirement's 32: 33 lines
                                                a tile.
``drain_tile_cycles``      ``test=drain``       The same figure while the flush model reads
                                                and checks every word of every half at the
                                                full port rate. Bound at 64 by the flush
                                                port.
``readbound_tile_cycles``  ``test=readbound``   The same figure on tiles of 49 to 73 lines.
========================== ==================== =============================================

Measured: see runs/.

Two cases miss the requirement of one tile per 32 cycles. The steady-state workload figure is
32.07 to 32.14, and tiles of 17 + 4 + 4 + 4 payload lines take 32.02 to 32.09: the open
throughput goal, whose cause is given under Credits. At exactly 2:1 a tile reads 33 lines, its
header line and 32 payload lines, at one line a cycle, so it takes at least 33 cycles: 33.00 at a
fixed memory latency and 33.14 to 33.18 at some memory timings with the latency uniformly random
from 20 to 100 cycles.

Units
=====

Fetch partition
---------------

The fetch holds the descriptors of both targets, walks the tiles, prefetches header lines
up to 64 lines ahead into the header buffer, generates payload addresses, issues the AXI
reads and reorders the responses.

Every read is one 64-byte beat. The 7-bit AXI ID is the index of a 128-slot ring that
header and payload reads share in issue order, and an ID is reused only after its slot has
been released. A header response goes to the header buffer together with its error flag,
and the release pointer skips its slot. A payload response is written into the reorder
buffer at the slot given by its ID, together with its error flag, and the lines are
released in slot order. Each released beat carries its tile, target and slice.

The output to the top is one 512-bit beat a cycle. For each (tile position, target) the
fetch releases the header beat, carrying all four headers and the target's clear color,
and then that tile's payload lines. A header line that came back with an AXI error gets no
payload reads. Nor does a constant, clear or reserved superblock.

Payload reads of one (tile position, target) are interleaved in proportion to the coded
superblocks' line counts. The next read goes to the superblock that is furthest behind,
that is, the one with the smallest (2 x issued - 1) / lines, with ties to the lower index.
For payloads of 18, 4, 4 and 4 lines the order is 1 2 3 0 0 0 1 2 3 0 0 0 0 0 1 2 3 0 0 0
0 1 2 3 0 0 0 0 0 0. Because release is in order, a long run of one slice's lines would
stop the release at that slice's credits while the other slices starve. The proportional
order feeds each slice at the rate it decodes.

Each line is placed half a line's share earlier than its place in the proportion, because a
slice needs its first two lines as soon as it starts a superblock whose first sub-block
crosses a line. The first line of every superblock therefore goes first, the shortest
superblock's first. With the earlier rule, (2 x issued + 1) / lines, the second line of a
4-line superblock was released about 12 cycles into the step, and its slice waited for it
at the start of some tiles.

The proportional order assumes that a slice consumes its lines evenly over its 32 cycles. A
superblock whose first sub-blocks are large needs its early lines sooner, and such a tile
can take a cycle or more beyond 32. We also built and measured an earliest-deadline order,
in which line j of superblock i is due when its slice starts the sub-block that holds
halfword 32 x j, taken from the header's sizes. It removed the longest such interval but
added 14% to the fetch's cells (two tables of sub-block boundaries and the prefix adders),
still left single 33-cycle intervals at some memory latencies, and made ``test=unequal``
fail at one seed. It was not adopted. The measured effect of both orders is given under
Credits below.

Credits
-------

Flow control is by credits, counted in the fetch at the release point. The fetch holds 6
credits for each slice, one per input FIFO entry. A payload beat takes one credit of its
slice and a header beat takes one credit of each slice. A slice pulses a pop for every
entry it removes from its FIFO, and the top registers the pops and relays them to the
fetch, where each returns one credit. The top never stalls a beat, because the fetch
releases a beat only when its slice has room.

A second credit counter holds 2 tile credits, one for each half. The first header beat of
a tile position takes one, and the top returns it when the flush unit's release of a half
takes effect.

The FIFO depth is set by the credit loop. A credit comes back 5 to 6 cycles after the
release decision that spent it. The beat passes the fetch's read stage and output register,
the top's distribution register and the slice FIFO, and the pop passes the slice's pop
register and the top's relay register, where the fetch counts it in the cycle it arrives. A
17-line superblock beside three of 4 lines takes a line about every 2 cycles, and the
proportional order sends it runs of up to 5 lines, or 7 across a tile boundary with the
header beat. With four entries its slice waited for credits, so uneven tiles took 34.8
cycles. The table gives the figures of ``signoff run signoff/tlu_top.toml --only
design,bench`` (seed 1) for each step of the change.

================= ========================== ================= ================= ==================
FIFO and credits  Issue order                ``test=unequal``  ``test=workload`` ``test=ratio2to1``
================= ========================== ================= ================= ==================
4                 (2 x issued + 1) / lines   34.80             33.29             33.87
6                 (2 x issued + 1) / lines   32.73             32.45             33.87
6                 (2 x issued - 1) / lines   32.33             32.39             33.87
================= ========================== ================= ================= ==================

The figures in the table above are over the whole pass, on the earlier runs of 16 and 32
tiles. With six entries and the proportional order, every interval of ``test=unequal``
after the first was 32 cycles. The first interval was 37 cycles, and 41 in
``test=workload``, because the memory model returned the second tile's header after 98
cycles against 59 for the first. ``test=workload`` also had one later interval of 35 cycles,
at a tile whose superblock 2 starts with large sub-blocks and needs lines faster than its
quarter of the bus brings them. The steady-state window leaves out the pass start.

The next table gives the steady-state figures and, after the slash, the figures from the
first tile, on the present runs of 48 tiles. Seed 1 is the sign-off run, ``signoff run
signoff/tlu_top.toml --only design,bench``. Seeds 2 to 6 are the same testbench with
``+verilator+seed+N``, which changes the memory model's latencies. The rows of the deadline
order come from a build of that fetch RTL outside the repository, with the same testbench.

==== ============= =============== =============== =============== =============== ===============
Seed Issue order   ``workload``    ``unequal``     ``ratio2to1``   ``drain``       ``readbound``
==== ============= =============== =============== =============== =============== ===============
1    proportional  32.14 / 32.45   32.00 / 32.38   33.02 / 33.32   64.00 / 63.77   60.95 / 61.38
1    deadline      32.02 / 32.32   32.00 / 32.26   33.11 / 33.38   64.00 / 63.77   60.93 / 61.53
2    proportional  32.07 / 32.15   32.00 / 32.06   32.98 / 33.04   64.00 / 63.77   60.93 / 61.30
2    deadline      32.02 / 32.02   32.00 / 32.00   33.02 / 33.15   64.00 / 63.77   60.93 / 61.38
3    proportional  32.07 / 32.13   32.00 / 32.06   32.98 / 33.19   64.00 / 63.77   60.93 / 61.30
3    deadline      32.00 / 32.06   32.00 / 32.04   33.07 / 33.11   64.00 / 63.77   61.09 / 61.51
4    proportional  32.09 / 32.57   32.00 / 32.47   32.98 / 33.53   64.00 / 63.77   60.93 / 61.43
4    deadline      32.00 / 32.49   32.02 / 32.49   33.02 / 33.51   64.00 / 63.77   60.93 / 61.40
5    proportional  32.14 / 33.34   32.00 / 33.30   33.14 / 34.43   64.00 / 63.83   60.93 / 62.02
5    deadline      32.00 / 33.26   32.00 / 33.21   33.05 / 34.36   64.00 / 64.23   60.93 / 62.02
6    proportional  32.09 / 32.17   32.00 / 32.17   32.98 / 33.06   64.00 / 63.77   61.00 / 61.40
6    deadline      32.00 / 32.09   32.00 / 32.06   33.02 / 33.19   64.00 / 63.77   61.00 / 61.45
==== ============= =============== =============== =============== =============== ===============

The design keeps the proportional order. Its steady-state workload figure is 32.07 to 32.14
over seeds 1 to 6, above the goal of 32, because a few intervals of the window take 33 to 35
cycles at tiles whose superblocks start with large sub-blocks. ``test=unequal``'s one
generated case is at 32.00 at every seed; on one-target passes of 48 tiles whose 17 + 4 + 4 + 4
payload lines hold sub-blocks of sizes that vary within each superblock, with the memory
returning one line a cycle at a latency uniformly random from 20 to 100 cycles (or fixed at 44
or 67) and the flush unit reading one word of each half, the figure is 32.02 to 32.09, with
single 33-cycle intervals. The deadline order brings the workload figure to 32.00 at seeds 3
to 6 and
32.02 at seeds 1 and 2, where one interval of the window is 33 cycles, and ``test=unequal``
then fails at seed 4 (32.02, one interval of 33 cycles). The cause of these single 33-cycle
intervals under the deadline order has not been traced. They move with the memory latencies (at
seed 1 a maximum latency of 80 cycles removes it, and one of 60 moves it to another tile),
so they depend on arrival times and not on the issue order alone. At exactly 2:1 the release
carries 33 beats a tile, and on passes of 48 tiles of four 512-byte superblocks the
steady-state figure is 33.00 at a fixed latency and 33.14 to 33.18 at some memory timings with
the latency uniformly random from 20 to 100 cycles.

Decode slice
------------

The slice has an input FIFO of six lines followed by the aligner. The aligner keeps a
two-line window and also reads the FIFO head as a third line, because a 35-halfword
sub-block that starts at halfword 30 or 31 reaches into a third line. The current
sub-block always starts in the window's first line, so the aligner selects 560 bits at one
of 32 halfword positions over 67 halfwords (1,072 bits). It waits for the FIFO head only
when the sub-block needs it, and it never waits for a line beyond its superblock's
payload. The residual unpack extracts 4 x ``PIXELS_PER_CYCLE`` residuals of width 0 to 8,
the reconstruction adds them to the bases, and the slice writes 256 bits a cycle into its
tile memory. A constant superblock writes its color at the same rate. The slice steps
through the payload by the sizes in the header, so a malformed sub-block never puts it out
of step with the fetch. When its last word is written the slice reports the superblock
done to the top.

The flush read reads two of the slice's four macros (128 bits) a cycle. The aligner and
the unpack are the widest logic in the design.

``tlu_slice`` has one parameter, ``PIXELS_PER_CYCLE``, on which no port's width depends. The
partition is built at its default of 8, which is also the value in the top. Every port is on
``clk``. The testbench also runs with the slices at 4 (``scripts/bench_width4.sh``, in CI):
every run of the bench, on a copy of the top's RTL that gives each slice instance 4, with a
decode bound of 64 cycles a tile in place of 32 in the read-bound and uneven-tile checks
(``+tile_decode_cycles=64``).

====================== ========= ===== =======================================================
Port                   Direction Width Meaning
====================== ========= ===== =======================================================
``clk``                in        1     Core clock, also the clock of the four macros.
``rst_n``              in        1     Synchronous reset, active low, synchronised to ``clk``
                                       in the top.
``scan_en``            in        1     Scan enable.
``scan_mode``          in        1     Scan mode.
``scan_in``            in        4     Scan chain inputs, one for each chain.
``scan_out``           out       4     Scan chain outputs, one for each chain.
``slice_id``           in        2     Index k of the slice, which selects header k of a
                                       header line.
``in_valid``           in        1     A beat is present.
``in_data``            in        512   Header line or payload line.
``in_header``          in        1     The beat is a header line.
``in_target``          in        1     Target of the superblock (header beats only).
``in_half``            in        1     Tile memory half of the superblock (header beats only).
``in_position_last``   in        1     The superblock belongs to the last target of its tile
                                       position (header beats only).
``in_pop``             out       1     One FIFO entry has been removed, which returns one
                                       credit.
``done_valid``         out       1     A superblock has been written.
``done_half``          out       1     ``in_half`` of that superblock.
``done_position_last`` out       1     ``in_position_last`` of that superblock.
``error_pulse``        out       1     A malformed sub-block has been written.
``flush_valid``        in        1     Flush read request.
``flush_half``         in        1     Half to read.
``flush_target``       in        1     Target to read.
``flush_word``         in        6     Flush word w (0 to 63).
``flush_data``         out       128   The slice's 128 bits of flush word w.
====================== ========= ===== =======================================================

The input takes at most one beat a cycle and has no ready, so the slice takes every beat on
which ``in_valid`` is high. Flow control is by the credits described under `Credits`_. Each of
the six FIFO entries is one credit, a beat takes one, and the slice returns one with an
``in_pop`` pulse in the cycle after it removes an entry. A beat may be sent in a cycle only
while the beats sent before that cycle, less the ``in_pop`` pulses up to and including it,
number fewer than six. A beat or flush read in a cycle with ``rst_n`` low is dropped, and the
FIFO is empty after reset, so the sender's credits restart at six.

For each superblock the sender sends a header beat and then, for a coded superblock, its
ceil(S / 32) payload lines, all before the next header beat. A header beat carries the whole
512-bit header line, of which the slice uses line bits 128k+127:128k with k = ``slice_id``,
and of those only the kind (bits 1:0) and bits 127:32. Kind 2 is decoded as coded and every
other kind as constant, because the top has already rewritten clear and reserved headers. A
header beat and each payload line take one FIFO entry each and give one ``in_pop`` pulse
when they leave the FIFO. ``in_header`` and ``in_data`` are sampled with every beat.
``in_target``, ``in_half`` and ``in_position_last`` are taken from the header beat for the
whole superblock and are ignored on payload beats.

``done_valid`` pulses once for each superblock, in the order of the header beats, in the
cycle after the write of the superblock's last tile memory word. In that cycle ``done_half``
and ``done_position_last`` take the ``in_half`` and ``in_position_last`` of its header beat,
and they hold them until the next ``done_valid``. The unpack spends 16 / ``PIXELS_PER_CYCLE``
cycles on each sub-block, so the pulses are at least 32 cycles apart at 8 pixels a cycle.

``error_pulse`` pulses once for each malformed sub-block of a coded superblock (the two
malformed cases of `Errors in the data`_), in the cycle after the write of that sub-block's
last word. A superblock with three malformed sub-blocks gives three pulses, and a constant
superblock gives none. The pulses of a superblock come after the previous superblock's
``done_valid`` and before its own, or in the same cycle as its own when sub-block 15 is
malformed.

A flush read is taken in every cycle in which ``flush_valid`` is high, with ``flush_half``,
``flush_target`` and ``flush_word`` sampled in the same cycle. Its data is on ``flush_data``
exactly 3 cycles later, after the slice's address register, the SRAM read and the slice's
data register, and stays there until the data of the next read. For word w the slice reads
macros 2w[0] and 2w[0]+1 at address {half, target, w[5:2], w[1]} and returns them in bits
63:0 and 127:64. That is row w[1:0] of sub-block w[5:2], with column c in bits 32c+31:32c
(see `Flush word`_).

``slice_id`` is tied in the top to the slice's index (0 for ``u_slice0`` to 3 for
``u_slice3``) and never changes. Either ``scan_en`` or ``scan_mode`` opens every clock gate
of the slice. ``scan_in`` and ``scan_out`` carry the slice's four chains, chains 4k + 8 to
4k + 11 of the block (see `Scan`_). The chains are stitched after placement, so in the RTL
``scan_in`` is unused and ``scan_out`` is 0.

Top
---

The top registers every interface at its pins. The payload distribution registers the
fetch's beat once, rewrites the headers, drives the common 512-bit bus to all four slices
and raises the valid of the beat's slice (all four for a header beat). The header rewrite
turns a clear header into a constant header with the clear color carried by the beat, and
a reserved header, or every header of a line that came back with an AXI error, into a
constant header with color 0. The slices therefore see only constant and coded headers.

The tile-half scoreboard keeps each half free, filling, full or releasing, and drives the
flush port's status outputs. The flush read port registers each request at the pins, sends it to
all four slices, and returns 128 bits from each. The register port runs on ``cfg_clk``,
with synchronisers for everything that crosses to the core. Reset synchronisers, clock
gates and SRAMs are behind wrapper modules.

Errors in the data
==================

The block always finishes a pass, whatever the data. Every superblock is written in full,
so every half still becomes full. Each case sets a sticky bit in the ERRORS register
(see the interface specification).

==================================== ===================================== ==============
Case                                 Pixels written                        Error bit
==================================== ===================================== ==============
Reserved kind (3) in a header        That superblock is constant color 0.  RESERVED_KIND
                                     No payload is read for it.
Header line returned with an AXI     All four superblocks of that tile     HEADER_AXI
error response                       and target are constant color 0. No
                                     payload is read for the line.
Payload line returned with an AXI    The superblock is decoded from the    PAYLOAD_AXI
error response                       data as returned.
Sub-block with a size of 0, 1 or 2   All 16 pixels are color 0. The slice  MALFORMED
                                     advances by the stated size.
Sub-block with a width above 8, or   All 16 pixels take the base color     MALFORMED
a size that is not 3 + the sum of    (residuals taken as 0). The slice
its widths                           advances by the stated size.
==================================== ===================================== ==============

The fetch keeps the error flag of each header line in the header buffer and that of each
payload line in its reorder slot. The top sets HEADER_AXI when it rewrites the header beat
and PAYLOAD_AXI when the failed line is released. A payload line count is always
ceil(S / 32) of the stated sizes, so the fetch and the slice agree on it even when the
sizes are wrong. A stated size can be up to 63 halfwords, and the slice skips the unused
part. A size of 0, 1 or 2 takes precedence over the other malformed cases.

Memories
========

=================== ====================== ===== =========================== ==========
Use                 Macro                  Count Organisation                Level
=================== ====================== ===== =========================== ==========
Header buffer       fakeregfile_64x64      8     64 lines x 512 bits         fetch
Reorder buffer      fakeregfile_128x64     8     128 lines x 512 bits        fetch
Tile memory quarter fakeregfile_128x64     4     128 words x 256 bits        each slice
=================== ====================== ===== =========================== ==========

All 32 macros are 1R1W with separate read and write clocks, both on ``clk``, which makes
64 SRAM clock pins. They sit behind one wrapper module with our own model. A read is
synchronous, and reading a word in the cycle it is written is never done in legal use (the
model returns an unknown value). The kit gives only a typical view of the macros (218 ps
clock to output, 50 ps setup), which sign-off derates by 10%. Every timing figure on a
path through an SRAM is therefore an estimate. The macros' pins are all on their west edge,
on M4.

Clocks, resets and modes
========================

============ ================================== =========== ===============================
Clock        Mode ``func``                      Mode        Source
                                                ``shift``
============ ================================== =========== ===============================
``clk``      0.937 ns (1,067 MHz)               10 ns       Core clock pin, mid-north
``cfg_clk``  5.0 ns (200 MHz), asynchronous     10 ns       Register port, east
             to ``clk``
============ ================================== =========== ===============================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5% OCV derates. Setup
is closed at SS (0.63 V, 100 C) and hold at SS and FF.

``rst_n`` resets the core domain and ``cfg_rst_n`` the register port. Each passes through
a two-flop synchroniser in its own domain. The kit's scan flop has no reset pin, so every
flop that needs a reset has a synchronous one, and a reset acts only while its clock runs.
The synchronised core reset passes two more register stages in the top and enters each
partition, which may register it once more. The first stage is shared. The second has one
register for each destination (the fetch partition, each slice, and the top's north,
distribution and south strips), placed next to what it resets, so no reset net spans the
die and every destination sees the same latency. The flush port's half-state pin registers
(``flush_full``, ``flush_last``, ``flush_tile``) take the distribution strip's stage rather than
the south strip's, because their synchronous reset folds into the logic at their D inputs,
which sits beside the scoreboard that feeds them (revision two's run 409 had that reset run from
the south edge to the scoreboard and back, 3.8 ps short of setup). The clock-gate wrapper opens on the function's
enable, the domain's synchronised reset or the test enable, so that a synchronous reset
reaches the registers behind every gate. SRAM contents are not reset.

Control registers cross from ``cfg_clk`` to ``clk`` as quasi-static values through
synchronisers. Status and counters come back through a request and acknowledge handshake.
Each reset alone leaves the other domain running. A core reset drops every outstanding AXI
read, empties the fetch, the slices and the scoreboard, and clears the core's error bits
and tile counter, while the register port keeps working and CTRL keeps its value. A
register port reset clears CTRL and abandons an access in progress, while the core's
traffic goes on. The outcome at each port is specified in the interface specification.

Mode ``func`` is normal operation, with ``scan_en`` and ``scan_mode`` at 0. Mode ``shift``
holds ``scan_mode`` at 1, leaves ``scan_en`` an input with its shift budget, and runs both
clocks at 100 MHz. Clock gates are
ICG cells whose test enable is ``scan_en`` or ``scan_mode``, so they are open in shift. The
flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that shift paths through
gated registers get hold repair, because OpenSTA passes no edge through an ICG whose test
enable is held at 1. The sign-off modes then hold them by case analysis: both in ``func``,
``scan_mode`` alone in ``shift``.

Scan
====

Every flop is on a scan chain and the SRAMs are not. Each partition has four chains
stitched by location after placement, and the top has four of its own, 24 in all. The
chains use ports ``scan_in[23:0]`` and ``scan_out[23:0]`` on the east edge.

============ ==========================
Chains       Level
============ ==========================
0 to 3       ``tlu_top``
4 to 7       ``u_fetch``
8 to 11      ``u_slice0``
12 to 15     ``u_slice1``
16 to 19     ``u_slice2``
20 to 23     ``u_slice3``
============ ==========================

Chain 3 holds the register port's flops and shifts on ``cfg_clk``, and every other chain
shifts on ``clk``, so no chain crosses between the clocks. No chain ends on a synchroniser's
first stage. The kit's scan flop has only an inverted output, so data can invert along a
chain. Chain lengths are balanced within each level.

Flush read pipeline
===================

A flush read passes six register stages: the pin register, the slice's address register,
the SRAM read, the slice's data register, the strip register and the output register. Its
data therefore leaves the block exactly 6 cycles after acceptance. Each slice has its own
copy of the pin register and its own strip register, both in the channel or strip just south
of the slice, so the request reaches every slice and the data leaves it over a short wire,
and the 280 um down the stack of slices falls into the pin and output stages. The
requirement allows at most 8 cycles, counting port registers and the SRAM read, so two
spare stages are kept for a repeater stage if the placed wire needs one. The latency never
exceeds 8.

A release of a half waits for the same depth before the half is handed back to the fill
side. It is delayed through the three stages up to and including the SRAM read plus the
two spare stages, so it takes effect 5 cycles after acceptance, after every read accepted
before or with it has read the SRAM.

Floorplan
=========

The outline is about 2:1 with the long axis north to south. The slices are stacked along
it, so the 512-bit payload bus runs straight down on M7 over them, and each slice's flush
data runs straight down to the south edge. Coordinates below have their origin at the
south-west corner of the die.

====================== ========================================== ============= ============
Region                 Content                                    Size (um)     y (um)
====================== ========================================== ============= ============
Die                                                               178 x 357     0 to 357
North port strip       AXI port registers                         178 x 8       349 to 357
``u_fetch``            18,000 cells, 16 macros, at 50%            172 x 79      270 to 349
Distribution strip     Payload register, header rewrite,          178 x 10      260 to 270
                       scoreboard
``u_slice0``           21,000 cells, 4 macros, at 46%             163 x 56      204 to 260
Channel                Clock, repeaters, flush registers of the   163 x 8       196 to 204
                       slice above, reset stage of the slice
                       below
``u_slice1``                                                      163 x 56      140 to 196
Channel                                                           163 x 8       132 to 140
``u_slice2``                                                      163 x 56      76 to 132
Channel                                                           163 x 8       68 to 76
``u_slice3``                                                      163 x 56      12 to 68
South port strip       Flush port registers, register port,       178 x 12      0 to 12
                       core registers
East column            No cells (kept for revision two)           12 x 248      12 to 260
====================== ========================================== ============= ============

The partitions start at x = 3 um. The slices end at x = 166 um, where the east column
begins, and the fetch ends at x = 175 um. The strip west of the partitions was planned as a
plain channel 3 um wide, and is 8.64 um as built. The heights add up to
8 + 79 + 10 + 4 x 56 + 3 x 8 + 12 = 357 um.

Every macro has its pins on its west edge, so macros stand in pairs, the west one
mirrored, with both pin edges facing a common channel of logic. In the fetch, four columns
of pairs hold the reorder buffer along the south edge, next to the distribution strip that
takes its lines, and the header buffer along the north edge. Lanes 2p and 2p + 1 (bits
128p to 128p + 127 of a line) share column p, so a lane's data and pins stay in one
channel. In each slice the four macros stand on the south edge, under the flush data path,
in two pairs at a quarter and three quarters of the width, each facing a 20 um channel.
Pair 0 holds macros 0 and 2, which give the slice's flush data bits 63:0, and pair 1
holds macros 1 and 3, which give bits 127:64.

The die as built follows the partitions' outlines from runs 016 and 017: 213.584 x 475.2 um,
with 8.64 um channels between the slices and west of all partitions, and a 14 um east column
(runs 105 and 107). No row reaches into the eastmost 5%
of the width, which revision two gives away, so the east column holds no cells. The register
port sits at the east end of the south strip, where the flush port leaves room, because the
east end of the distribution strip is crowded with the payload bus. For global placement the
top's logic is fenced into the strip next to its ports. Each slice's flush read register and
strip register sit in the channel or strip just south of it, and each slice's last reset
stage in the band just north of it, beside its reset pin. Repair and clock buffers may go on
any row.

The utilization targets apply to the final routed layout: cells after scan, clock tree and
repair, taps, and macros by their LEF outline, over the core, fill excluded.

Pins
----

============ =============================================== ======= ======= ==============
Edge         Ports                                           Pins    Layer   Placement
============ =============================================== ======= ======= ==============
North        ``m_axi_*``, ``clk``, ``rst_n``                 588     M5      ``clk`` at
                                                                             x = 106.8 um,
                                                                             ``rst_n``
                                                                             beside it
South        ``flush_*``                                     557     M5      slice k's 128
                                                                             data bits
                                                                             below its data
                                                                             path
West         ``desc_*``                                      130     M4      height of the
                                                                             fetch
East         ``cfg_*``, ``scan_*``                           123     M4      heights of the
                                                                             strips and
                                                                             channels
============ =============================================== ======= ======= ==============

No north or south pin lies in the eastmost 5% of the width (x above 202.9 um of revision one's 213.584 um). The east
pins sit at the heights of strips and channels so that their nets never cross a slice: each
slice's scan chains in the band below it, the fetch partition's in the north strip, the
register port with the top's chain 3 and slice 3's chains at the south strip, and
``scan_en``, ``scan_mode`` and the top's chains 1 and 2 at the distribution strip. The descriptor pins sit at the height of the fetch partition, and their port
registers in the west channel between them and the partition's own descriptor pins. That
channel is 8.64 um wide: at 3 um its 170 vertical tracks could not take the 260 nets that
run from the pins to registers in a strip and back up to the partition.

Partitions route on M1 to M6, with signal pins on their edges on M4 and M5 and power pins
on M6. The top routes signals up to M7 and uses M8 and M9 for power only. Plain top
channels are at most 10 um wide. The top's own logic sits in the strips, apart from the
flush and reset registers placed next to each slice.

Partition port budgets
----------------------

Partition port budgets follow the method of "The Logic Design Environment of Chip
Multiprocessor Merlot", Section 8. Each partition is a unit whose ports are joined by
global wires. The wire delay of each port path is estimated from this floorplan, the
budget of each unit is what remains of the period, and the budgets go into each
partition's constraints as input and output delays. After the top's trial placement the
wire estimates are taken again from the placed design and the budgets are fed back. The
units here are far below the size at which that method keeps its wire estimates accurate,
since the whole die is 0.18 x 0.36 mm.

Every partition crossing is registered at both ends, with only wire, buffers and at most a
few gate levels of the top's logic between. The longest crossings are about 200 to 300 um
of M7: the payload bus from the distribution strip to ``u_slice3`` and the flush request
from the south strip to ``u_slice0``. The budget of each partition port, with the top's
share itemised, is derived in flow/budgets.rst and applied in each partition's
constraints.

The top is timed against the partitions' Liberty views, and these are optimistic at a
crossing. OpenSTA's ``write_timing_model`` ignores the 5% derate, and the views are written
with no input driver, so a setup arc leaves out the late data and early clock inside the
partition and the slew that the top's driver brings. On the worst crossing of run 113 the
fetch partition's arc was 401.8 ps where flat timing needs 466.1 ps (64.6 ps: 42 ps of derate,
23 ps of slew). The top's repair therefore derates the partitions' setup arcs by 16%, and
crossings are judged by flat timing of the whole hierarchy.

Clock tree
==========

The tree starts at the ``clk`` pin and runs south down the middle of the die as a trunk of
large LVT repeaters: one at the pin, one in the distribution strip, one in channel 2, one in
channel 3 and one in the south strip. A repeater costs more delay than 90 um of M7, so the
trunk hops over the fetch partition and then over two slices at a time, and each partition
gets a tap buffer beside its clock pin, slices 1 and 3 on the passing wire in their channels.
Each partition builds its own tree from its clock pin.

The limit is 590 ps of insertion delay from the block's clock pin to every flop and every
SRAM clock pin, through the partitions. Measured on their routed netlists at SS with the clock
pin driven by the top's tap cell, the slice's own tree (after its ECO) reaches its flops and
SRAM pins 215 to 288 ps after the slice's clock pin, and the fetch partition's 237 to 302 ps
(``flow/tlu_top/partition_latency.tcl``). Driven by the BUFx2 that the partitions' own
constraints put on every input, the same trees read about 65 ps later, and a top balanced on
that clocked the partitions before its own registers. Skew is at most 100 ps across all flops and all 64 SRAM clock pins, and a
slice alone spans 80 ps, so every partition is centred on the same middle arrival. The stock
tree builder puts SRAMs on a separate macro tree that lands about 150 ps away from the flops
on this kit, so inside each partition the SRAM clock pins are disconnected before clock tree
synthesis and hung on leaves of the register tree afterwards.

The top's own flops hang on one branch buffer in each strip and channel, and each clock gate
on a branch of its own, because the tree builder does not balance a gated tree against a free
one. It builds only the leaf trees below those branches. Delay buffers then go ahead of every
partition tap and every branch until the middle of each group's arrivals is within a delay
buffer of the latest middle, which in run 113 is the flush output gate's group in the south
strip. Trunk wires are estimated with the M7 values
because they cross the partitions on M7.

The groups are balanced at SS only, and a path shrinks from SS to FF by the ratio of what it is
made of: cells by 1.5 to 2, wire hardly at all. The trunk reaches the south in long M7 hops (180 um
from the distribution strip to channel 2, about 40 ps of wire delay at SS and at FF alike in run
402), while the groups near the ``clk`` pin reach the same delay at SS through chains of delay
buffers, so such a group comes early at FF: on flat timing of run 115 the read data port's
registers, behind a chain of seven BUFx2 in RVT, came at 237.9 ps at FF and slice 3's register
files at 340.8 ps, 102.9 ps apart (97.5 ps at SS); in revision two (run 402) at 237.8 and
359.9 ps, 122.1 ps apart (86.1 ps at SS).

Two measures answer this. The ECO's check round trims the groups named in
``flow/LEVEL/fast_trim.txt`` at FF (``flow/tlu_top/eco_fast_trim.tcl``): the last delay buffer of
such a group takes slower cells until its registers come no earlier than the latest sink less
100 ps and a few ps to spare, and the constraints are read again, since the port budgets count
from a register at the mean arrival. With RVT cells each step costs about three times as much at
SS as it gains at FF; it brought revision one to 97.8 ps (run 116). In revision two slices 1 to 3
came 9 to 19 ps later at FF than in revision one, so about 1,000 of the top's registers would have
had to move, and the descriptor port's would then have left the port skew limit at SS. Revision
two's chains are therefore of BUFx4 in SLVT (``TOP_CLOCK_DELAY_CELL`` in
``flow/tlu_top/stages.mk``), whose delay falls from SS to FF by 1.49 at a chain's light load
against 1.74 for BUFx2 in RVT (``scripts/corner_ratio.py 15 0.3``): for the same delay at SS a
chain comes about 15% later at FF, 20 to 35 ps for the top's long chains, and the partitions' taps
get the same cells. The clock stage's trim tries every SLVT kin of such a chain's last cell and
keeps the nearest, and the fast trim takes the kin that reaches its floor earliest at SS. On flat
timing of run 405's routed database before its ECO the skew was 83.3 ps at SS and 84.9 ps at FF,
with nothing left for the fast trim to do (runs/405-tlu_top_r2-clock.rst). Revision one kept
its RVT chains, with which runs 116, 117 and 124 passed, until run 125 came to 105.1 ps at FF
(the north strip's reset register at 240.0 ps, outside the trimmed groups) and the read data
port's trim, 10.7 ps later at SS, left that port's AXI inputs 5.1 ps short of hold at SS on flat
timing. Since run 126 revision one's chains are of BUFx4 in SLVT as well, and its fast trim lists
revision two's seven groups (``flow/tlu_top/fast_trim.txt``).

The ECO's first round splits each clock leaf whose far pins see over 50 ps of slew at TT, and
gives every group of sinks a buffer at its centre on the leaf's parent net. A group far from the
parent then hangs at the end of a long wire. In run 127 ``slice_rst_n[0]``, at the west end of the
distribution strip, was left alone behind its split buffer 135 um from the parent, whose input
then saw 168 ps of slew, and it came at 550.9 ps at SS, 108.0 ps after the earliest sink. The
check round therefore first swaps the clock drivers named in ``flow/LEVEL/clock_drivers.txt`` to
another cell of the same footprint (``flow/tlu_top/eco_clock_drivers.tcl``). Revision one's file
names that register. Its split buffer as an SLVT BUFx8 brings it from 551.6 to 516.1 ps at SS on
the check round's timing, and the skew on flat timing to 79.0 ps (run 128). Revision two has no
such file.

How far the cells alone go is read from the platform's Liberty (``scripts/corner_ratio.py``: rise
delay at 20 ps of input slew and 1 fF for each unit of drive; at a chain's light load, 15 ps and
0.3 fF). BUFx2's delay falls from SS to FF by a factor of 1.77 in RVT, 1.70 in LVT and 1.64 in
SLVT, BUFx4's by 1.74, 1.63 and 1.55 (1.72, 1.59 and 1.49 at light load), the HB delay cells' by
1.67 to 1.97, and the trunk's BUFx24 in LVT by 1.56. The trunk stays in LVT: a lower ratio there
would make the south, which passes more trunk repeaters, later at FF still.

Sign-off also holds every register on a port path close to the mean clock arrival at each
corner. The top's port registers on all four edges are balanced to the same middle, budgeted
at plus or minus 30 ps at SS and FF. The SRAM clock pin loads come from the typical-only
view, so skew figures that include SRAM pins are estimates.

Measured: see runs/.

Power grid and IR drop
======================

The power grid is M8 and M9 straps over the whole die, joined through M7 to the
partitions' M6 power pins. The M7 straps are 0.16 um wide, one every 2.16 um, VDD and VSS in
turn, so that every routing cell of the global router keeps M7 tracks for the signals that
cross the partitions. Such a strap has 2.5 ohm/um, so M8 comes often: 0.8 um straps every
5.4 um for each net, and M9 1.6 um straps every 10.8 um. The partitions draw 335 mW of the
block's 343 mW, and with M8 every 21.6 um the pins of the fetch partition sat 2.8% below the
supply. The static IR drop limit of 3% per rail is split between the
levels, because their drops add. The top takes 2% and each partition 1%. For the analysis
each 128x64 macro draws 3 mW and each 64x64 macro 2 mW, which is 40 mW in the fetch,
12 mW in each slice and 88 mW in all. The logic's power comes from the activity of the
``test=workload`` run.

Sign-off's IR check gives each partition its power at the middle of each of its supply pins,
about 12 mA at one point of a 0.288 um M6 row in the fetch partition. With the top's vias where
the straps above put them, 1.5 and 2.9 um from that point, the drop along the row alone is
2.2% (run 114). The top's closing ECO therefore takes its grid down to those points
(``flow/tlu_top/eco_grid.tcl``, run 121). At each x of pin middles (revision one: 109.512 um
for the fetch partition and 104.112 um for the slices; revision two: 104.112 um for all) a VDD
and a VSS M9 strap, 0.48 um wide and 0.12 um apart, run astride the middle over the height of
those partitions, as parts of the nets' pins. On each of the 154 pin rows a stack lands on the
pin's middle: up to three M7 pieces of the technology's widths, clear of every other M7 shape
and of the signal wires, V6 arrays from the pin, V7 arrays into an M8 piece 0.48 um high on the
row's side away from its pair, and a V8 array where that piece meets the M9 strap of its net.
The grid's own 0.8 um M8 straps stop 0.5 um short of the pieces and its 1.6 um M9 straps 1 um
short of the new pair, as the technology's spacing for wide metal asks. No cell moves and no
signal wire changes: the top routes signals on M2 to M7, and the pieces keep 80 nm from them.

The project's own analysis (``scripts/ir_spread.sh``), which spreads each partition's current
along its pins, one share for each via of the top that lands on them, is kept beside the check.

Measured: see runs/.

Revision two
============

The texture unit to the east grew, and revision two gives it an east strip of 5% of the
top's width. The revision one die is 213.584 um wide, so the strip is 10.68 um and the die
becomes 202.905 x 475.2 um. No row of revision one reaches into that strip, and the slices
end at x = 199.584 um, so the top's own logic keeps its regions. The fetch partition, which
reaches x = 210.384 um in revision one, is re-implemented at 190.944 x 88.56 um, the slices'
width, and may reach 56% utilization. The netlist is frozen, so the fetch partition and the
top are placed and routed again from the same netlist. The slice database is frozen too, and
the slice instances stay where they are, although the rules would let them move whole. Every
other target is unchanged, insertion delay included.

North, south and west pins keep their exact coordinates. East pins move 10.68 um west with
the edge, in the same order and at the same heights. Because no north or south pin was
placed in the eastmost 5% from the start, the cut moves none of them. The ``clk`` pin
stays at x = 106.812 um. The script scripts/pin_compare.py compares the pin coordinates of
the two revisions and fails on any north, south or west pin that moved.

The fetch partition's own pins follow the same rule inside the top. Its north and south
pins keep their x where they still fit, the ones that fell in the new eastmost 5% move
west in the same order, and its east pins move with its east edge.

Sizes and margins
=================

The first floorplan comes from the size estimates at 0.13 um2 a cell with 10% added for
scan, clock tree and repair. Macros count by their LEF outline, 8.36 x 33.6 um (280.9 um2)
for the 128x64 and 8.36 x 28.0 um (234.1 um2) for the 64x64. The cell counts below are the
planned ones.

================= ================================================== ========== =========
Level             Area                                               Outline    Util.
================= ================================================== ========== =========
``tlu_slice``     21,000 x 0.13 x 1.1 = 3,003 um2 of cells, plus     163 x 56   45.2%
                  4 x 280.9 = 1,123.6 um2 of macros, is 4,126.6 um2  (9,128)
                  before taps and about 4,170 um2 with them                     (45.7%)
``tlu_fetch``     18,000 x 0.13 x 1.1 = 2,574 um2 of cells, plus     172 x 79   49.3%
                  8 x 280.9 + 8 x 234.1 = 4,119.8 um2 of macros, is  (13,588)   (49.7%)
                  6,693.8 um2 before taps and about 6,750 um2 with
                  them
``tlu_fetch``,    the same                                           163.1 x 79 52.4%
revision two                                                         (12,885)
Top's own logic   12,000 x 0.13 x 1.1 = 1,716 um2 in the strips and  8,316 um2  20.6%
                  the east column
================= ================================================== ========== =========

The slice's margin is thin. Its limit of 46% allows 4,199 um2, which leaves about 30 um2,
or about 200 cells, above the first estimate. The fetch in revision two has room up to 56%,
which is 7,215 um2. The cells total 18,000 + 4 x 21,000 + 12,000 = 114,000 placed, of which
51,000 are unique.

Outline at RTL freeze
---------------------

Synthesis in the flow gives more cells than planned: 34,037 in the slice against 21,000,
26,243 in the fetch partition against 18,000, and 6,584 of the top's own against 12,000.
``PIXELS_PER_CYCLE`` stays at 8, because the trial synthesis of the slice by the flat
method gave 20,728 cells, nearest the planned 21,000, and 4 would miss the 32-cycle rate.
The flow's synthesis counts more cells for the same logic, mostly buffers and the small
cells of its delay-oriented mapping.

Each partition's least core is the area on its routed layout (cells, taps and macros by
their LEF outline) divided by its utilization target. The outline as built sits a few
percent above it, because a slice placed at 44.3% (run 014) left no room for the clock tree
and repair within 46%.

=================== ============== ======== ========== =================== ========= ====== ==============
Level               Routed area    Target   Least core Outline as built    Core      Util.  die_area_um2
                    (um2)                   (um2)      (um)                (um2)
=================== ============== ======== ========== =================== ========= ====== ==============
``tlu_slice``       6,742 (016)    46%      14,657     190.944 x 82.080    15,379    43.8%  15,672.7
``tlu_fetch``       8,443 (020)    50%      16,886     201.744 x 88.560    17,554    48.1%  17,866.4
``tlu_fetch``, r2   8,454 (300)    56%      15,097     190.944 x 88.560    16,609    50.9%  16,910.0
``tlu_top``         stack below                        213.584 x 475.200                    101,495.1
``tlu_top``, r2     stack below                        202.905 x 475.200                    96,420.5
=================== ============== ======== ========== =================== ========= ====== ==============

The top's die follows from the partitions stacked as in the floorplan. Its height is the
south strip, four slices, three channels, the distribution strip, the fetch partition and
the north strip, 12.96 + 4 x 82.08 + 3 x 8.64 + 10.8 + 88.56 + 8.64 = 475.2 um. Its width
is the west channel, a slice and the east column, 8.64 + 190.944 + 14.0 = 213.584 um, where
the east column is revision two's strip of 10.68 um plus 3.32 um for the fetch partition's
east edge and the east pins. The die is 2.2:1 rather than 2:1, because the slices grew
more in height (56 to 82 um) than in width (163 to 191 um), and four of them stack along the
long axis. Revision two's die is the same height and 10.68 um narrower.

Measured: see runs/.

Over a slice the top needs vertical M7 tracks for the payload bus (512), control, and the
flush data of the slices above it. The most is over ``u_slice2``, with 512 + 2 x 128 bits
plus about 60 control and reset wires, about 830 tracks of the 2,546 (163 um at a 64 nm
pitch), or a third. The north edge carries 588 pins over about 161 um, one every 0.27 um,
or one every six M5 tracks. The east edge carries 123 pins over the 54 um of strips and
channels, one every 0.44 um.

Each port's external delay leaves the rest of the period, less the 28 ps uncertainty, for
the path between the pin and its port register.

================ =================== ====================== =============================
Interface        External delay      Left inside (ps)       Clock
================ =================== ====================== =============================
AXI read data    515 ps in           394                    ``clk``
AXI requests     470 ps out          439                    ``clk``
Descriptors      420 ps each way     489                    ``clk``
Flush port       375 ps each way     534                    ``clk``
Register port    2.5 ns each way     2,472                  ``cfg_clk``
================ =================== ====================== =============================

=======================
Saola-TLU design review
=======================

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. Each finding below was shown with a failing case, and the plan
was fixed. The fixes are in the specification. The last column names the testbench run
(by its plusargs) or the check that covers each finding, and their results are kept in
runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every width at 8, sub-block 10 of a superblock starts at halfword 30 of line 10
       and ends in line 12, outside a two-line aligner window, so pixel 15 decodes wrong.
     - Serious
     - The aligner also reads the FIFO head as a third line and waits for it when needed.
     - ``test=widths8``
   * - R2
     - Two superblocks packed back to back share a line, and the in-order release either
       gives it to the wrong slice or deadlocks on a full FIFO.
     - Serious
     - The payload offset counts whole lines, so every line belongs to one superblock.
     - ``test=unequal``
   * - R3
     - Exactly 2:1 reads 32 payload lines plus the header line, 33 cycles against 32.
     - Serious
     - The specification states max(32, lines read) and the 33-cycle case, and both
       figures are reported.
     - ``test=workload``, ``test=ratio2to1``, ``test=readbound``
   * - R4
     - With a flush model that reads every word, the figure read about 35 cycles and never
       showed the flush-bound 64.
     - Moderate
     - ``tile_cycles`` is measured between tiles becoming full with a sampling flush model,
       and a separate drain figure is kept.
     - ``test=workload``, ``test=drain``
   * - R5
     - A core reset with a slice FIFO partly full leaves its gated pointers unchanged, so
       the reset credits overrun the FIFO.
     - Serious
     - The clock gate opens on the domain's synchronised reset.
     - ``test=reset_core``
   * - R6
     - A reserved kind on one superblock leaves its slice unfinished and the pass hangs.
       Widths above 8 put a slice out of step with the fetch.
     - Moderate
     - Reserved and failed headers become constant color 0 with an error bit, and the
       slice steps by the stated sizes.
     - ``test=malformed``, ``test=axierr``
   * - R7
     - With ``scan_en`` held at 1 in the flow, shift paths behind clock gates are never
       repaired and fail hold at FF.
     - Moderate
     - The flow leaves ``scan_en`` and ``scan_mode`` free, and only sign-off's ``shift``
       mode holds them.
     - Sign-off timing, mode ``shift`` at FF, every level
   * - R8
     - On the stock macro tree an SRAM is clocked 150 ps away from its flops, and the block
       has 64 SRAM clock pins, not 32.
     - Moderate
     - SRAM clock pins are hung on leaves of the register tree after clock tree synthesis.
     - Project clock script on flat timing, all flops and 64 SRAM pins
   * - R9
     - The first slice floorplan used the Liberty macro area and was 46.8% with taps,
       before scan, tree and repair.
     - Moderate
     - Utilization is defined on the routed layout with LEF outlines, and the floorplan
       adds 10% growth and taps.
     - Project utilization script, every level, trial and final layout
   * - R10
     - AXI port registers at 455 ps and flush port registers at 555 ps meet the skew limit
       but lie 50 ps from the mean arrival.
     - Moderate
     - Port registers on all four edges hang on matched branches of one trunk level,
       within plus or minus 30 ps.
     - Sign-off clocks check at the top, every corner

Second review
=============

The refinements made while writing the specification were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 12 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - S1
     - A header line returns an error response, and its data is taken as coded headers, so
       payload reads go to arbitrary addresses.
     - Serious
     - The fetch stores an error flag with each header line and reads no payload for it.
       The top writes all four superblocks as constant color 0 and sets HEADER_AXI.
     - Fixed
     - ``test=axierr``
   * - S2
     - A tile of 18 + 4 + 4 + 4 payload lines read round-robin ends with a run of 14 lines
       for slice 0, which stops the release at its credits and takes more than 32 cycles.
     - Moderate
     - Payload reads are interleaved in proportion to the line counts.
     - Fixed in the design, the figure comes from the workload run
     - ``test=unequal``, ``test=workload``
   * - S3
     - A sub-block of size 0, 1 or 2 has no complete bases, and a slice that reads three
       halfwords waits for a line beyond the payload.
     - Serious
     - The sub-block is written as color 0 with MALFORMED, and the slice advances by the
       stated size without reading payload. It never waits for a line beyond the payload.
     - Fixed
     - ``test=malformed``
   * - S4
     - The next pass's descriptor replaces the clear color while tiles of the current pass
       still wait in the fetch.
     - Serious
     - The fetch takes no descriptor after a pass's last one until that pass's last header
       beat has been sent, and the clear color travels with the header beat.
     - Fixed
     - ``test=targets``
   * - S5
     - A payload line returns an error response, and its pixels are wrong with no error
       reported.
     - Moderate
     - Each reorder slot keeps an error bit, PAYLOAD_AXI is set on release, and the
       superblock is decoded from the data as returned.
     - Fixed
     - ``test=axierr``
   * - S6
     - The flush unit releases a half right after reading it, and the next tile's writes
       reach the word before the read has read the SRAM.
     - Serious
     - A release takes effect 5 cycles after acceptance, after every earlier read has read
       the SRAM, including both spare stages.
     - Fixed
     - ``test=flush_rules``

Design changes
==============

Changes to the architecture after the specification were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 12 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - Tiles of 17 + 4 + 4 + 4 payload lines take 34.8 cycles with slice FIFOs of four
       entries. The credit loop is 5 to 6 cycles, and the slice of the long superblock, fed
       runs of up to 5 lines (7 across a tile boundary), waits for credits.
     - Serious
     - Slice FIFOs of six entries and six credits per slice. Credits equal the FIFO depth,
       the rule that the Murphi models check at depths of 1 and 2 entries.
     - Fixed in the design. The figures stay above 32 cycles (see C2).
     - ``test=unequal``, ``test=workload``
   * - C2
     - With six entries the same tiles still take 32.73 cycles. The second line of a 4-line
       superblock is issued about 12 cycles into the step, and its slice waits for it at the
       start of a superblock whose first sub-block crosses a line.
     - Moderate
     - Payload reads go by the smallest (2 x issued - 1) / lines instead of
       (2 x issued + 1) / lines, so every line comes half a share earlier.
     - Fixed in the design. Every interval of ``test=unequal`` after the first is 32 cycles,
       and the first, set by the second tile's header latency, keeps the figure at 32.33.
       ``test=workload`` gives 32.39.
     - ``test=unequal``, ``test=workload``
   * - C3
     - With six entries and the proportional order, a workload tile whose superblock 2 starts
       with large sub-blocks takes 35 cycles, because the order assumes that each slice
       consumes its lines evenly. The figures over the whole pass also carry the pass start
       (first interval 37 to 46 cycles), so they stay above 32 while most later intervals are
       at 32.
     - Moderate
     - The rate figures are measured in steady state, from the fourth tile to the last of 48,
       and the figures from the first tile are printed beside them. An earliest-deadline
       issue order, taken from the header's sizes, was built and measured. It removed the
       35-cycle interval but added 14% to the fetch and left single 33-cycle intervals, so it
       was not adopted.
     - Open. ``tile_cycles`` is 32.14 at seed 1 (32.07 to 32.14 over seeds 1 to 6), above
       the goal of 32. ``test=unequal`` is 32.00 at every seed.
     - ``test=workload``, ``test=unequal``, ``test=ratio2to1``

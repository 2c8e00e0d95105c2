Run 203: the bench with the slices at PIXELS_PER_CYCLE = 4
===========================================================

The design is built with its slices at the default ``PIXELS_PER_CYCLE`` of 8. Sign-off's bench
runs the design as built and may not override parameters, and its coverage and mutant checks
leave out code that parameters switch off, so no check ran the slices' code for 4: the row data
of ``g_row_data`` in ``tlu_slice`` and the row enables of ``g_row_enable`` in
``tlu_slice_unpack``. A fault there, such as the condition of ``g_word_data`` inverted so that
at 4 the 128-bit row reaches only the low pair of macros and the high pair is written with
zeros, passed every test in CI.

``scripts/bench_width4.sh`` (``make bench-width4``, and CI's part ``ci-width4``) now runs the
top's bench at 4. It writes a copy of ``rtl/top/tlu_top.sv`` into its work folder that gives
each of the four slice instances ``PIXELS_PER_CYCLE`` = 4 (and fails unless four are changed),
builds it with Verilator 5.046 together with the bench and every other file of
``design.json``, the clock-gate models of ``tb/icg_models.v`` and the register files' models,
and runs each of the 12 bench runs of ``design.json`` with ``+period_ns=0.937`` and
``+tile_decode_cycles=64``. A run passes when its last line is BENCH PASS and it printed no
BENCH FAIL, BENCH ERROR, ``%Error`` or failed assertion.

The bench's new plusarg ``tile_decode_cycles`` (default 32, the decode time of a tile at 8)
sets the bound of its two checks that assume the decode rate: the uneven-tile run fails above
it, and the long read-bound pass fails when its window takes more than max(one cycle a line,
that many cycles a tile) plus 16. At 8 both bounds are as before, since those tiles read more
than 32 lines. Sign-off's bench at 8 after the change, ``signoff run signoff/tlu_top.toml -j 4
--only design,bench``: 16 of 16 items pass with the same figures as before (``tile_cycles``
32.14, ``unequal_tile_cycles`` 32.00, ``readbound_tile_cycles`` 60.95).

At 4, on the RTL as it is, all 12 runs pass (``build/ci/bench_width4``):

=================== ============================== ==================== ===================
Run                 Figure                         Steady state         From the first tile
=================== ============================== ==================== ===================
``test=workload``   ``tile_cycles``                64.00                64.00
``test=ratio2to1``  ``tile_cycles_2to1``           64.00                64.00
``test=drain``      ``drain_tile_cycles``          74.55                74.32
``test=readbound``  ``readbound_tile_cycles``      64.09                64.19
``test=unequal``    ``unequal_tile_cycles``        64.00                64.00
=================== ============================== ==================== ===================

The read-bound pass of 96 tiles at the full latency took 5,888 cycles for 92 tiles of its
window (5,614 lines read), within 92 x 64 + 16. The flush words checked per run are the same as
at 8 (workload 144, drain 3,072, targets 2,249, registers 2,432). The fill rate at 4 is 64
cycles a tile, as the specification gives for 4 (max(64, lines read)); the drain figure, with
the flush model reading every word at the port's 64 cycles a tile, is 74.55, for which the
specification gives no bound at 4 and the bench has no check. It was not investigated further.

Seen to fail: CI makes the bad input from the RTL as it is, the condition of ``g_word_data`` in
``rtl/slice/tlu_slice.sv`` inverted (``if (!(PIXELS_PER_CYCLE == 8)) begin : g_word_data``),
and checks that it differs in exactly one line. On it all 12 runs fail, each first on the flush
data of a word whose pixels sit in the high pair of macros, read as zeros::

   BENCH ERROR cycle 323: flush data of position 0 target 0 word 49: got 00000000...
   bench_width4: FAIL: 12 of 12 runs failed with the slices at PIXELS_PER_CYCLE = 4

Three more one-line faults in the code for 4, in ``rtl/slice/tlu_slice_unpack.sv``, were run by
hand in the same way (each written into a copy and given to the script as a replacement file);
each fails all 12 runs:

- the condition of ``g_word_enable`` inverted (every beat at 4 writes all four macros);
- the row select of ``g_row_enable`` inverted (``!beat_row[0] ? 4'b1100 : 4'b0011``);
- one bit of its row enables cleared (``beat_row[0] ? 4'b0100 : 4'b0011``).

These three are not in CI. The other uses of ``PIXELS_PER_CYCLE`` in the RTL (found with grep,
all in ``tlu_slice`` and ``tlu_slice_unpack``) are widths, loop bounds, beat counts and shift
ranges, which the build at 4 elaborates and its runs drive. No coverage was measured at 4, and
sign-off's mutant draw did not run at 4, since it reads the design as built.

CI at b45c4fb in a clean clone with an empty environment: 21 checks pass in 8 min 56 s, the two
of ``ci-width4`` among them. Sign-off's coverage and mutants there pass as before (the same
three survivors: 11, 19 and 108).

Bench runs 200 to 203: fill rate against the 32-cycle goal
==========================================================

The first whole-design bench run passed eleven of twelve runs. ``test=unequal`` failed its own
rate check and the workload figure was above the goal of at most 32 cycles a tile. Each row
below is ``signoff run signoff/tlu_top.toml --only design,bench`` at sign-off's seed on the RTL
of the commit named.

Tool lines
----------

::

   fail run/test=unequal: BENCH FAIL, after: BENCH ERROR cycle 797: unequal tiles
       (17 + 4 + 4 + 4 payload lines) take 34.80 cycles, above 32
   figures: bench_tile_cycles=33.29 bench_tile_cycles_2to1=33.87 bench_drain_tile_cycles=63.09

Diagnosis
---------

The slice FIFO held four lines and the fetch four credits a slice, while the credit round
trip (release decision, fetch output, distribution register, slice FIFO, pop, relay register,
fetch) takes five to six cycles. The proportional issue order sends the long superblock of an
uneven tile runs of up to five lines, so its slice ran out of credits and starved. With six
entries, a trace showed the second line of each 4-line superblock issued about 12 cycles into
the tile, late for its slice. After both fixes every interval of ``test=unequal`` but the first
was 32 cycles. The first interval (37 to 46 cycles) carries the pass start, since the second
tile's header can return up to the memory model's full latency after the first one's. One
workload interval of 35 cycles remained at a tile whose superblock 2 begins with large
sub-blocks.

Fixes and figures
-----------------

=====  ==========================================================  ==========  =============  =========
Run    Change                                                      unequal     tile_cycles    2to1
=====  ==========================================================  ==========  =============  =========
200    four entries, four credits (commit d13b600)                 34.80       33.29          33.87
201    six entries, six credits (95298b4)                          32.73       32.45          33.87
202    issue order (2 x issued - 1) / lines (05f3d62)              32.33       32.39          33.87
203    steady-state window, 48-tile runs (3ff4395)                 32.00       32.14          33.02
=====  ==========================================================  ==========  =============  =========

Runs 200 to 202 measure from the first tile that became full, on runs of 16 to 32 tiles. Run
203 measures from the fourth of 48 tiles, and prints the figures from the first tile beside
them (32.45 for the workload, 32.38 for ``test=unequal``). An earliest-deadline issue order was
also built outside the repository and run with the same testbench. It gave 32.02 on the
workload at this seed, added 14% to the fetch, and failed ``test=unequal`` at one other seed,
so it was not adopted. The seed table is in the specification under Credits.

Open
----

``bench_tile_cycles`` is 32.14 against the goal of 32 and stands in signoff/pending. The cause
is a few intervals of 33 to 35 cycles at tiles whose superblocks start with large sub-blocks.
The PIXELS_PER_CYCLE = 4 build was not run through the bench.

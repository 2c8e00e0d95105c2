# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

<img src="runs/126-floorplan.png" alt="Floorplan of the top from the routed databases of runs 126 to 128 and 411: the fetch partition at the north and four slices below it with their register files, the pins by interface with clk on the north edge and cfg_clk at the south-east, and the 10.679 um east strip that revision two gives up" width="360">

*Revision one's top from run 126's routed databases (`make floorplan-picture`): partitions and
their 32 register files, signal pins by interface, the clock pins, and the east strip that
revision two gives up. The routed databases of runs 127, 128 and 411 give the same picture, byte
for byte.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**, and release 1.0 is **not made**.

The figures come from `make signoff` from a fresh clone and an empty build folder at b8ba299
(run 127 for the partitions, run 411 for revision two's top), finished on the same folder in a
second session ([runs/127-make-signoff.rst](runs/127-make-signoff.rst)), and from run 128, in
which revision one's top was made again from its ECO check round at b6da32c on that folder and
signed off, and the own checks of both revisions ran
([runs/128-clock-driver.rst](runs/128-clock-driver.rst)). Revision two's check round at b6da32c
wrote the same database as at b8ba299 (the same SHA-256), so its sign-off run of run 411 stands.
The layouts hold the RTL as it is now, with CTRL.HOLD keeping out only the first descriptor of a
pass. Where another run is named, the figure is from that run. The verdicts:

- SIGNOFF PASS for the slice and the fetch partitions of both revisions, and every level's die
  area within the outline stated at RTL freeze (the goals group, `die_area_um2`).
- SIGNOFF OPEN for both tops (`tlu_top`, `tlu_top_r2`) on the throughput goal alone: 27 groups
  pass at each, DRC, LVS, IR and the electrical checks among them, and only the goal is open
  (32.14 against at most 32 cycles a tile, after three attempts; signoff/pending).
- Every one of the project's own checks passes on both revisions: flat timing in both modes at SS
  and FF, clock insertion and skew, the top's IR with the partitions' power spread along their
  pins, scan shift through all 24 chains, the reset run, floorplan and SLVT share at all five
  levels, channel widths and black-box clearance at both tops, and the pin comparison of the two
  revisions.
- 30 of the table's 32 rows pass; the two tops' rows fail on the goal.
- Throughput misses the requirement of one tile per 32 cycles in two cases: the steady-state
  workload (32.14, the open goal, with uneven tiles of 17 + 4 + 4 + 4 payload lines at 32.02 to
  32.09), and exactly 2:1 compression (33.00 to 33.18), where the header line makes 33 lines a
  tile at one line a cycle, so 32 cannot be met there.

The design has not been through one whole `make signoff` from an empty folder at one commit to
its end: run 127 was finished on its folder in a second session, and run 128 redid revision one's
top from its check round. Between b8ba299 and b6da32c the flow changed in two places: the error
message of `flow/tlu_top/far_repeaters.tcl` where the timing graph lacks a net (a branch that no
run reached, since the step inserted nothing), and the clock driver swap of revision one's check
round.

In mode shift only `scan_mode` is held, so `scan_en`'s tree is timed at SS and FF at every level:
at the top it settles 1,555.3 (revision two 1,644.5) ps after the port at SS, within the 5 ns of its shift budget,
and flat timing prints its setup, hold and tree delay for the top and each partition instance.

The RTL is frozen at commit 726a8c5. Two changes followed: CTRL.HOLD now keeps out only a pass's
first descriptor, so that the stop procedure ends whenever HOLD is written (89b0dc7, tested by the
bench's targets run), and, with its reason from run 108's sign-off reports, the top ties
`m_axi_araddr[5:0]` to 0 instead of registering the fetch partition's constant bits (6d9407e).
The outline that the utilization targets give, with every level's die area, is derived in the
specification (Outline at RTL freeze): the die is 213.584 x 475.2 um in revision one and
202.905 x 475.2 um in revision two.

CI passes (`make ci`, 21 checks, in a clean clone with an empty environment; last run at b45c4fb in 9 minutes alone, on a faster machine than that of run 127, where 19 checks took 19 minutes at f9932f4). The run
records are in [runs/](runs/), and what is open stands in [signoff/pending](signoff/pending). The
top's thread counts default to those of the recorded runs (8 for revision one; 4, and 6 in the
ECO, for revision two), and the thread count is part of each stage's settings. `make signoff`
needs about 40 GB of memory while the three partitions route side by side (run 127: 40,448 MB).
On the machine of run 127 the partitions took 3 h 45 min to their views and revision one's top
came to its verdict 7 h after the start (run 126's machine: 1 h 35 min for the partitions).

## Size of the block

The requirements estimate about 114,000 placed cells and 32 SRAMs. The design places 201,817
cells in revision one and 203,298 in revision two, with the four slices counted, and 32
register files (16 in the fetch partition, 4 in each slice). Placed cells are every instance
but fill, tap cells and macros, as sign-off's `placed_cells` counts them;
`scripts/cell_count.py` splits them by the step that added them, on the final databases of runs 127, 128 and 411:

| Level | Copies | Placed | Synthesised logic and flops | Hold buffers | Clock tree | Port buffers | Repair buffers | Scan enable tree |
|---|---|---|---|---|---|---|---|---|
| `tlu_slice` | 4 | 39,164 | 33,497 | 4,080 | 411 | 663 | 203 | 310 |
| `tlu_fetch` | 1 | 32,372 | 27,958 | 2,411 | 364 | 1,256 | 162 | 221 |
| `tlu_top` | 1 | 12,789 | 8,013 | 1,551 | 634 | 1,341 | 1,246 | 4 |
| Whole block, revision one | | **201,817** | 169,959 | 20,282 | 2,642 | 5,249 | 2,220 | 1,465 |
| `tlu_fetch_r2` | 1 | 33,963 | 27,859 | 4,082 | 371 | 1,256 | 174 | 221 |
| `tlu_top_r2` | 1 | 12,679 | 8,033 | 1,394 | 668 | 1,341 | 1,239 | 4 |
| Whole block, revision two | | **203,298** | 169,880 | 21,796 | 2,683 | 5,249 | 2,225 | 1,465 |

The estimate counts the plan's cells, 18,000 + 4 x 21,000 + 12,000 (the specification's sizing
table). Most of the difference is synthesis: the flow's synthesis maps the slice to 34,033
cells where the trial synthesis by the flat method gave 20,728, the fetch partition to 26,243
against 18,000 (specification, Outline at RTL freeze). Placement then adds about 12% more:
hold buffers above all, then port buffers at every partition and top port, the clock trees and
the scan enable trees. `PIXELS_PER_CYCLE` stays at 8, nearest the planned size, since 4 would
miss the 32-cycle rate. The design is neither padded nor cut to the estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | **32.02 to 32.09**, open, part of the throughput goal: one-target passes of 48 tiles whose sub-block sizes vary within each superblock, latency uniformly random from 20 to 100 cycles or fixed at 44 or 67, single 33-cycle intervals (specification, Credits); the bench's one generated case 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | at most 32 | **miss**: 33.00 at a fixed latency, 33.14 to 33.18 at some memory timings with latency uniformly random from 20 to 100 cycles; the header line makes 33 lines a tile at one line a cycle, so 32 cannot be met at exactly 2:1 (specification, Throughput) | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Read-bound pass of 96 tiles | one cycle a line read, plus 16 | 5,615 cycles for 5,614 lines | bench `test=readbound`, run 201 |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | runs 019, 022, 023, 123 to 127 |
| Sign-off, fetch partition, revision one | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | runs 021, 022, 023, 120, 123 to 127 |
| Sign-off, fetch partition, revision two | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | runs 302, 023, 120, 123 to 127 |
| Sign-off, top, revision one | SIGNOFF PASS | **SIGNOFF OPEN** on the throughput goal alone: 27 groups pass, DRC, LVS, IR and electrical among them (run 128 at b6da32c; runs 124 to 127 the same) | runs 124 to 128 |
| Sign-off, top, revision two | SIGNOFF PASS | **SIGNOFF OPEN** on the throughput goal alone: 27 groups pass, DRC, LVS, IR and electrical among them (run 411 at b8ba299, the same database at b6da32c). Run 410 failed on one pin over the slew limit on the scan enable's tree | runs 408, 410, 411 |
| Core clock 0.937 ns, partitions, SS and FF, both modes | no negative slack | slice setup +31.7, hold +7.3 ps; fetch +40.1 / +4.4 ps; fetch revision two +14.3 / +12.5 ps | runs 022, 302 |
| Core clock, top (routed, extracted) | no negative slack | setup +32.6 ps at SS, hold +12.5 ps at FF, both modes (the partitions timed by their views); revision two: setup +26.4 ps at SS, hold +11.8 ps at FF | runs 128, 411 |
| Flat timing, routed hierarchy, both modes, SS and FF | no negative slack | revision one: func setup +12.6 ps at SS, +189.0 ps at FF, hold +11.1 / +6.7 ps; `scan_en` in shift: setup +3,184.8 ps, tree 1,555.3 ps at the top at SS. Revision two: func setup +13.3 ps at SS, +194.0 ps at FF, hold +17.0 / +7.3 ps; `scan_en` in shift: setup +3,075.8 ps, tree 1,644.5 ps at the top at SS | runs 502, 128, 411 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 521.9 ps at SS, 343.0 ps at FF on flat timing; revision two 534.7 / 339.7 ps | runs 128, 411 |
| Clock skew | at most 100 ps | 79.0 ps at SS, 79.9 ps at FF on flat timing; revision two 93.0 ps at SS, 79.6 ps at FF. Run 127: 108.0 ps at SS in revision one, before its clock driver swap (run 128); run 410: 101.6 ps at SS in revision two | runs 127, 410, 128, 411 |
| Clock-pin slew at TT | at most 60 ps | slice 49.9 ps, fetch 30.3 ps, fetch revision two 30.0 ps, top 35.3 ps, top of revision two 38.4 ps | runs 022, 302, 128, 411 |
| Port skew at port registers | 5% of the period (46.9 ps) | slice 25.1 ps, fetch 32.6 ps, fetch revision two 26.7 ps, top 26.5 ps, top of revision two 30.4 ps (both at FF) | runs 022, 302, 128, 411 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 44.5% / 48.1% / 51.8% | runs 022, 302 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4%, fetch revision two 0.4%, top 1.8%, top of revision two 1.9% on the final netlists | `scripts/slvt_share.py`, runs 127, 128, 411 |
| Static IR drop per rail | 2% top, 1% each partition | slice 0.94% / 0.95%; fetch 0.60% / 0.57%; fetch revision two 0.54% / 0.54%; top, sign-off's check, which feeds each partition in at the middle of each supply pin: 1.35% / 1.14%, revision two 1.77% / 1.45%; before the grid was taken down to those middles, 6.63% / 3.02% (run 118) and 5.96% / 4.24% (run 405); own check with each partition's power (fetch 146.4 mW, slice 47.1 mW) spread along its pins (`scripts/ir_spread.sh`): 0.49% / 0.66%, revision two 0.51% / 1.43% (the top's own cells at the north edge) | runs 118, 405, 127, 128, 411 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel, run 107); 13 plain channels, none over 10 um, in runs 128 and 411 | `scripts/channel_width.py` |
| Top routing | no overflow, no violation | no router violation after the ECO in either revision; global overflow 192 (revision one) and 585 (revision two) before detailed routing | runs 127, 411 |
| Top pins, revision two against one | north, south, west exact; east moved with the edge in order | PASS, 1,398 signal pins, east edge 10.679 um west, on the routed databases; 0 moved or reordered in run 411 against run 128 | runs 113, 401, 128, 411 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 19 with the bench's address-hold check (run 201: 28 / 18); the 3 survivors change no pin within the interface's rules | runs 201, 202 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | runs 201, 202 |
| DRC and LVS | no marker beyond a stock block's | pass at every level: partitions (the fetch partitions' DRC on their GDS with M4 over the register files' supply pins) and both tops, with no marker beyond the stock ones in 212 of 1,056 windows (revision two 202 of 1,008). Before that M4 (runs 118 and 405): 1,755 and 1,496 M4.W.3 markers, all at the fetch partition's black-box register files | runs 118, 405, 127, 128, 411 |
| Gate-level simulation | every run from random starts | slice, both fetch partitions and both tops pass | runs 127, 128, 411 |

Revision two's fetch partition keeps 1,136 of its 1,284 pins where revision one has them; the
other 148 are the north and south pins that fell in its new eastmost 5% (run 300).

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for the protocol models), and the
sign-off command `signoff`, which judges every level. Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what `signoff` doesn't measure: utilization, pin sides and
keep-outs (`scripts/floorplan_check.py`), channel widths, SLVT share, pin comparison between
revisions, insertion delay and skew on flat timing, scan shift through all 24 chains, a
four-state reset simulation, the testbench with the slices at `PIXELS_PER_CYCLE` = 4
(`scripts/bench_width4.sh`, run 203), which sign-off's bench, on the design as built at 8, does
not run, and two beside sign-off's own checks at the top, which stood in
while those checks were under 'tool:' rows: the top's IR drop with each partition's current
spread along its pins (`scripts/ir_spread.sh`), and the top's clearance from the register files
inside the partitions, which the top's DRC reads as empty cells (`scripts/blackbox_clearance.py`;
`scripts/blackbox_markers.py` tells whether every marker of that DRC lies at those cells). Since
8887464 and 54dd09e no 'tool:' row is left: sign-off's IR and DRC judge the tops.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's source checks, testbench, coverage and mutants on the top, the testbench with the slices at `PIXELS_PER_CYCLE` = 4, the slice through placement with its checks, the project's checks on their bad inputs, and the early checks of the fetch and the top |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make bench-width4` | The testbench on the RTL with the four slices at `PIXELS_PER_CYCLE` = 4 (every bench run, decode bound 64 cycles a tile) |
| `make model` | The Murphi models of the read ring, release and tile-half handshake (outside CI) |
| `make place-tlu_slice`, `make place-tlu_fetch` | A partition through synthesis, floorplan, grid, placement and legalisation |
| `make views-tlu_fetch`, `make views-tlu_fetch_r2` | A fetch partition of either revision routed, with GDS, LEF and Liberty at three corners |
| `make eco-tlu_slice` | The slice's closing ECO on its routed database, with GDS and views |
| `make place-tlu_top`, `make clock-tlu_top`, `make route-tlu_top`, `make final-tlu_top`, `make eco-tlu_top` | The top's stages on the partitions' views (see `flow/tlu_top/stages.mk`), the last its closing ECO on the routed top; the same targets ending in `-tlu_top_r2` build revision two |
| `make views-tlu_top`, `make views-tlu_top_r2` | The top's LEF and Liberty views at three corners after its closing ECO, for the chip's integration |
| `make early-views-tlu_top` | Views of the partitions from their global-routed databases, so that the top can start before they are routed |
| `scripts/flat_timing.sh LEVELS`, `scripts/clock_insertion.sh LEVELS` | Flat timing of the hierarchy and clock insertion through it, on a folder holding each level's sign-off run (run 500) |
| `scripts/ir_spread.sh TOP_SIGNOFF FETCH_REPORT SLICE_REPORT LIMITS` | The top's static IR drop with each partition's power spread along its supply pins (run 114) |
| `make handoff` | GDS, LEF, Liberty, final netlist, SPEF, constraints by mode and pin order of every level and revision under `build/handoff`, with a manifest |
| `make signoff` | Every level rebuilt from a clean checkout to GDS, `signoff run` on each, and the project's own checks, ending with a table of verdicts (hours; outside CI); `SIGNOFF_KEEP="NAME ..."` keeps those configurations' sign-off runs from an interrupted run and marks their rows |
| `make floorplan-picture` | The floorplan picture above from the routed databases of both tops and the partitions |

Build results go to `build/`, which can be a link to a scratch folder.

# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

<img src="runs/116-tlu_top-layout.png" alt="Routed top level with the fetch partition and four slices under the M8 and M9 grid, run 116 after its ECO" width="220">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. All three partitions reach SIGNOFF PASS: the slice
(`tlu_slice`), the fetch partition of revision one (`tlu_fetch`) and that of revision two
(`tlu_fetch_r2`), last rebuilt from an empty build folder on a new machine and signed off in
`make signoff` at 6c34fbe (run 123; runs/signoff.csv unchanged). The two tops have no whole
sign-off run at this commit. Their last whole runs, runs 118 and 405 at f1d5a69, ended SIGNOFF
OPEN on IR and DRC, which then stood under 'tool:' rows, and on the throughput goal. Two changes
since then address IR and DRC, and the pending list now holds only the goal:

- DRC (8887464): the fetch partitions' GDS draws M4 over their register files' supply pins
  (`scripts/blackbox_pins.py`). The top's DRC reads those register files as empty cells, so
  every pad of the partition's M4-M5 vias onto them stood alone, and the deck flagged each under
  M4.W.3 (1,755 markers in revision one and 1,496 in revision two, all at the register files).
  With the M4 drawn, the kit's deck found no M4.W.3 marker on clips of the fetch partition, and
  the fetch partition's own DRC passes (run 120). The top's DRC on the new GDS has not ended in
  any run yet.
- IR (54dd09e): sign-off's IR check feeds each partition's current in at the middle of each of
  its M6 supply pins. The top's closing ECO now takes its grid down to those middles
  (`flow/tlu_top/eco_grid.tcl`): a VDD and a VSS M9 strap astride each x of pin middles, and a
  stack of M7 pieces, an M8 piece and via arrays onto each pin row's middle, clear of every
  signal wire. Run 121, a probe of the check's model, gives 1.35% / 1.67% (revision one) and
  1.75% / 1.44% (revision two) against the 2% limit, where the grid as drawn before gave 6.63% /
  3.02% and 5.96% / 4.23%.

Runs 122 and 407 signed both tops off with these changes, in a second checkout on 2026-12-22.
Every group but DRC passed in both, IR with run 121's figures, but the machine was shut down
during their DRC: there is no verdict, and their build folders and reports were lost
(runs/122-tlu_top-grid-signoff.rst). In run 123 (`make signoff` at 6c34fbe on a new machine)
the tops repeated their global routes of runs 115 and 405, and were in their final stage
(revision one) and detailed routing (revision two) when this was written. The session's end
stops the run before their closing ECOs with the grid and their sign-off runs.

Open on both tops:

- DRC: not yet judged on the GDS of 8887464 and 54dd09e (above).
- The throughput goal: 32.14 against 32 cycles a tile, pending after three attempts.

The RTL is frozen at commit 726a8c5. One change followed, with its reason from run 108's
sign-off reports: the top ties `m_axi_araddr[5:0]` to 0 instead of registering the fetch
partition's constant bits (6d9407e). The outline that the utilization targets give, with every
level's die area, is derived in the specification (Outline at RTL freeze): the die is
213.584 x 475.2 um in revision one and 202.905 x 475.2 um in revision two.

CI passes (`make ci`, 18 checks, in a clean clone with an empty environment; last run at
af8213c in 18 minutes). Figures come from the run named in each row; the run records are in
[runs/](runs/), and what is open stands in [signoff/pending](signoff/pending). Runs 117 and 118
were built from the flow at f94500c and f1d5a69 (the same database), run 405 from 4920e8c in
a separate checkout. At 54dd09e the tops' ECO report stage draws the grid of run 121, so from
there on the tops' final databases differ from those runs; their figures in the table are
those of runs 118 and 405 until a whole run at this flow ends. The top's thread counts
default to those of the recorded runs (8 for revision one; 4, and 6 in the ECO, for revision
two), and the thread count is part of each stage's settings.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 (read-bound by the header line) | 33.02 | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Read-bound pass of 96 tiles | one cycle a line read, plus 16 | 5,615 cycles for 5,614 lines | bench `test=readbound`, run 201 |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | runs 019, 022, 023, 123 |
| Sign-off, fetch partition, revision one | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | runs 021, 022, 023, 120, 123 |
| Sign-off, fetch partition, revision two | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | runs 302, 023, 120, 123 |
| Sign-off, top, revision one | SIGNOFF PASS | **no verdict at this flow**: run 122 (with run 121's grid) passed every group but DRC, IR at 1.35% / 1.67%, and was cut off in DRC by the machine's shutdown. Before the grid and the fetch GDS's M4 (run 118 at f1d5a69): SIGNOFF OPEN, 26 groups pass (electrical 13 of 13, slack 30 of 30, clocks 16 of 16, routing, LVS, bench, gate-level simulation, coverage, mutants, equivalence among them); open: IR 6.63% / 3.02%, DRC 1,755 M4.W.3 markers at the fetch partition's black-box register files (both then 'tool:' rows), the throughput goal | runs 118, 122 |
| Sign-off, top, revision two | SIGNOFF PASS | **no verdict at this flow**: run 407 (with run 121's grid) passed every group but DRC, IR at 1.75% / 1.44%, and was cut off in DRC. Before (run 405 at f1d5a69): SIGNOFF OPEN, 26 groups pass; open: IR 5.96% / 4.24%, DRC 1,496 M4.W.3 markers at the black boxes (then 'tool:' rows), the throughput goal | runs 405, 407 |
| Core clock 0.937 ns, partitions, SS and FF, both modes | no negative slack | slice setup +31.7, hold +7.3 ps; fetch +40.1 / +4.4 ps; fetch revision two +14.3 / +12.5 ps | runs 022, 302 |
| Core clock, top (routed, extracted) | no negative slack | setup +10.0 ps at SS, hold +8.8 ps at FF, both modes (the partitions timed by their views); revision two: setup +22.1 ps at SS, hold +9.4 ps at FF (run 404: +18.7 / +12.3) | runs 117, 404, 405 |
| Flat timing, routed hierarchy, both modes, SS and FF | no negative slack | func setup +10.0 ps at SS, +177.4 ps at FF; hold +0.2 / +6.7 ps; shift hold +43.9 / +8.8 ps; revision two: func setup +22.1 / +187.8 ps, hold +14.3 / +6.5 ps, shift hold +47.7 / +15.3 ps | runs 117, 405 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 539.6 ps at SS, 341.6 ps at FF, on flat timing; revision two 537.1 / 342.1 ps | runs 117, 405 |
| Clock skew | at most 100 ps | 96.3 ps at SS, 97.8 ps at FF on flat timing; revision two 90.0 ps at SS, 76.3 ps at FF with its chains in SLVT (run 404 with RVT chains: 86.1 / **115.3** ps) | runs 117, 404, 405 |
| Clock-pin slew at TT | at most 60 ps | slice 49.9 ps, fetch 30.3 ps, fetch revision two 30.0 ps, top 31.9 ps, top of revision two 36.2 ps | runs 022, 302, 117, 405 |
| Port skew at port registers | 5% of the period (46.9 ps) | slice 25.1 ps, fetch 32.6 ps, fetch revision two 26.7 ps, top 34.7 ps, top of revision two 29.4 ps (run 404: 45.98 ps) | runs 022, 302, 117, 404, 405 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 44.5% / 48.1% / 51.8% | runs 022, 302 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4%, fetch revision two 0.4%, top 1.0%, top of revision two 2.1% (run 404: 1.0%) on the final netlists | `scripts/slvt_share.py`, runs 117, 404, 405 |
| Static IR drop per rail | 2% top, 1% each partition | slice 0.94% / 0.95%; fetch 0.62% / 0.58%; fetch revision two 0.54% / 0.54%; top, sign-off's check, which feeds each partition in at the middle of each supply pin: 1.35% / 1.67% with the grid taken down to those middles (run 122, no verdict; run 121's probe the same), 6.63% / 3.02% before it (run 118); revision two 1.75% / 1.44% (run 407), 5.96% / 4.24% before (run 405); own check with each partition's power (fetch 146.4 mW, slice 47.1 mW) spread along its pins (`scripts/ir_spread.sh`), before the grid: 0.49% / 1.62%, revision two 0.51% / 1.06% | runs 022, 302, 118, 121, 122, 405, 407 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel, run 107); 13 plain channels, none over 10 um, in runs 117, 404 and 405 | `scripts/channel_width.py` |
| Top routing | no overflow, no violation | no router violation after the ECO in either revision; global overflow 181 (revision one) and 705 (revision two, run 405; run 402: 1,353) | runs 115, 117, 405 |
| Top pins, revision two against one | north, south, west exact; east moved with the edge in order | PASS, 1,398 signal pins, east edge 10.679 um west, on the routed databases; 0 moved or reordered in runs 404 and 405 against run 117 | runs 113, 401, 117, 404, 405 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 19 with the bench's address-hold check (run 201: 28 / 18); the 3 survivors change no pin within the interface's rules | runs 201, 202 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | runs 201, 202 |
| DRC and LVS | no marker beyond a stock block's | partitions pass (the fetch partitions' DRC on their GDS with M4 over the register files' supply pins, run 120); top: LVS passes; DRC **not judged** on the GDS of 8887464 (runs 122 and 407 were cut off in it). Before that change: 1,755 M4.W.3 markers in 212 of 1,056 windows and nothing else, all within 0.2 um of the fetch partition's black-box register files (`scripts/blackbox_markers.py`), revision two 1,496 in 202 of 1,008 windows | runs 022, 302, 118, 120, 405 |
| Gate-level simulation | every run from random starts | slice, both fetch partitions and both tops pass, with the bench of run 202 too | runs 022, 302, 118, 405, 202 |

Revision two's fetch partition keeps 1,136 of its 1,284 pins where revision one has them; the
other 148 are the north and south pins that fell in its new eastmost 5% (run 300).

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for the protocol models), and the
sign-off command `signoff`, which judges every level. Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what `signoff` doesn't measure: utilization, pin sides and
keep-outs (`scripts/floorplan_check.py`), channel widths, SLVT share, pin comparison between
revisions, insertion delay and skew on flat timing, scan shift through all 24 chains, a
four-state reset simulation, and two beside sign-off's own checks at the top, which stood in
while those checks were under 'tool:' rows: the top's IR drop with each partition's current
spread along its pins (`scripts/ir_spread.sh`), and the top's clearance from the register files
inside the partitions, which the top's DRC reads as empty cells (`scripts/blackbox_clearance.py`;
`scripts/blackbox_markers.py` tells whether every marker of that DRC lies at those cells). Since
8887464 and 54dd09e no 'tool:' row is left: sign-off's IR and DRC judge the tops.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's source checks, testbench, coverage and mutants on the top, the slice through placement with its checks, the project's checks on their bad inputs, and the early checks of the fetch and the top |
| `make bench` | The testbench on the RTL through sign-off's bench check |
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
| `make signoff` | Every level rebuilt from a clean checkout to GDS, `signoff run` on each, and the project's own checks, ending with a table of verdicts (hours; outside CI) |

Build results go to `build/`, which can be a link to a scratch folder.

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
(`tlu_fetch_r2`). Both tops are SIGNOFF OPEN under the pending list: IR and DRC stand under
'tool:' rows, and the throughput goal is missed after three attempts. Every level's figures
are now recorded in runs/signoff.csv.

`make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=1` ran to its end at f1d5a69 (2026-12-22, 00:27 to
04:08 UTC, on the previous session's build folder; table in build/signoff/summary.tsv;
runs/118-tlu_top-signoff.rst). Of its 32 rows, 30 pass: the build, the hand-off (60 files, none
absent), the three partitions' sign-off runs, and all of the project's own checks for both
revisions. Those checks are scan shift, reset, flat timing, clock insertion and skew, IR spread,
the floorplan check of all five levels, SLVT share, channel widths, black-box clearance and the
pin comparison. The two tops' rows failed only on their record check. It wrote their first
figures to runs/signoff.csv and then failed on the pending row that had been waiting for them.
That row is now removed. With the pending list as committed, a run of the record check with
design, bench, slack and size passes on both tops (15 of 15 figures within 2%; not a whole
run). Revision one's top was rebuilt from its clock stage with the same database checksums as
run 117 (run 118). Revision two's is run 405.

Since that run:

- The bench now checks that `m_axi_araddr` and `m_axi_arid` hold while `m_axi_arvalid` is low.
  The design does this, and the interface now says so. The new check catches control mutant
  99, which had survived (run 202: 28 of 30 mutants and 19 of 20 control mutants caught). The
  new bench passes at gate level on all five levels' final netlists. The whole sign-off runs
  ran with the bench before it.
- The IR rows were tried again (run 119, a probe of the check's own model). The rows used to
  say that no grid at the top could meet 2% in that model, and that was wrong. With the grid
  as drawn, the model gives 6.63%. Straps brought within 0.2 um of each partition pin's middle
  still leave 4.45%. Only a stack of vias right on each of the 77 pin middles of each net brings
  it under 2% (0.94%, drawn for one net at a time). That would be a grid built to the model's
  feed points rather than to the current that flows, so the rows stay 'tool:' rows with
  corrected reasons.

Open on both tops:

- IR: sign-off's check gives 6.63% / 3.02% (revision one) and 5.96% / 4.24% (revision two)
  against 2%, because it feeds each partition's whole current into the middle of each supply
  pin ('tool:' row). The project's own analysis, with the current spread along the pins,
  stands in and passes (0.49% / 1.62% and 0.51% / 1.06%).
- DRC: the top's DRC reads the register files inside the fetch partition without their pins,
  and so flags the partition's supply vias onto them: 1,755 and 1,496 M4.W.3 markers, all at
  those black boxes ('tool:' row). The project's own check that the top draws nothing near them
  stands in and passes.
- The throughput goal: 32.14 against 32 cycles a tile, pending after three attempts.

The RTL is frozen at commit 726a8c5. One change followed, with its reason from run 108's
sign-off reports: the top ties `m_axi_araddr[5:0]` to 0 instead of registering the fetch
partition's constant bits (6d9407e). The outline that the utilization targets give, with every
level's die area, is derived in the specification (Outline at RTL freeze): the die is
213.584 x 475.2 um in revision one and 202.905 x 475.2 um in revision two.

CI passes (`make ci`, 18 checks, in a clean clone with an empty environment; last run at
cc1a5a3 in 19 minutes). Figures come from the run named in each row; the run records are in
[runs/](runs/), and what is open stands in [signoff/pending](signoff/pending). Runs 117 and 118
were built from the flow at f94500c and f1d5a69 (the same database), run 405 from 4920e8c in
a separate checkout; `make` finds all three up to date at this commit. The top's thread counts
default to those of the recorded runs (8 for revision one; 4, and 6 in the ECO, for revision
two), and the thread count is part of each stage's settings.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 (read-bound by the header line) | 33.02 | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Read-bound pass of 96 tiles | one cycle a line read, plus 16 | 5,615 cycles for 5,614 lines | bench `test=readbound`, run 201 |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | runs 019, 022, 023 |
| Sign-off, fetch partition, revision one | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | runs 021, 022, 023 |
| Sign-off, fetch partition, revision two | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | runs 302, 023 |
| Sign-off, top, revision one | SIGNOFF PASS | SIGNOFF OPEN under the pending list (run 118 failed only the record row that was waiting for its first figures, since removed): 26 groups pass (electrical 13 of 13, slack 30 of 30, clocks 16 of 16, routing, LVS, bench, gate-level simulation, coverage, mutants, equivalence among them); open: IR (**6.63% / 3.02%** by sign-off's check, a 'tool:' row; own check 0.49% / 1.62% passes), DRC (**1,755** M4.W.3 markers, all at the fetch partition's black-box register files, a 'tool:' row; own check passes), the throughput goal | runs 117, 118 |
| Sign-off, top, revision two | SIGNOFF PASS | SIGNOFF OPEN under the pending list (run 405's whole run in make signoff at f1d5a69 failed only the record row, since removed): 26 groups pass, as for revision one; open: IR (**5.96% / 4.24%**, 'tool:' row; own check 0.51% / 1.06% passes), DRC (**1,496** M4.W.3 markers, all at the black boxes, 'tool:' row), the throughput goal | runs 404, 405 |
| Core clock 0.937 ns, partitions, SS and FF, both modes | no negative slack | slice setup +31.7, hold +7.3 ps; fetch +40.1 / +4.4 ps; fetch revision two +14.3 / +12.5 ps | runs 022, 302 |
| Core clock, top (routed, extracted) | no negative slack | setup +10.0 ps at SS, hold +8.8 ps at FF, both modes (the partitions timed by their views); revision two: setup +22.1 ps at SS, hold +9.4 ps at FF (run 404: +18.7 / +12.3) | runs 117, 404, 405 |
| Flat timing, routed hierarchy, both modes, SS and FF | no negative slack | func setup +10.0 ps at SS, +177.4 ps at FF; hold +0.2 / +6.7 ps; shift hold +43.9 / +8.8 ps; revision two: func setup +22.1 / +187.8 ps, hold +14.3 / +6.5 ps, shift hold +47.7 / +15.3 ps | runs 117, 405 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 539.6 ps at SS, 341.6 ps at FF, on flat timing; revision two 537.1 / 342.1 ps | runs 117, 405 |
| Clock skew | at most 100 ps | 96.3 ps at SS, 97.8 ps at FF on flat timing; revision two 90.0 ps at SS, 76.3 ps at FF with its chains in SLVT (run 404 with RVT chains: 86.1 / **115.3** ps) | runs 117, 404, 405 |
| Clock-pin slew at TT | at most 60 ps | slice 49.9 ps, fetch 30.3 ps, fetch revision two 30.0 ps, top 31.9 ps, top of revision two 36.2 ps | runs 022, 302, 117, 405 |
| Port skew at port registers | 5% of the period (46.9 ps) | slice 25.1 ps, fetch 32.6 ps, fetch revision two 26.7 ps, top 34.7 ps, top of revision two 29.4 ps (run 404: 45.98 ps) | runs 022, 302, 117, 404, 405 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 44.5% / 48.1% / 51.8% | runs 022, 302 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4%, fetch revision two 0.4%, top 1.0%, top of revision two 2.1% (run 404: 1.0%) on the final netlists | `scripts/slvt_share.py`, runs 117, 404, 405 |
| Static IR drop per rail | 2% top, 1% each partition | slice 0.94% / 0.95%; fetch 0.62% / 0.58%; fetch revision two 0.54% / 0.54%; top 0.49% / 1.62% with each partition's power (fetch 146.4 mW, slice 47.1 mW) spread along its pins (`scripts/ir_spread.sh`); sign-off's check, which feeds it in at the middle of each pin, **6.63% / 3.02%** ('tool:' row; run 119: only a via stack on each partition pin's middle meets 2% in that model); revision two 0.51% / 1.06% (sign-off's check **5.96% / 4.24%**) | runs 022, 302, 117, 405 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel, run 107); 13 plain channels, none over 10 um, in runs 117, 404 and 405 | `scripts/channel_width.py` |
| Top routing | no overflow, no violation | no router violation after the ECO in either revision; global overflow 181 (revision one) and 705 (revision two, run 405; run 402: 1,353) | runs 115, 117, 405 |
| Top pins, revision two against one | north, south, west exact; east moved with the edge in order | PASS, 1,398 signal pins, east edge 10.679 um west, on the routed databases; 0 moved or reordered in runs 404 and 405 against run 117 | runs 113, 401, 117, 404, 405 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 19 with the bench's address-hold check (run 201: 28 / 18); the 3 survivors change no pin within the interface's rules | runs 201, 202 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | runs 201, 202 |
| DRC and LVS | no marker beyond a stock block's | partitions pass; top: LVS passes, DRC **1,755** M4.W.3 markers in 212 of 1,056 windows and nothing else, all within 0.2 um of the fetch partition's black-box register files (`scripts/blackbox_markers.py`; 'tool:' row; `scripts/blackbox_clearance.py` stands in and passes); revision two LVS passes, DRC **1,496** such markers in 202 of 1,008 windows (runs 404 and 405), the same 'tool:' row | runs 022, 302, 117, 118, 404, 405 |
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
four-state reset simulation, and two that stand in where the command can't serve this
hierarchy: the top's IR drop with each partition's current spread along its pins
(`scripts/ir_spread.sh`), and the top's clearance from the register files inside the partitions,
which the top's DRC reads without their pins (`scripts/blackbox_clearance.py`, with `scripts/blackbox_markers.py` to show that every marker of that DRC lies at those black boxes).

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

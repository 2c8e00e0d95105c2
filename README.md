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

The design is **not signed off**. All three partitions reach SIGNOFF PASS and are recorded in
runs/signoff.csv: the slice (`tlu_slice`), the fetch partition of revision one (`tlu_fetch`)
and that of revision two (`tlu_fetch_r2`). All three were rebuilt from this repository by
`make signoff` from an empty build folder on a new machine and passed again with the figures of
their recorded runs (run 023).

The top of revision one was rebuilt from this repository with a denser grid above M7 and
repair to flat timing (run 115), and its ECO check round was rebuilt (run 116: a fast-corner
trim of the read data port's clock, setup repair first, new nets timed on their estimate, and
the HB delay cells kept out of slew repair). After run 116, setup (+10.0 ps at SS) and hold
(+8.8 ps at FF) are met, the router finds no violation, and the slew pin that run 115 left is
gone: every group of its sign-off that ended passed (electrical 13 of 13, slack, clocks,
routing, LVS, bench, gate-level simulation, coverage, mutants, equivalence) except IR. Flat
timing of the hierarchy passes in both modes at SS and FF, and skew through it is 96.3 ps at SS
and 97.8 ps at FF against 100 (run 115: 102.9 ps at FF). The machine that held run 116 was shut
down while its DRC was still running, so that run has no report.json or verdict and its files
are lost; its figures are those noted while it ran (runs/116-tlu_top-eco.rst). Open on revision
one: sign-off's IR check gives 6.63% on VDD against 2%, but it feeds each partition's whole
current into the middle of each of its supply pins, which leaves 2.24% even with an ideal grid
above M6. That row is a 'tool:' row, and the project's own analysis with the current spread
along the pins stands in and passes (0.49% on VDD, 1.62% on VSS). The top's DRC reads the
register files inside the fetch partition without their pins, and so flags the partition's
supply vias onto them (a 'tool:' row; run 115 gives the same 1,755 such markers as run 113 and
nothing else). Our own check that the top draws nothing near those black boxes stands in and
passes. The throughput goal (32.14 against 32 cycles a tile) is open as before.

The top of revision two was rebuilt the same way (run 402, `make eco-tlu_top_r2
TOP_BUILD=build/top_r2_s4 TOP_CORES=4 TOP_ECO_CORES=6`). Its closing ECO routes with no violation
and meets setup (+0.7 ps) and hold (+12.3 ps) with no clock pin over 60 ps. Its pins match
revision one's on the routed databases of run 401 (1,398 signal pins, east edge 10.679 um west).
Its sign-off (without DRC and the RTL-level checks) passes slack, routing, LVS and gate-level
simulation, and flat timing of its hierarchy passes in both modes at SS and FF. It stays open on
three slew pins and one capacitance pin on a payload net, port skew 0.2 ps over at FF on three
flush registers, skew on flat timing of 122.1 ps at FF (86.1 ps at SS; the tree is balanced at
SS only, doc/plan.rst, Clock tree), and IR under the same 'tool:' row (5.96% / 4.24% by
sign-off's check, 0.51% / 1.01% by our own). Run 403 rebuilt its check round as run 116 did
(setup +17.6 ps, hold +12.3 ps, no router violation, no clock pin over 60 ps), but its sign-off
was cut off by the same shutdown, so whether the slew, capacitance and port-skew rows are closed
is not known (runs/403-tlu_top_r2-eco.rst). DRC of revision two has not been run to its end.

The machine that now holds the project started on 2026-12-21 with an empty build folder.
`make signoff` was started on it at 2b70c3a from that empty folder: the whole design, with the
partitions built side by side, their sign-off runs while the two tops build, then both tops'
sign-off runs and the project's own checks. It takes longer than the machine is sure to stay
up, and it resumes from the last finished stage when run again. At the time of writing
(2026-12-21, 18:05 UTC) it has built the three partitions and signed each off again with SIGNOFF PASS
(run 023), and built both tops through their routed final stage, where they repeat runs 115 and
402 (the same final reports and router violations before the ECO); revision one's ECO was in its
check round and revision two's in its first round. The tops' sign-off runs and the project's own
checks had not started, so `make signoff` has not been run end to end.

The RTL is frozen at commit 726a8c5. One change followed, with its reason from run 108's
sign-off reports: the top ties `m_axi_araddr[5:0]` to 0 instead of registering the fetch
partition's constant bits (6d9407e). The outline that the utilization targets give, with every
level's die area, is derived in the specification (Outline at RTL freeze): the die is
213.584 x 475.2 um in revision one and 202.905 x 475.2 um in revision two.

CI passes (`make ci`, 17 checks, 18 minutes in a clean clone with an empty environment at
8abec1b, beside the partitions' build). Figures come from the run named in each row; the run records are in [runs/](runs/),
and what is open stands in [signoff/pending](signoff/pending). Runs 116 and 403 were built from
the flow as it stands at e69b1fe, and runs 115 and 402 from the flow at 9b6d911. Since 2b70c3a
the top's thread counts default to those of the recorded runs (8 for revision one; 4, and 6 in
the ECO, for revision two), so `make eco-tlu_top` and `make eco-tlu_top_r2` build what the
records describe; the thread count is part of each stage's settings. The partitions' stages
pass their placement database on from the report stage since 3543535, so a partition stage now
reruns whenever an earlier stage's result changes (run 023 was built so).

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
| Sign-off, top, revision one | SIGNOFF PASS | open: IR (**6.63% / 3.02%** by sign-off's check, a 'tool:' row; own check 0.49% / 1.62% passes), DRC (run 115: 1,755 markers on the fetch partition's black-box supply vias and nothing else, a 'tool:' row; own check passes); run 116: electrical (13 of 13), slack, clocks, routing, LVS, bench, gate-level simulation, coverage, mutants and equivalence pass; its DRC was cut off by the machine's shutdown and it has no report | runs 115, 116 |
| Sign-off, top, revision two | SIGNOFF PASS | after its ECO: open on slew (3 pins) and capacitance (1 pin), port skew (47.07 ps at FF, 0.2 ps over) and IR (**5.96% / 4.24%** by sign-off's check, 'tool:' row; own check 0.51% / 1.01% passes); slack, routing, LVS, gate-level simulation, equivalence and levels pass; DRC not run to its end; run 403's rebuilt check round has no sign-off result (cut off) | runs 402, 403 |
| Core clock 0.937 ns, partitions, SS and FF, both modes | no negative slack | slice setup +31.7, hold +7.3 ps; fetch +40.1 / +4.4 ps; fetch revision two +14.3 / +12.5 ps | runs 022, 302 |
| Core clock, top (routed, extracted) | no negative slack | setup +10.0 ps at SS, hold +8.8 ps at FF, both modes (the partitions timed by their views; run 115: +9.5 ps at SS, +134.8 at TT, +190.0 at FF, hold +8.7); revision two after its ECO: setup +0.7 ps at SS, hold +12.3 ps at FF (run 403's ECO report: +17.6 / +12.3, no sign-off) | runs 115, 116, 402, 403 |
| Flat timing, routed hierarchy, both modes, SS and FF | no negative slack | func setup +10.0 ps at SS, +177.4 ps at FF; hold +0.2 / +6.7 ps; shift hold +43.9 / +8.8 ps (run 501 on run 113: setup -58.3 ps); revision two: setup +0.7 ps, hold +6.2 ps | runs 116, 402 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 539.6 ps at SS, 341.6 ps at FF, on flat timing | run 116 |
| Clock skew | at most 100 ps | 96.3 ps at SS, 97.8 ps at FF on flat timing (run 115: 102.9 ps at FF); revision two **122.1 ps** at FF, 86.1 ps at SS (the top's registers from 237.8 ps to slice 3's register files at 359.9 ps) | runs 116, 402 |
| Clock-pin slew at TT | at most 60 ps | slice 49.9 ps, fetch 30.3 ps, fetch revision two 30.0 ps, top 32.7 ps (run 115; run 116 passes the clocks group); top of revision two within 60 ps after its ECO | runs 022, 302, 115, 402 |
| Port skew at port registers | 5% of the period (46.9 ps) | slice 25.1 ps, fetch 32.6 ps, fetch revision two 26.7 ps, top 35.0 ps; top of revision two **47.07 ps** at FF on 3 registers | runs 022, 302, 115, 402 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 44.5% / 48.1% / 51.8% | runs 022, 302 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4% on the final netlists | `scripts/slvt_share.py` |
| Static IR drop per rail | 2% top, 1% each partition | slice 0.94% / 0.95%; fetch 0.62% / 0.58%; fetch revision two 0.54% / 0.54%; top 0.49% / 1.62% with each partition's power (fetch 146.4 mW, slice 47.1 mW) spread along its pins (`scripts/ir_spread.sh`); sign-off's check, which feeds it in at the middle of each pin, **6.63% / 3.02%** ('tool:' row, the same on run 116); revision two 0.51% / 1.01% (sign-off's check **5.96% / 4.24%**) | runs 022, 302, 115, 116, 402 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel) | run 107 |
| Top routing | no overflow, no violation | revision one: no router violation after the ECO, 181 of global overflow; revision two: no router violation after the ECO (12 shorts before it), 1,353 of global overflow | runs 115, 402 |
| Top pins, revision two against one | north, south, west exact; east moved with the edge in order | PASS, 1,398 signal pins, east edge 10.679 um west, on the routed databases | runs 113, 401 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 18, survivors explained | run 201 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | run 201 |
| DRC and LVS | no marker beyond a stock block's | partitions pass; top: LVS passes, DRC **1,755** M4.W.3 markers in 212 of 1,056 windows and nothing else, all on the fetch partition's supply vias over its black-box register files ('tool:' row; `scripts/blackbox_clearance.py` stands in and passes); revision two's DRC not run | runs 022, 302, 115 |
| Gate-level simulation | every run from random starts | slice, both fetch partitions and the top pass | runs 022, 302, 115, 116 |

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
which the top's DRC reads without their pins (`scripts/blackbox_clearance.py`).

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
| `make early-views-tlu_top` | Views of the partitions from their global-routed databases, so that the top can start before they are routed |
| `scripts/flat_timing.sh LEVELS`, `scripts/clock_insertion.sh LEVELS` | Flat timing of the hierarchy and clock insertion through it, on a folder holding each level's sign-off run (run 500) |
| `scripts/ir_spread.sh TOP_SIGNOFF FETCH_REPORT SLICE_REPORT LIMITS` | The top's static IR drop with each partition's power spread along its supply pins (run 114) |
| `make handoff` | GDS, LEF, Liberty, final netlist, SPEF, constraints by mode and pin order of every level and revision under `build/handoff`, with a manifest |
| `make signoff` | Every level rebuilt from a clean checkout to GDS, `signoff run` on each, and the project's own checks, ending with a table of verdicts (hours; outside CI) |

Build results go to `build/`, which can be a link to a scratch folder.

# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

<img src="runs/105-tlu_top-place.png" alt="Top-level placement, run 105" width="200">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit 726a8c5: after it, an RTL change
needs a reason from a report, a review or a failing test. The outline that the utilization
targets give, with every level's die area, is derived in the specification (Outline at RTL
freeze): the die is 213.584 x 475.2 um in revision one and 202.905 x 475.2 um in revision two.

Both partitions of revision one and the fetch partition of revision two are routed with no
router violations, with GDS, LEF and Liberty views, and have had whole sign-off runs. The
slice is being closed by an ECO stage on its routed database (`make eco-tlu_slice`), and the
fetch partition's clock tree is being rebuilt for its clock-pin slew in both revisions. The
top of revision one is placed, clocked and globally routed on copies of the partitions' run
016 and 017 views, and was in detailed routing at this commit; the top of revision two has not
started. CI passes (`make ci`, 16 checks, 22 minutes in a clean clone at b7a191c). Figures
come from the run named in each row; the run records are in [runs/](runs/), and what is open
stands in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 (read-bound by the header line) | 33.02 | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Read-bound pass of 96 tiles | one cycle a line read, plus 16 | 5,615 cycles for 5,614 lines | bench `test=readbound`, run 201 |
| Core clock 0.937 ns, fetch partition, sign-off at SS and FF in both modes | no negative slack | setup +34.0 ps, hold +9.0 ps (revision one); setup +10.0 ps, hold +9.5 ps (revision two) | runs 020, 300 |
| Core clock 0.937 ns, slice, sign-off | no negative slack | setup +32.9 ps, hold +0.1 ps before the ECO | run 018 |
| Core clock at SS, top's own logic | no negative slack | +11.0 ps setup, +8.4 / +8.1 ps hold at SS / FF after the tree, estimated on placement | run 106a |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 591.5 ps estimated at SS on placement through the partitions' measured ranges; routed flat timing not yet run | run 107c |
| Clock skew | at most 100 ps | 101.6 ps estimated at SS on placement (slice 2 one delay buffer late) | run 107c |
| Clock-pin slew at TT | at most 60 ps | fetch: 78.2 ps on 21 pins (revision one), rebuilt tree 34 ps at global route; slice: 88.5 ps before the ECO | runs 020, 018 |
| Port skew at the partition's port registers | 5% of the period (46.9 ps) | fetch revision two: 60.7 ps on 159 flops, rebuilt tree 38 ps at global route | run 300 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 43.8% / 48.1% / 50.9% | runs 016, 020, 300 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4% on the final netlists | `scripts/slvt_share.py` |
| Static IR drop per rail | 2% top, 1% each partition | slice within 1%; fetch 0.62% VDD, 0.58% VSS; fetch revision two passes; top not measured | runs 018, 020, 300 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel) | run 107 |
| Global route overflow, top | none | 782, at the east end of the distribution strip | run 107c |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 18, survivors explained | run 201 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | run 201 |
| DRC and LVS, partitions | no marker beyond a stock block's | pass (slice run 018, fetch runs 020 and 300) | runs 018, 020, 300 |
| Gate-level simulation | every run from random starts | slice and fetch pass | runs 018, 020 |
| Sign-off, every level | SIGNOFF PASS | fetch revision one: clock-pin slew only; fetch revision two: port skew only; slice: before the ECO, clock and data slew; top: not run | runs 018, 020, 300 |

Revision two's fetch partition keeps 1,136 of its 1,284 pins where revision one has them; the
other 148 are the north and south pins that fell in its new eastmost 5% (run 300). The top's
pin comparison between the revisions waits for the top of revision two.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (for the protocol models), and the
sign-off command `signoff`, which judges every level. Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what `signoff` doesn't measure: utilization, pin sides and
keep-outs (`scripts/floorplan_check.py`), channel widths, SLVT share, pin comparison between
revisions, insertion delay and skew on flat timing, scan shift through all 24 chains, and a
four-state reset simulation.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's source checks, testbench, coverage and mutants on the top, the slice through placement with its checks, the project's checks on their bad inputs, and the early checks of the fetch and the top |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make model` | The Murphi models of the read ring, release and tile-half handshake (outside CI) |
| `make place-tlu_slice`, `make place-tlu_fetch` | A partition through synthesis, floorplan, grid, placement and legalisation |
| `make views-tlu_fetch`, `make views-tlu_fetch_r2` | A fetch partition of either revision routed, with GDS, LEF and Liberty at three corners |
| `make eco-tlu_slice` | The slice's closing ECO on its routed database, with GDS and views |
| `make place-tlu_top`, `make clock-tlu_top`, `make route-tlu_top` | The top's stages (see `flow/tlu_top/stages.mk`) |
| `make handoff` | GDS, LEF, Liberty, final netlist, SPEF, constraints by mode and pin order of every level and revision under `build/handoff`, with a manifest |
| `make signoff` | Every level rebuilt from a clean checkout to GDS, `signoff run` on each, and the project's own checks, ending with a table of verdicts (hours; outside CI) |

Build results go to `build/`, which can be a link to a scratch folder.

# Saola-TLU

Saola-TLU is the tile-buffer load unit of a phone GPU's shader core. At the start of a render
pass it takes a 128-bit descriptor for each of up to two render targets, reads each tile's
superblock headers and compressed payload over a 512-bit AXI4 read port, decodes the four 16x16
superblocks of a tile in four decode slices, and writes the 32x32 RGBA8 tile into one half of a
ping-pong tile memory that the flush unit reads through a 512-bit port. It is built in ASAP7 for
the 1,067 MHz core clock as three levels: one fetch partition (`tlu_fetch`), four instances of
one decode slice (`tlu_slice`) and the top (`tlu_top`), with 32 SRAM macros.

<img src="runs/108-tlu_top-layout.png" alt="Routed top level with the fetch partition and four slices, run 108" width="220">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The slice (`tlu_slice`) and the fetch partition of revision
one (`tlu_fetch`) reach SIGNOFF PASS, both recorded in runs/signoff.csv; revision two's fetch
partition misses one slew limit by 6 ps; the top of revision one is routed but far
from closed; the top of revision two has not started. The RTL is frozen at commit 726a8c5:
after it, an RTL change needs a reason from a report, a review or a failing test. The outline
that the utilization targets give, with every level's die area, is derived in the
specification (Outline at RTL freeze): the die is 213.584 x 475.2 um in revision one and
202.905 x 475.2 um in revision two.

CI passes (`make ci`, 16 checks, 22 minutes in a clean clone at b7a191c). Figures come from the
run named in each row; the run records are in [runs/](runs/), and what is open stands in
[signoff/pending](signoff/pending). The top of run 108 was built on copies of the partitions'
run 016 and 017 views, before the slice's ECO (run 019) and the fetch partition's rebuilt
clock tree (run 021), so its figures do not yet include those changes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Fill rate in steady state, `bench_tile_cycles` (workload, 30.6 lines a tile) | at most 32 cycles a tile | **32.14**, open (32.45 from the first tile) | bench `test=workload` |
| Uneven tiles of 17 + 4 + 4 + 4 payload lines | at most 32 | 32.00 (32.38 from the first tile) | bench `test=unequal` |
| Exactly 2:1 compression, `tile_cycles_2to1` | 33 (read-bound by the header line) | 33.02 | bench `test=ratio2to1` |
| Full drain by the flush unit | 64 (flush-bound) | 64.00 | bench `test=drain` |
| Read-bound pass of 96 tiles | one cycle a line read, plus 16 | 5,615 cycles for 5,614 lines | bench `test=readbound`, run 201 |
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | run 019 |
| Sign-off, fetch partition, revision one | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | run 021 |
| Sign-off, fetch partition, revision two | SIGNOFF PASS | 26 pass; slew 0.3258 ns on one hold cell's net against 0.32 ns | run 301 |
| Sign-off, top, revision one | SIGNOFF PASS | fails timing, electrical, clocks, routing and crossings (below) | run 108 |
| Core clock 0.937 ns, partitions, SS and FF, both modes | no negative slack | slice setup +34.9, hold +6.7 ps; fetch +40.1 / +4.4 ps; fetch revision two +13.9 / +6.1 ps | runs 019, 021, 301 |
| Core clock, top (routed, extracted) | no negative slack | setup **-587 ps** at SS on the unbuffered payload bus to `u_slice3`; hold **-122 ps** at SS from the fetch partition to the distribution registers | run 108 |
| Insertion delay, every flop and SRAM clock pin | at most 590 ps | 591.5 ps estimated at SS on placement; the routed top clocks its payload registers about 100 ps later than estimated; flat timing not yet run on routed data | runs 107c, 108 |
| Clock skew | at most 100 ps | 101.6 ps estimated at SS on placement | run 107c |
| Clock-pin slew at TT | at most 60 ps | slice 44.5 ps, fetch 30.3 ps; top up to 181 ps on the register port's leaves | runs 019, 021, 108 |
| Port skew at port registers | 5% of the period (46.9 ps) | slice 20.9 ps, fetch 32.6 ps, fetch revision two 27.8 ps; top 82 to 93 ps | runs 019, 021, 301, 108 |
| Utilization, slices / fetch / fetch revision two (final routed layout) | 46% / 50% / 56% | 44.8% / 48.1% / 50.7% | runs 019, 021, 301 |
| SLVT share per level | at most 28% | slice 0.2%, fetch 0.4% on the final netlists | `scripts/slvt_share.py` |
| Static IR drop per rail | 2% top, 1% each partition | slice 0.95%; fetch 0.62% VDD, 0.58% VSS; fetch revision two passes; top not judged yet | runs 019, 020, 300 |
| Plain top channels | at most 10 um | 8.64 um (slice channels and the west channel) | run 107 |
| Top routing | no overflow, no violation | 782 of global overflow; 35 shorts and end-of-line faults at the partitions' east-edge scan pins | runs 107c, 108 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 18, survivors explained | run 201 |
| Coverage, lines / branches | 90% / 90% | 100% (814 of 814) / 100% (342 of 342) | run 201 |
| DRC and LVS, partitions | no marker beyond a stock block's | pass at every partition | runs 019, 021, 301 |
| Gate-level simulation | every run from random starts | slice and fetch pass | runs 019, 021 |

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
